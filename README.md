# Strip concentrator

The strip concentrator is the digital core of a space tracker's silicon-strip readout ASIC. It takes six
lanes of raw strip samples at two gains (one half ladder of 256 strips each), subtracts pedestals and
common mode, merges the two gains, finds clusters and sends one framed record per event, with a CRC-16,
on a 32-bit uplink, and it is configured in-band on a 16-bit command stream in its own clock domain. The
block is one flat hardened level, `concentrator`, in sky130hd at 112 MHz, with twelve SRAM macros and
full scan.

![routed layout](doc/layout.png)

## Status

The current release is 1.2, at commit 3183100. It adds the lane flag `STATUS.OVERFLOW` in the metal
layers alone to the two revisions of release 1.1 (commit ad6ea47). m10 is the base r18 with the flag, and
m11 is the ECO revision e3, whose uplink serializer sits on the south edge, with the flag. Both ended in
SIGNOFF PASS with the release bars in `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
3183100 (s20 on m10, s21 on m11), as r18 and e3 did from ad6ea47 (s12, s13). Release 1.3, a speed grade
at 125 MHz, is being built and has no results yet.

## Targets and results

| target | limit | from | base r18 (release 1.1, ad6ea47) | ECO e3 (release 1.1, ad6ea47) | m10 (release 1.2, 3183100) | m11 (release 1.2, 3183100) | 125 MHz grade (release 1.3) |
|---|---|---|---|---|---|---|---|
| core clock period | 8.928 ns (112 MHz) | sign-off | met | met | met | met | 8.0 ns target |
| setup, every mode and corner, extracted | >= 0 | sign-off | +0.304 ns | +0.202 ns | +0.304 ns | +0.202 ns | open |
| hold, every mode and corner | >= 0 | sign-off | +0.052 ns | +0.052 ns | +0.052 ns | +0.052 ns | open |
| clock insertion at ss | <= 4.5 ns | project | 3.428 ns | 3.428 ns (r18's tree) | 3.429 ns | 3.429 ns | open |
| clock skew at ss | <= 0.6 ns | project | 0.470 ns | 0.470 ns (r18's tree) | 0.457 ns | 0.457 ns | open |
| port registers from the mean clock arrival | <= 0.25 ns | project | 0.080 ns (ss and ff) | 0.080 ns (r18's tree) | 0.084 ns (ss) | 0.084 ns (ss) | open |
| clock slew at typical | <= 150 ps | sign-off | 93.7 ps | 93.7 ps | 116.8 ps | 116.8 ps | open |
| port budget slack, lane / uplink in / uplink out | 45% / 55% (base), 4.5 / 5.8 ns (ECO) | project | +1.321 / +0.299 / +0.318 ns, closed at 50% / 65% | +1.285 / +0.213 / +0.004 ns | not run | +1.274 / +0.213 / +0.004 ns | open |
| static IR drop per rail | <= 3% | sign-off | 0.24% | 0.24% | 0.24% | passed, figure not recorded | open |
| throughput, mean cycles between event trailers | <= 257 | sign-off bench | 255.86 | 255.86 | 255.86 | 255.86 | open |
| outline | <= 7 mm2, 1.6 : 1 | sign-off | 3301.42 x 2072.64 um, 6.843 mm2 | the same | the same | the same | open |
| power at the workload | - | sign-off | 66.1 mW | 66.1 mW | 66.42 mW | 66.42 mW | open |
| DRC markers, LVS, antennas | clean | sign-off | 0, 11 of 11, 0 | 0, 11 of 11, 0 | 0, 11 of 11, 0 | 0, 11 of 11, 0 | open |
| coverage of lines and branches; mutants caught, all and control | 90%; 85% and 70% | sign-off | 99.1%, 98.8%; 93.3%, 90% | as r18 (the same RTL) | 99.1%, 98.9%; 93.3%, 90% | passed on m10's RTL, figures not recorded | open |
| bench runs on the synthesised and the final netlist | every run passes | sign-off | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | open |
| scan shift | 8 chains | project | 18,044 bits | 18,044 bits | 18,044 bits | 18,044 bits | open |
| routed netlist equivalence | equivalent | project | equivalent | equivalent to the frozen netlist and the RTL | equivalent to the patched RTL | equivalent to the patched RTL | open |
| spare cells | 300 um reach (specification) | project | 994 in 71 groups, none used | the same, none used | 105 used in 22 groups | the same 105 | open |
| change against the start layout | frozen clock tree and ports, at most 2,000 cells | sign-off | - | 20 cells added and moved | spares rewired in metal, 213 nets rerouted, 14 joined flops excepted | the same spares, 212 nets rerouted, 14 joined flops excepted | open |
| whole sign-off with the release bars | SIGNOFF PASS | sign-off | s12 | s13 | s20 | s21 | open |

Rows from the sign-off command are its whole runs s10 and s11 on r18 and e3 and s20 and s21 on m10 and
m11, and the last row names the release runs. Rows from the project are its own checks on the layout runs
r18 and e3 and `make flag-checks` on m10 and m11. The SRAM macros have typical-corner timing models only,
so every figure on a path through them is an estimate. [runs/release.rst](runs/release.rst) gives every
figure of each release with its run.

## Closed and open

Closed:

- the specification, interface, integration notes and review table in `doc/`, the reference model and
  the bench cases;
- the RTL at six lanes with the overflow flag in the command decoder, and the self-checking testbench
  with its twelve sign-off runs, saturation, damaged-case, load-wins and flag-mutant runs
  (tb/README.rst);
- the flow from synthesis to GDS with scan, clock trees, decap fill and spare-cell groups, the ECO
  stages and the metal-only change stage;
- releases 1.0, 1.1 and 1.2, each signed off with the release bars, with their hand-off views.

Open, and not on the sign-off command's pending list, which is empty:

- release 1.2's rows in `runs/signoff.csv` come from runs limited to the recorded checks, not whole runs;
- the flag's netlist is simulated only by the sign-off command's gatesim check (s20, s21), its spare
  flops are not on a scan chain, and two of them take logic on their scan multiplexer's pins
  (tb/README.rst);
- spare groups g61 and g66 stand between a lane's two macros, which the specification forbids, and the
  floorplan check does not look for it;
- the sign-off command's port entries for the ECO's budgets do not bind, and the project's report stands
  in;
- two drawn mutants survive in all and two in control logic, and one hand-made mutant of the flag;
- `trigger_meet` misses a design in which the load wins and the crossing takes its latest edge;
- sign-off's rtl check rests 609 of 54,118 compare points on random cycles;
- the hand-off SDCs count every port delay from one register per clock, the one picked at the slow
  corner;
- release 1.3, the 125 MHz grade: in progress.

## Use

The test command is

    make check

which runs the model's unit tests, the bench with coverage and mutants through the sign-off command, the
bench's own runs, the flow to GDS of both revisions with the project's checks, the checksums of release
1.1's layouts and the overflow flag on both, and ends with a count of passed and failed steps. CI runs it
through `.ci/run`. `make signoff` is release 1.2's run, and runs/release.rst lists the other targets of
each release. Git history back to commit ad6ea47 is needed to build release 1.1's layouts.

The project needs the sign-off command `signoff`, the synthesis tool, the router, the simulator and the
equivalence checker named in [tools/README.rst](tools/README.rst), Verilator, Yosys, OpenROAD, OpenSTA,
KLayout, Python 3, the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and the
sky130hd platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Records

[runs/README.rst](runs/README.rst) has one row for each run that decided something, with its commit and
record. [runs/release.rst](runs/release.rst) holds the history of releases 1.0 to 1.2 with their figures,
release runs and targets. The specification, interface, integration notes and pin lists are in `doc/`.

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
