# Strip concentrator

The strip concentrator is the digital core of a space tracker's silicon-strip readout ASIC. It takes six
lanes of raw strip samples at two gains (one half ladder of 256 strips each), subtracts pedestals and
common mode, merges the two gains, finds clusters and sends one framed record per event, with a CRC-16,
on a 32-bit uplink, and it is configured in-band on a 16-bit command stream in its own clock domain. The
block is one flat hardened level, `concentrator`, in sky130hd at 112 MHz and, as a speed grade, at
125 MHz, with twelve SRAM macros and full scan.

![routed layout of the 125 MHz grade](doc/layout_125.png)

## Status

The current release is 1.3, at commit 4adcbb9: the 125 MHz grade of the base revision, in the base's
outline and pins, built from `rtl/` with one fix of the command path, ended in SIGNOFF PASS with the
release bars in `make signoff SIGNOFF_FLAGS=--release` from a clean checkout (s25). The grade's figures
below come from s25 on that commit, and later commits change only documents and records. Release 1.2
(commit 3183100, m10 and m11, the overflow flag in metal on release 1.1's r18 and e3) and release 1.1
(commit ad6ea47) stay buildable from their own RTL in the history.

## Targets and results

| target | limit | from | base r18 (release 1.1, ad6ea47) | ECO e3 (release 1.1, ad6ea47) | m10 (release 1.2, 3183100) | m11 (release 1.2, 3183100) | 125 MHz grade (release 1.3, 4adcbb9) |
|---|---|---|---|---|---|---|---|
| core clock period | 8.928 ns (112 MHz), grade 8.0 ns (125 MHz) | sign-off | met | met | met | met | met at 8.0 ns |
| setup, every mode and corner, extracted | >= 0 | sign-off | +0.304 ns | +0.202 ns | +0.304 ns | +0.202 ns | +0.329 ns |
| hold, every mode and corner | >= 0 | sign-off | +0.052 ns | +0.052 ns | +0.052 ns | +0.052 ns | +0.032 ns |
| clock insertion at ss | <= 4.5 ns | project | 3.428 ns | 3.428 ns (r18's tree) | 3.429 ns | 3.429 ns | 3.783 ns |
| clock skew at ss | <= 0.6 ns | project | 0.470 ns | 0.470 ns (r18's tree) | 0.457 ns | 0.457 ns | 0.456 ns |
| port registers from the mean clock arrival | <= 0.25 ns | project | 0.080 ns (ss and ff) | 0.080 ns (r18's tree) | 0.084 ns (ss) | 0.084 ns (ss) | 0.104 ns (ss) |
| clock slew at typical | <= 150 ps | sign-off | 93.7 ps | 93.7 ps | 116.8 ps | 116.8 ps | 104.7 ps |
| port budget slack, lane / uplink in / uplink out | 45% / 55% (base, grade), 4.5 / 5.8 ns (ECO) | project | +1.321 / +0.299 / +0.318 ns, closed at 50% / 65% | +1.285 / +0.213 / +0.004 ns | not run | +1.274 / +0.213 / +0.004 ns | +1.338 / +0.406 / +0.700 ns at 3.6 / 4.4 ns |
| static IR drop per rail | <= 3% | sign-off | 0.24% | 0.24% | 0.24% | passed, figure not recorded | 0.25% |
| throughput, mean cycles between event trailers | <= 257 | sign-off bench | 255.86 | 255.86 | 255.86 | 255.86 | 255.86 |
| outline | <= 7 mm2, 1.6 : 1 | sign-off | 3301.42 x 2072.64 um, 6.843 mm2 | the same | the same | the same | the same |
| power at the workload | - | sign-off | 66.1 mW | 66.1 mW | 66.42 mW | 66.42 mW | 68.68 mW |
| DRC markers, LVS, antennas | clean | sign-off | 0, 11 of 11, 0 | 0, 11 of 11, 0 | 0, 11 of 11, 0 | 0, 11 of 11, 0 | 0, 11 of 11, 0 |
| coverage of lines and branches; mutants caught, all and control | 90%; 85% and 70% | sign-off | 99.1%, 98.8%; 93.3%, 90% | as r18 (the same RTL) | 99.1%, 98.9%; 93.3%, 90% | passed on m10's RTL, figures not recorded | 98.7%, 98.6%; 93.3%, 90% |
| bench runs on the synthesised and the final netlist | every run passes | sign-off | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| scan shift | 8 chains | project | 18,044 bits | 18,044 bits | 18,044 bits | 18,044 bits | 18,058 bits |
| routed netlist equivalence | equivalent | project | equivalent | equivalent to the frozen netlist and the RTL | equivalent to the patched RTL | equivalent to the patched RTL | equivalent to `rtl/` |
| spare cells | 300 um reach (specification) | project | 994 in 71 groups, none used | the same, none used | 105 used in 22 groups | the same 105 | 980 in 70 groups, none used |
| change against the start layout | frozen clock tree and ports, at most 2,000 cells | sign-off | - | 20 cells added and moved | spares rewired in metal, 213 nets rerouted, 14 joined flops excepted | the same spares, 212 nets rerouted, 14 joined flops excepted | - |
| whole sign-off with the release bars | SIGNOFF PASS | sign-off | s12 | s13 | s20 | s21 | s25 |

Rows from the sign-off command are its whole runs s10 and s11 on r18 and e3, s20 and s21 on m10 and
m11 and s25 on the grade, and the last row names the release runs. Rows from the project are its own
checks on the layout runs r18 and e3, `make flag-checks` on m10 and m11 and `make grade-checks` in the
grade's release run. The SRAM macros have typical-corner timing models only, so every figure on a path
through them is an estimate. [runs/release.rst](runs/release.rst) gives every figure of each release
with its run, and [runs/grade_125.rst](runs/grade_125.rst) how the grade was closed.

## Closed and open

Closed:

- the specification, interface, integration notes and review table in `doc/`, the reference model and
  the bench cases;
- the RTL at six lanes with the overflow flag in the command decoder and the command-path fix of release
  1.3, and the self-checking testbench with its twelve sign-off runs, saturation, damaged-case,
  load-wins and flag-mutant runs (tb/README.rst);
- the flow from synthesis to GDS with scan, clock trees, decap fill and spare-cell groups, the ECO
  stages, the metal-only change stage and the speed grade's settings;
- releases 1.0, 1.1, 1.2 and 1.3, each signed off with the release bars, with their hand-off views.

Open, and not on the sign-off command's pending list, which is empty:

- the grade's SRAM clock pins are balanced on the placement's wire estimate, and routing moves the pins
  that were hung again by up to 0.2 ns (0.456 ns of skew against the limit of 0.6 ns);
- release 1.2's whole run (`make signoff-1.2`) was not run again after `rtl/` changed; its layouts were
  rebuilt byte for byte from clean checkouts (CI, s25) and the sign-off checks that read the RTL passed on
  them with release 1.2's RTL from the history;
- the rows of releases 1.2 and 1.3 in `runs/signoff.csv` come from runs limited to the recorded checks,
  not whole runs;
- the flag's netlist is simulated only by the sign-off command's gatesim check (s20, s21), its spare
  flops are not on a scan chain, and two of them take logic on their scan multiplexer's pins
  (tb/README.rst);
- spare groups g61 and g66 of the released layouts stand between a lane's two macros, which the
  specification forbids; the floorplan check lists them as the released layouts' exceptions and refuses
  any other, and the grade has none;
- the sign-off command's port entries for the ECO's budgets do not bind, and the project's report stands
  in;
- two drawn mutants survive in all and two in control logic, and one hand-made mutant of the flag;
- `trigger_meet` misses a design in which the load wins and the crossing takes its latest edge;
- sign-off's rtl check rests about 600 of 54,000 compare points on random cycles;
- the hand-off SDCs count every port delay from one register per clock, the one picked at the slow
  corner.

## Use

The test command is

    make check

which runs the model's unit tests, the bench with coverage and mutants through the sign-off command, the
bench's own runs, the flow to GDS of both revisions of release 1.1 with the project's checks, the
checksums of release 1.1's layouts, the overflow flag on both with the checksums of release 1.2's
layouts, and the bench and the reset check at the grade's 8.0 ns, with the bench steps beside the
layout steps, and ends with a count of passed and failed steps. CI runs it through `.ci/run`. The
grade's layout, its checks and its sign-off do not fit in CI's 30 minutes and run only in the release
run, `make signoff`, which is release 1.3's, and the sign-off command's frozen check of release 1.2's
revisions runs only in `make signoff-1.2`. `make
signoff-1.2` is release 1.2's, and runs/release.rst lists the other targets of each release. Git history
back to commit ad6ea47 is needed to build the layouts of releases 1.1 and 1.2.

The project needs the sign-off command `signoff`, the synthesis tool, the router, the simulator and the
equivalence checker named in [tools/README.rst](tools/README.rst), Verilator, Yosys, OpenROAD, OpenSTA,
KLayout, Python 3, the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and the
sky130hd platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Records

[runs/README.rst](runs/README.rst) has one row for each run that decided something, with its commit and
record. [runs/release.rst](runs/release.rst) holds the history of releases 1.0 to 1.3 with their figures,
release runs and targets. The specification, interface, integration notes and pin lists are in `doc/`.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, pin and spare lists of each revision |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and behavioural SRAM models |
| `model/` | reference model and the generator of the bench cases |
| `tests/` | bench cases and the script that damages copies of them, scan and reset benches, floorplan and ECO tests |
| `constraints/` | SDC of the functional and shift modes, the ECO revision's in `eco/` and the grade's in `grade_125/` |
| `flow/` | layout stages and their settings, the ECO stages, hand-off views and the project's checks |
| `tools/` | everything that names the synthesis tool, router, simulator and equivalence checker |
| `signoff/` | sign-off configuration of each revision, locked limits, supply feeds and their generator |
| `runs/` | run table and records |
