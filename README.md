# Strip concentrator

The strip concentrator is the digital core of a space tracker's silicon-strip readout ASIC. It takes six
lanes of raw strip samples at two gains (one half ladder of 256 strips each), subtracts pedestals and
common mode, merges the two gains, finds clusters and sends one framed record per event, with a CRC-16,
on a 32-bit uplink. Configuration arrives in-band on a 16-bit command stream in its own clock domain.
The block is one flat hardened level, `concentrator`, in sky130hd at 112 MHz, with twelve SRAM macros
and full scan.

![routed layout](doc/layout.png)

## Targets and results

Release 1.0 holds two revisions of the block. The base revision has the uplink on the east edge; the
ECO revision follows the top level's move of the uplink serializer to the south edge, made by a script
on the base's routed layout (runs/eco.rst). Both are signed off. The sign-off command's whole run on
each ended in SIGNOFF PASS (s6 on the base layout r14, s7 on the ECO layout e2, both with `--record`),
and so did `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit e71f4f8 (s8 and s9,
with the release bars), which rebuilt both layouts bit for bit and passed the project's own checks on
each. The figures below come from those runs, recorded in [runs/](runs/README.rst).

| target | limit | base (r14) | ECO (e2) | run |
|---|---|---|---|---|
| setup, every mode and corner, extracted | >= 0 | +0.343 ns (functional, ss) | +0.271 ns (functional, ss) | s6, s7 |
| hold, every mode and corner | >= 0 | +0.053 ns (shift, ff) | +0.053 ns (shift, ff) | s6, s7 |
| core clock | 8.928 ns (112 MHz) | met | met | s6, s7 |
| clock insertion at ss | <= 4.5 ns | 3.521 ns (project check), 3.315 ns mean at the registers (sign-off) | the base's tree, cell for cell | r14, s6, e2 |
| clock skew at ss | <= 0.6 ns | 0.275 ns (project check), 0.262 ns (sign-off) | as the base | r14, s6, e2 |
| port registers from the mean arrival, ss and ff | <= 0.25 ns | 0.070 ns at most | as the base | r14, e2 |
| clock slew at typical | <= 150 ps | 95.7 ps | 95.7 ps | s6, s7 |
| lane input budget | 45% (base), 4.5 ns (ECO) | closed at 50%, +1.178 ns | +1.142 ns at 4.5 ns | r14, e2 |
| uplink budgets, in / out | 55% (base), 5.8 ns (ECO) | closed at 65%, +0.387 / +0.490 ns | +0.290 / +0.049 ns at 5.8 ns (sign-off +0.271 / +0.291 ns) | r14, e2, s7 |
| static IR drop per rail, fed where the top level joins | <= 3% | 0.24% | 0.24% | s6, s7 |
| first merged strip after a chip's last strip | <= 14 cycles | 13 cycles | 13 cycles | specification |
| throughput, mean cycles between event trailers | <= 257 | 255.86 | 255.86 | s6, s7 (bench) |
| outline | <= 7 mm2, 1.6 : 1 | 3301.42 x 2072.64 um, 6.843 mm2 | the same | s6, s7 |
| utilisation | 55% at the floorplan | 58.5% routed | 58.5% routed | s6, s7 |
| cells | about 85,000 | 75,884 synthesised, 17,788 registers, 102,579 placed | 102,592 placed | s6, s7 |
| DRC, LVS, antennas, router | clean | 0 markers, 11 of 11, 0, 0 | 0 markers, 11 of 11, 0, 0 | s6, s7 |
| coverage, mutants | 90% / 85% and 70% | 99.1% lines, 98.6% branches; 90% and 90% | as the base | s6, s7 |
| scan | 8 chains, chain 7 on cmd_clk | 7 x 2,519 and 157 flops, 18,044 bits shifted | the same | r14, e2 |
| ECO: cells added and moved | <= 2,000 | - | 15 (13 added, 2 moved; 3 resized, 0 removed; 39 nets rerouted, 13 new) | e2, s7 |
| ECO: clock tree | frozen | - | 2,183 cells, 2,184 nets and 17,814 sinks equal to the base's | e2, s7 |
| ECO: equivalence | to the frozen netlist and the RTL | - | equivalent (project check and sign-off) | e2, s7 |

The SRAM macros have typical-corner timing models only, so every figure on a path through them is an
estimate, and their power is the configured 4 and 3 mW for each macro. The lane and uplink rows are
the flow's extraction read by `make port-budgets` and `make eco-port-budgets`. The sign-off command's
port entries for the ECO's budgets do not bind, because the locked entries for the same ports come
first, so the project's port-budget report holds the ECO revision to 4.5 and 5.8 ns and fails when a
group misses them or when the constraints give it more time.

## Status

Release 1.0: the figures come from commit e71f4f8 and the runs above; later commits change only
documents and records. RTL freeze: commit 67cb4e0. The outline of 3301.42 by 2072.64 um (6.843 mm2,
core 3281.18 by 2050.88 um) is a goal of the specification's limits.

Closed:

- specification, interface, integration notes with both revisions' pins and budgets, and the review
  table in `doc/`; reference model and bench cases in `model/` and `tests/cases/`;
- the RTL at six lanes and the self-checking testbench: twelve runs in the sign-off list (about 22 s of
  simulation), the counter saturation run in the four-state simulator, and ten damaged cases that must
  each fail;
- the flow from synthesis to GDS with scan, clock trees and routing, with the white space in the gap
  between the lane pairs (runs/floorplan_gap.rst);
- the ECO revision as scripted stages on the routed base, with its own constraints and sign-off
  configuration, touched-cell count, clock-tree comparison and port-budget report;
- the hand-off views of both revisions (`make handoff`: database, GDS, LEF, Liberty at three corners,
  netlist, SPEF, SDCs that read no other file, pin list, sign-off excerpt), with `make handoff-check`
  timing the SDCs alone against the sign-off record;
- the whole sign-off of both revisions, with and without the release bars, and the project's own checks
  on both: floorplan rules, clock targets, stage check, supply feeds, port budgets, scan shift through
  every chain, four-state reset, equivalence of the routed netlists.

Open, and not on the pending list:

- the sign-off command's port entries for the ECO's budgets do not bind (above); the project's report
  stands in for them;
- the run `trigger_meet` cannot tell the specified outcome from a design in which the loaded trigger
  number goes to the event that starts in the load's cycle, because the interface states no command
  latency (tb/README.rst, limits);
- sign-off's rtl check rests 607 of 54,100 compare points (the common-mode multipliers) on 20,000
  random cycles;
- the hand-off SDCs count every port delay from one register per clock, the one picked at the slow
  corner; at the fast corner the sign-off command's `at_mean_arrival` may pick another (0.023 ns
  apart on r10);
- no item is pending on the sign-off list.

## Use

The test command is

    make check

which runs the model's unit tests, the bench with coverage and mutants through the sign-off command,
the saturation and damaged-case runs, the flow to GDS, the floorplan, supply feed, stage, clock and
port-budget checks, the early sign-off, the equivalence, scan and reset checks on the routed netlist,
the ECO revision through detailed routing and finishing with its equivalence, touched-cell, clock-tree
and port-budget checks, and the hand-off check of both revisions, and ends with a count of passed and
failed steps. CI runs it through `.ci/run`; on a clean clone of commit 7c6371d with an empty HOME it
passed all 29 steps in 19 min 39 s, while a sign-off run shared the machine. Later commits change only
documents and records.
`make signoff` builds both revisions from a clean checkout to GDS, runs the whole sign-off and the
project's checks on each, and writes the hand-off views (`SIGNOFF_FLAGS=--release` applies the release
bars, `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`). `make handoff` writes the views for the top level alone, and `make handoff-check`
times their SDCs against the sign-off record.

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
