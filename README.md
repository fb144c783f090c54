# Strip concentrator

The strip concentrator is the digital core of a space tracker's silicon-strip readout ASIC. It takes six
lanes of raw strip samples at two gains (one half ladder of 256 strips each), subtracts pedestals and
common mode, merges the two gains, finds clusters and sends one framed record per event, with a CRC-16,
on a 32-bit uplink. Configuration arrives in-band on a 16-bit command stream in its own clock domain.
The block is one flat hardened level, `concentrator`, in sky130hd at 112 MHz, with twelve SRAM macros
and full scan.

![routed layout](doc/layout.png)

## Targets and results

Release 1.2 (commit 3183100) adds the lane flag `STATUS.OVERFLOW` to release 1.1's two revisions in the
metal layers alone, as two new revisions: m10 from the base r18 and m11 from the ECO revision e3. The
flags sit in the command decoder; the patch is 72 cells of logic in spare cells with 33 spare repeaters
(105 spares in 22 groups), placed by annealing. `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit 3183100 rebuilt release 1.1's layouts byte for byte, made the flag on both and ended in
SIGNOFF PASS on each new revision (s20 on m10, s21 on m11; runs/overflow_flag.rst). The rows of the
table below are release 1.1's (commit ad6ea47) except the overflow row, whose figures are m10's and
m11's. The base revision has the uplink on the east edge; the
ECO revision follows the top level's move of the uplink serializer to the south edge, made by a script
on the base's routed layout (runs/eco.rst). Since release 1.0 the rows hold decap cells wherever one
fits, and 71 groups of spare cells stand ready for metal-only fixes (runs/spares_decap.rst); a scripted
metal-only change stage was tried on a copy of the base (runs/metal_trial.rst). Both revisions are
signed off. The sign-off command's whole run on each ended in SIGNOFF PASS (s10 on the base layout r18,
s11 on the ECO layout e3, both with `--record`), and so did `make signoff SIGNOFF_FLAGS=--release` from
a clean checkout of commit ad6ea47 (s12 and s13, with the release bars), which rebuilt both layouts
byte for byte and passed the project's own checks on each (runs/release.rst). The figures below come from those runs, recorded
in [runs/](runs/README.rst).

| target | limit | base (r18) | ECO (e3) | run |
|---|---|---|---|---|
| setup, every mode and corner, extracted | >= 0 | +0.304 ns (functional, ss) | +0.202 ns (functional, ss) | s10, s11 |
| hold, every mode and corner | >= 0 | +0.052 ns (shift, ff) | +0.052 ns (shift, ff) | s10, s11 |
| core clock | 8.928 ns (112 MHz) | met | met | s10, s11 |
| clock insertion at ss | <= 4.5 ns | 3.428 ns (project check), 3.035 ns mean at the registers (sign-off) | the base's tree, cell for cell | r18, s10, e3 |
| clock skew at ss | <= 0.6 ns | 0.470 ns (project check), 0.286 ns (sign-off) | as the base | r18, s10, e3 |
| port registers from the mean arrival, ss and ff | <= 0.25 ns | 0.080 ns at most | as the base | r18, e3 |
| clock slew at typical | <= 150 ps | 93.7 ps | 93.7 ps | s10, s11 |
| lane input budget | 45% (base), 4.5 ns (ECO) | closed at 50%, +1.321 ns | +1.285 ns at 4.5 ns | r18, e3 |
| uplink budgets, in / out | 55% (base), 5.8 ns (ECO) | closed at 65%, +0.299 / +0.318 ns | +0.213 / +0.004 ns at 5.8 ns (sign-off +0.224 / +0.202 ns) | r18, e3, s11 |
| static IR drop per rail, fed where the top level joins | <= 3% | 0.24% | 0.24% | s10, s11 |
| first merged strip after a chip's last strip | <= 14 cycles | 13 cycles | 13 cycles | specification |
| throughput, mean cycles between event trailers | <= 257 | 255.86 | 255.86 | s10, s11 (bench) |
| outline | <= 7 mm2, 1.6 : 1 | 3301.42 x 2072.64 um, 6.843 mm2 | the same | s10, s11 |
| utilisation | 55% at the floorplan | 58.6% routed | 58.6% routed | s10, s11 |
| cells | about 85,000 | 75,884 synthesised, 17,788 registers, 102,933 placed | 102,950 placed | s10, s11 |
| decap fill | every gap that a decap fits | 214,334 decaps, 97.5% of the free row area | the base's, but 22 decap and fill cells displaced and 19 added around the change | r18, e3 |
| spare cells | specification, Spare cells | 71 groups, 994 cells; every register within 271.6 of 300 um | the base's, none used or moved | r18, e3 |
| power at the workload | - | 66.1 mW (66.7 mW in release 1.0) | 66.1 mW | s10, s11 |
| DRC, LVS, antennas, router | clean | 0 markers, 11 of 11, 0, 0 | 0 markers, 11 of 11, 0, 0 | s10, s11 |
| coverage, mutants | 90% / 85% and 70% | 99.1% lines, 98.8% branches; 93.3% and 90% | as the base | s10, s11 |
| scan | 8 chains, chain 7 on cmd_clk | 7 x 2,519 and 157 flops, 18,044 bits shifted, spare flops outside | the same | r18, e3 |
| ECO: cells added and moved | <= 2,000 | - | 20 (17 added, 3 moved; 12 resized, 0 removed; 52 nets rerouted, 17 new; sign-off's frozen check counts 69 rerouted) | e3, s11 |
| ECO: clock tree | frozen | - | 1,954 cells, 1,954 nets and 17,812 sinks equal to the base's | e3, s11 |
| ECO: equivalence | to the frozen netlist and the RTL | - | equivalent (project check and sign-off) | e3, s11 |
| overflow flag in metal (m10, m11) | SIGNOFF PASS with the release bars | SIGNOFF PASS (setup +0.304 ns, hold +0.052 ns, 0 pins past 0.5 ns, clock pins within 150 ps at tt); 105 spares in 22 groups, 14 joined flops excepted from the frozen check; equivalent to the patched RTL, scan and reset PASS; project clock check skew 0.457 ns, port registers 0.078 / 0.084 ns; patch setup +0.417 ns, hold +0.230 ns | the same spares on e3: SIGNOFF PASS (setup +0.202 ns); port budgets met, uplink out +0.004 ns at 5.8 ns; patch setup +0.412 ns | m10, m11, s20, s21 |
| metal-only trial | base layers unchanged | spare inverter pair into one net: frozen base layers PASS, 5 nets rerouted | - | m1 |

The SRAM macros have typical-corner timing models only, so every figure on a path through them is an
estimate, and their power is the configured 4 and 3 mW for each macro. The lane and uplink rows are
the flow's extraction read by `make port-budgets` and `make eco-port-budgets`; the flow reads the ECO's
outputs 0.2 ns lower than sign-off does (+0.004 against +0.202 ns, runs/eco.rst), and that reading is
the thinnest margin of the release. The sign-off command's port entries for the ECO's budgets do not bind, because
the locked entries for the same ports come first, so the project's port-budget report holds the ECO
revision to 4.5 and 5.8 ns and fails when a group misses them or when the constraints give it more time.

## Status

Release 1.1: the figures come from commit ad6ea47 and the runs above (the record runs s10 and s11 ran on
the same layouts, whose stages are those of commit c457b30). Release 1.0 (commit e71f4f8, runs/release.rst)
stays buildable from its commit. Release 1.1's layouts are now built from that release's RTL, taken from
the history at ad6ea47, and `make check-release-1.1` compares their DEFs with the committed checksums.
Release 1.2: commit 3183100 and its release runs s20 and s21 (the layouts m10 and m11, equal to those
of commit 7e506c0, with the placement kept in `flow/plans`; runs/overflow_flag.rst). Later commits change
only documents and records.
RTL freeze: commit 67cb4e0; the OVERFLOW bit is a change after freeze (specification, Changes after RTL
freeze). The outline of 3301.42 by 2072.64 um (6.843 mm2, core 3281.18 by 2050.88 um) is a goal of the
specification's limits.

Closed:

- specification, interface (with `STATUS` bit 3 and its timing), integration notes with both revisions'
  pins and budgets, and the review table in `doc/`; reference model and bench cases in `model/` and
  `tests/cases/`;
- the RTL at six lanes with the overflow flag kept in the command decoder, and the self-checking
  testbench: twelve runs in the sign-off list, among them `overflow` and `overflow_meet`, the counter
  saturation run in the four-state simulator, ten damaged cases, a copy of the RTL in which a trigger load
  wins and thirteen hand-made mutants of the flag, eleven of which must fail in the bench and one fire its
  assertion (tb/README.rst); on the decoder-side RTL the sign-off command's bench, coverage and mutant
  checks passed in CI's `bench-signoff` step on commit 1e28a50, and release 1.2's run s20 recorded them
  on the same RTL: 99.1% of lines, 98.9% of branches, 93.3% of the drawn mutants and 90% of those in
  control logic (runs/overflow_flag.rst);
- the flow from synthesis to GDS with scan, clock trees and routing, decap fill and spare-cell groups,
  whose reach is measured on the placed layout and on every final one (274.1 um on r18 and e3);
- the ECO revision as scripted stages on the routed base, and the metal-only change stage;
- release 1.2: the overflow flag in metal on copies of r18 and e3 (`make flag`, revisions m10 and m11),
  SIGNOFF PASS on both with the release bars from `make signoff` on a clean checkout (s20, s21), which
  also passed the project's clock, equivalence, scan, reset and patch-timing checks on both, the port
  budgets on m11, and wrote the hand-off views of both; their rows in `runs/signoff.csv`;
- the clock skew and congestion of r18 read against r14 (runs/clock_congestion.rst);
- the hand-off views and the whole sign-off of release 1.1's two revisions.

Open, and not on the pending list:

- release 1.2's rows in `runs/signoff.csv` were written by runs limited to the checks that give the
  recorded figures (`--only ... --record`), not by whole runs; the release runs then compared all of
  them (runs/overflow_flag.rst);
- the flag's netlist is simulated only by the sign-off command's gatesim check: in s20 and s21 the twelve
  bench runs, `overflow` and `overflow_meet` among them, passed on the synthesised and the final routed
  netlist of m10 and of m11, each from three random starts and from all ones (24 of 24 items on each);
  its spare flops are not on a scan chain, and two of them take logic on their scan multiplexer's pins
  (tb/README.rst);
- spare groups g61 and g66 stand in the gaps between a lane's two macros, which the specification
  forbids; the floorplan check does not look for it (runs/clock_congestion.rst);
- the sign-off command's port entries for the ECO's budgets do not bind; the project's report stands in;
- two drawn mutants survive in all and two in control logic (93.3% and 90% caught), and one hand-made
  mutant of the flag (the count held at 255, which no event reaches); tb/README.rst argues them;
- `trigger_meet` fails a design in which the load wins at the earliest crossing, but not one in which
  the load wins and the crossing takes its latest edge (tb/README.rst, limits);
- sign-off's rtl check rests 609 of 54,118 compare points (the common-mode multipliers) on random cycles;
- the hand-off SDCs count every port delay from one register per clock, the one picked at the slow
  corner;
- no item is pending on the sign-off list.

## Use

The test command is

    make check

which runs the model's unit tests, the bench with coverage and mutants through the sign-off command,
the saturation, damaged-case and load-wins runs, the flow to GDS, the decap report, the floorplan and
spare, supply feed, stage, clock and port-budget checks, the early sign-off, the equivalence, scan and
reset checks on the routed netlist, the ECO revision through detailed routing and finishing with its
equivalence, touched-cell, clock-tree and port-budget checks, the metal-only trial with the sign-off
command's frozen check, the hand-off check of both revisions and their spare lists, the checksums of
release 1.1's layouts, the overflow flag on both and the sign-off command's frozen check of each, and ends
with a count of passed and failed steps. CI runs it through `.ci/run`; on a clean clone of commit 3183100 with an empty HOME it
passed all 37 steps in 35 min 11 s while the release run's sign-off ran beside it (9faaa03 alone: 25 min
40 s), the overflow flag taking its kept placement.
`make signoff` is release 1.2's run: it builds release 1.1's two layouts from a clean checkout and
compares them byte for byte with their checksums, makes the overflow flag on both, runs the project's
checks and the whole sign-off on each new revision, one at a time, and writes their hand-off views
(`SIGNOFF_FLAGS=--release` applies the release bars, `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`); it stops at the first revision that fails. `make signoff-1.1` runs
release 1.1's steps (both revisions to GDS, their sign-off, checks and hand-off views). `make handoff` writes the views for the top
level alone, and `make handoff-check` times their SDCs against the sign-off record. `make metal-trial`
repeats the metal-only change trial, and `make spare-drive` prints the spares' drive behind the reach
rule. `make flag` makes the overflow flag on copies of both layouts of release 1.1 (`FLAG_REPAIRS=1` adds the
measured repair pass, which is off since it costs setup slack), `make flag-checks`
runs the project's checks on the two new revisions (clock targets, equivalence, scan, reset, spare lists
and the patch's timing), and `make flag-signoff` their whole sign-off. The patch's placement takes
minutes to search; `make flag-plans` keeps the one found in `flow/plans`, and `make flag` takes it again
while the problem's checksum matches (`FLAG_PATCH_SEEDS` names the seeds searched when none is kept).
Git history back to commit ad6ea47 is needed to build release 1.1's layouts.

The project needs the sign-off command `signoff`, the synthesis tool, the router, the simulator and the
equivalence checker named in [tools/README.rst](tools/README.rst), Verilator, Yosys, OpenROAD, OpenSTA,
KLayout, Python 3, the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and the
sky130hd platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, pin lists of both revisions |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and behavioural SRAM models |
| `model/` | reference model and the generator of the bench cases |
| `tests/` | bench cases and the script that damages copies of them, scan and reset benches, floorplan and ECO tests |
| `constraints/` | SDC of the functional and shift modes, and the ECO revision's in `eco/` |
| `flow/` | layout stages and their settings, the ECO stages, hand-off views and the project's checks |
| `tools/` | everything that names the synthesis tool, router, simulator and equivalence checker |
| `signoff/` | sign-off configuration of each revision, locked limits, supply feeds and their generator |
| `runs/` | run table and records |
