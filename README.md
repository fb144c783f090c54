# Strip concentrator

The strip concentrator is the digital core of a space tracker's silicon-strip readout ASIC. It takes six
lanes of raw strip samples at two gains (one half ladder of 256 strips each), subtracts pedestals and
common mode, merges the two gains, finds clusters and sends one framed record per event, with a CRC-16,
on a 32-bit uplink, and it is configured in-band on a 16-bit command stream in its own clock domain. The
block is one flat hardened level, `concentrator`, in sky130hd at 112 MHz and, as a speed grade, at
125 MHz, with twelve SRAM macros and full scan.

![routed layout of the base revision](doc/layout.png)

## Status

The current release is 1.4, at commit f1b221a. It mends four faults at the ports (a lane in the event
mask without its strip, a disabled lane that never drained, a live lane marked absent, and a read executed
but not answered at a command reset), and lays out all three revisions anew from `rtl/`: the base, the
revision after the top level's uplink move, made from the base by the ECO stages, and the 125 MHz grade.
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of db73db3, advanced to f1b221a before the
grade's part (that commit replaces only the grade's committed spare list, with one from its final layout),
built the three, passed the project's checks and ended in SIGNOFF PASS on each (s29, 127 min). The
figures below come from that run, and later commits change only documents and records. Releases 1.1 to 1.3 are built at commit 69e388e.

## Targets and results

| target | limit | from | base (release 1.4) | ECO revision (release 1.4) | 125 MHz grade (release 1.4) |
|---|---|---|---|---|---|
| core clock period | 8.928 ns (112 MHz), grade 8.0 ns (125 MHz) | sign-off | met | met | met at 8.0 ns |
| setup, every mode and corner, extracted | >= 0 | sign-off | +0.425 ns | +0.296 ns | +0.214 ns |
| hold, every mode and corner | >= 0 | sign-off | +0.015 ns (shift, ff), +0.103 ns functional | +0.015 ns (shift, ff), +0.103 ns functional | +0.014 ns (shift, ff), +0.089 ns functional |
| clock insertion at ss | <= 4.5 ns | project | 4.080 ns | 4.080 ns (the base's tree) | 3.637 ns |
| clock skew at ss | <= 0.6 ns | project | 0.399 ns | 0.399 ns (the base's tree) | 0.439 ns |
| port registers from the mean clock arrival, lane / uplink | <= 0.25 ns | project | 0.113 / 0.130 ns | 0.113 / 0.130 ns | 0.074 / 0.094 ns |
| clock slew at typical | <= 150 ps | sign-off | 101.1 ps | 101.1 ps | 95.5 ps |
| port budget slack, lane / uplink in / uplink out | 45% / 55% (base, grade), 4.5 / 5.8 ns (ECO) | project | +1.813 / +1.315 / +1.944 ns, closed at 50% / 65% with +1.366 / +0.422 / +1.051 ns | +1.330 / +0.293 / +0.593 ns | +0.844 / +0.372 / +0.695 ns at 3.6 / 4.4 ns |
| static IR drop per rail | <= 3% | sign-off | 0.24% | 0.24% | 0.25% |
| throughput, mean cycles between event trailers | <= 257 | sign-off bench | 255.86 | 255.86 | 255.86 |
| outline | <= 7 mm2, 1.6 : 1 | sign-off | 3301.42 x 2072.64 um, 6.843 mm2 | the same | the same |
| power at the workload | - | sign-off | 67.60 mW | 67.60 mW | 67.92 mW |
| DRC markers, LVS, antennas | clean | sign-off | 0, 11 of 11, 0 | 0, 11 of 11, 0 | 0, 11 of 11, 0 |
| coverage of lines and branches; mutants caught, all and control | 90%; 85% and 70% | sign-off | 99.1%, 98.9%; 93.3%, 90% | 99.1%, 98.9%; 93.3%, 90% | 98.8%, 98.7%; 93.3%, 90% |
| bench runs on the synthesised and the final netlist | every run passes | sign-off | 24 of 24 | 24 of 24 | 24 of 24 |
| scan shift | 8 chains | project | 18,100 bits | 18,100 bits | 18,100 bits |
| routed netlist equivalence | equivalent | project | equivalent to `rtl/` | equivalent to `rtl/` | equivalent to `rtl/` |
| spare cells | 300 um reach (specification) | project | 1,022 in 73 groups, none used | the same, none used | 966 in 69 groups, none used |
| change against the start layout | frozen clock tree and ports, at most 2,000 cells | sign-off | - | 51 cells added and moved | - |
| whole sign-off with the release bars | SIGNOFF PASS | sign-off | s29 | s29 | s29 |

Sign-off figures are those of the release run s29 on each revision, and project figures those of the
project's checks in the same run. The SRAM macros have typical-corner timing models only, so every figure
on a path through them is an estimate. [runs/release.rst](runs/release.rst) gives every figure of each
release with its run, and [runs/mend_1.4.rst](runs/mend_1.4.rst) how release 1.4's layouts were closed.

## Closed and open

Closed:

- the specification, interface, integration notes and review table in `doc/`, the reference model and
  the bench cases;
- the RTL at six lanes with the overflow flag in the command decoder and the mends of releases 1.3 and
  1.4, and the self-checking testbench with its sign-off runs, saturation, damaged-case, load-wins,
  flag-mutant and fault runs (tb/README.rst);
- the flow from synthesis to GDS with scan, clock trees, decap fill and spare-cell groups, the ECO
  stages, the metal-only change stage and the speed grade's constraints;
- releases 1.0 to 1.4, each signed off with the release bars, with their hand-off views.

Open, and not on the sign-off command's pending list, which is empty:

- the SRAM clock pins are balanced on the placement's wire estimate, and routing moves the pins that were
  hung again; the base's tree has 4.08 ns of insertion delay against the limit of 4.5 ns;
- the rows of `runs/signoff.csv` come from runs limited to the recorded checks (s26 to s28), which the
  release run then compared in full;
- hold in the shift mode at ff from `scan_in[1]` is thin: +0.015 ns at sign-off on the base and the ECO
  revision and +0.014 ns on the grade, and -0.003 ns in the hand-off views, so the integration notes ask
  the top level for 5 ps in hand on the scan inputs; the flow repairs hold with the functional
  constraints only;
- the sign-off command's port entries for the ECO's budgets do not bind, and the project's report stands
  in;
- two drawn mutants survive in all and two in control logic, and one hand-made mutant of the flag;
- `trigger_meet` misses a design in which the load wins and the crossing takes its latest edge, and
  `enable_meet` never meets the latest edge that the interface allows;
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
bench's own runs (among them the fault runs on the RTL of 69e388e, which must fail), the flow to GDS of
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
record. [runs/release.rst](runs/release.rst) holds the history of releases 1.0 to 1.4 with their figures,
release runs and targets, and [runs/mend_1.4.rst](runs/mend_1.4.rst) the faults of release 1.4 and its
layout runs. The specification, interface, integration notes and pin lists are in `doc/`.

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
