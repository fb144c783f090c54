# Strip concentrator

The strip concentrator is the digital core of a space tracker's silicon-strip readout ASIC. It takes six
lanes of raw strip samples at two gains (one half ladder of 256 strips each), subtracts pedestals and
common mode, merges the two gains, finds clusters and sends one framed record per event, with a CRC-16,
on a 32-bit uplink, and it is configured in-band on a 16-bit command stream in its own clock domain. The
block is one flat hardened level, `concentrator`, in sky130hd at 112 MHz and, as a speed grade, at
125 MHz, with twelve SRAM macros and full scan.

![routed layout of the base revision](doc/layout.png)

## Status

The current release is 1.5, at commit db9de2a. It mends the enable edge of a lane that has not started: a
strip marked first taken with the enable value from before a clearing `CONTROL` write now starts an
event that the lane takes whole, where the lane had dropped the strip behind it and never completed the
event. All three revisions are laid out anew from `rtl/`: the base, the revision after the top
level's uplink move, made from the base by the ECO stages, and the 125 MHz grade.
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of 8f976c1, advanced to 42ec5e0, d4f10ac
and db9de2a during the base's sign-off (those commits change the sign-off record and the hand-off views'
extraction only), built the three, passed the project's checks and ended in SIGNOFF PASS on each (s34,
158 min). The figures below come from that run, and later commits change only documents and records.
Releases 1.1 to 1.3 are built at commit 69e388e and release 1.4 at commit f1b221a.

## Targets and results

| target | limit | from | base (release 1.5) | ECO revision (release 1.5) | 125 MHz grade (release 1.5) |
|---|---|---|---|---|---|
| core clock period | 8.928 ns (112 MHz), grade 8.0 ns (125 MHz) | sign-off | met | met | met at 8.0 ns |
| setup, every mode and corner, extracted | >= 0 | sign-off | +0.540 ns | +0.183 ns | +0.158 ns |
| hold, every mode and corner | >= 0 | sign-off | +0.035 ns (shift, ff), +0.095 ns functional | +0.035 ns (shift, ff), +0.095 ns functional | +0.019 ns (shift, ff), +0.094 ns functional |
| clock insertion at ss | <= 4.5 ns | project | 3.804 ns | 3.804 ns (the base's tree) | 3.945 ns |
| clock skew at ss | <= 0.6 ns | project | 0.354 ns | 0.354 ns (the base's tree) | 0.424 ns |
| port registers from the mean clock arrival, lane / uplink | <= 0.25 ns | project | 0.078 / 0.106 ns | 0.078 / 0.106 ns | 0.059 / 0.083 ns |
| clock slew at typical | <= 150 ps | sign-off | 98.0 ps | 98.0 ps | 95.8 ps |
| port budget slack, lane / uplink in / uplink out | 45% / 55% (base, grade), 4.5 / 5.8 ns (ECO) | project | +1.505 / +1.464 / +2.278 ns, closed at 50% / 65% with +1.058 / +0.571 / +1.385 ns | +1.022 / +0.182 / +0.841 ns | +1.017 / +0.260 / +0.445 ns at 3.6 / 4.4 ns |
| static IR drop per rail | <= 3% | sign-off | 0.24% | 0.24% | 0.25% |
| throughput, mean cycles between event trailers | <= 257 | sign-off bench | 255.86 | 255.86 | 255.86 |
| outline | <= 7 mm2, 1.6 : 1 | sign-off | 3301.42 x 2072.64 um, 6.843 mm2 | the same | the same |
| power at the workload | - | sign-off | 67.24 mW | 67.25 mW | 68.01 mW |
| DRC markers, LVS, antennas | clean | sign-off | 0, 11 of 11, 0 | 0, 11 of 11, 0 | 0, 11 of 11, 0 |
| coverage of lines and branches; mutants caught, all and control | 90%; 85% and 70% | sign-off | 99.1%, 98.9%; 93.3%, 90% | 99.1%, 98.9%; 93.3%, 90% | 98.8%, 98.7%; 93.3%, 90% |
| bench runs on the synthesised and the final netlist | every run passes | sign-off | 24 of 24 | 24 of 24 | 24 of 24 |
| scan shift | 8 chains | project | 18,100 bits | 18,100 bits | 18,100 bits |
| routed netlist equivalence | equivalent | project | equivalent to `rtl/` | equivalent to `rtl/` | equivalent to `rtl/` |
| spare cells | 300 um reach (specification) | project | 994 in 72 groups, none used | the same, none used | 980 in 71 groups, none used |
| change against the start layout | frozen clock tree and ports, at most 2,000 cells | sign-off | - | 37 cells added and moved; the project's check finds the clock cells, nets and wires equal to the base's | - |
| whole sign-off with the release bars | SIGNOFF PASS | sign-off | s34 | s34 | s34 |

Sign-off figures are those of the release run s34 on each revision, and project figures those of the
project's checks in the same run. The SRAM macros have typical-corner timing models only, so every figure
on a path through them is an estimate. [runs/release.rst](runs/release.rst) gives every figure of each
release with its run, and [runs/mend_1.5.rst](runs/mend_1.5.rst) how release 1.5's layouts were closed.

## Closed and open

Closed:

- the specification, interface, integration notes and review table in `doc/`, the reference model and
  the bench cases;
- the RTL at six lanes with the overflow flag in the command decoder and the mends of releases 1.3 to
  1.5, and the self-checking testbench with its sign-off runs, saturation, damaged-case, load-wins,
  flag-mutant and fault runs (tb/README.rst);
- the flow from synthesis to GDS with scan, clock trees, decap fill, output buffers and spare-cell
  groups, the ECO stages, the metal-only change stage and the speed grade's constraints;
- releases 1.0 to 1.5, each signed off with the release bars, with their hand-off views.

Open, and not on the sign-off command's pending list, which is empty:

- the SRAM clock pins are balanced on the placement's wire estimate; the trim leaves a pin where every
  trunk net that would bring it nearer gives more than 0.35 ns of slew, and on the base such pins arrive
  up to 0.14 ns off their clock gate's registers, which no project check bounds beyond the clock skew;
- the rows of `runs/signoff.csv` come from runs limited to the recorded checks (s30 to s32, and the ECO
  revision's touched cells from its frozen and goals checks), which the release run then compared in
  full;
- hold in the shift mode at ff from `scan_in[1]` is thin: +0.035 ns at sign-off on the base and the ECO
  revision, +0.019 ns on the grade, and +0.021 ns in the hand-off views; the flow repairs hold with the
  functional constraints only;
- the ECO revision's uplink input paths have +0.18 ns at the move's budget, the least of any port group;
- the sign-off command's port entries for the ECO's budgets do not bind, and the project's report stands
  in;
- two drawn mutants survive in all and two in control logic, and one hand-made mutant of the flag;
- `trigger_meet` misses a design in which the load wins and the crossing takes its latest edge,
  `enable_meet` never meets the latest edge that the interface allows, and `enable_clear` does not tell
  apart a decoder that takes the word an edge late and sees the write an edge early;
- `stale_drain` does not read the absent bit after the drain;
- sign-off's rtl check rests about 600 of 54,000 compare points on random cycles;
- the hand-off SDCs count every port delay from one register per clock, the one picked at the slow
  corner;
- the metal-only flag change of release 1.2 and the rebuilds of releases 1.1 and 1.2 are outside the
  build and CI; they run at commit 69e388e.

## Use

The test command is

    make check

which runs the model's unit tests, the bench with coverage and mutants through the sign-off command, the
bench's own runs (among them the fault runs on the RTL of 69e388e and f1f4d74, which must fail), the flow to GDS of
the base and the ECO revision with the project's checks and hand-off views, and the bench and the reset
check at the grade's 8.0 ns, with the bench steps beside the layout steps, and ends with a count of passed
and failed steps. CI runs it through `.ci/run`. The grade's layout, its checks and the three whole
sign-off runs do not fit in CI's 30 minutes and run only in the release run, `make signoff`. Git history
back to commit 69e388e is needed for the fault runs.

The project needs the sign-off command `signoff`, the synthesis tool, the router, the simulator and the
equivalence checker named in [tools/README.rst](tools/README.rst), Verilator, Yosys, OpenROAD, OpenSTA,
KLayout, Python 3, the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and the
sky130hd platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Records

[runs/README.rst](runs/README.rst) has one row for each run that decided something, with its commit and
record. [runs/release.rst](runs/release.rst) holds the history of releases 1.0 to 1.5 with their figures,
release runs and targets, and [runs/mend_1.4.rst](runs/mend_1.4.rst) and
[runs/mend_1.5.rst](runs/mend_1.5.rst) the faults of releases 1.4 and 1.5 and their layout runs. The specification, interface, integration notes and pin lists are in `doc/`.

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
