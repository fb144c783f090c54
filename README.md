# Strip concentrator

The strip concentrator is the digital core of a space tracker's silicon-strip readout ASIC. It takes six
lanes of raw strip samples at two gains (one half ladder of 256 strips each), subtracts pedestals and
common mode, merges the two gains, finds clusters and sends one framed record per event, with a CRC-16,
on a 32-bit uplink. Configuration arrives in-band on a 16-bit command stream in its own clock domain.
The block is one flat hardened level, `concentrator`, in sky130hd at 112 MHz, with twelve SRAM macros
and full scan.

![routed layout](doc/layout.png)

## Targets and results

The base revision is signed off: the sign-off command's whole run on layout r10 (commit 488ed35) ended
in SIGNOFF PASS, and the project's own checks passed on the same layout. Figures come from that run
(s4) and that layout (r10), both recorded in [runs/](runs/README.rst), unless a row names another
source.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode and corner, extracted | >= 0 | +0.134 ns worst (functional, ss) | s4 |
| hold, every mode and corner | >= 0 | +0.073 ns worst (shift, ff) | s4 |
| core clock | 8.928 ns (112 MHz) | met | s4 |
| clock insertion at ss | <= 4.5 ns | 4.024 ns (project check), 3.625 ns mean at the registers (sign-off) | r10, s4 |
| clock skew at ss | <= 0.6 ns | 0.445 ns | r10 |
| port registers from the mean arrival, ss and ff | <= 0.25 ns | 0.106 ns at most | r10 |
| clock slew at typical | <= 150 ps | 103.9 ps | s4 |
| lane inputs / uplink budgets | 45% / 55% of the period | closed at 50% / 65%, the uplink move's budgets | r10 |
| static IR drop per rail | <= 3% | 0.28%, fed at the met5 strap ends where the top level joins | s5 |
| first merged strip after a chip's last strip | <= 14 cycles | 13 cycles | specification |
| throughput, mean cycles between event trailers | <= 257 | 255.86 | s4 (bench) |
| outline | <= 7 mm2, 1.6 : 1 | 3301.42 x 2072.64 um, 6.843 mm2 | s4 |
| utilisation | 55% at the floorplan | 58.7% routed | s4 |
| cells | about 85,000 | 75,884 synthesised, 17,788 registers | s4 |
| DRC, LVS, antennas, router | clean | 0 markers, 11 of 11, 0, 0 | s4 |
| coverage, mutants | 90% / 85% and 70% | 99.1% lines, 98.6% branches; 90% and 90% | s4 |
| scan | 8 chains, chain 7 on cmd_clk | 7 x 2,519 and 157 flops, 18,044 bits shifted | r10 |

The SRAM macros have typical-corner timing models only, so every figure on a path through them is an
estimate, and their power is the configured 4 and 3 mW for each macro.

## Status

RTL freeze: commit 67cb4e0. Later RTL changes need a reason from a report, a review or a failing test.
The frozen RTL gives a die of 3301.42 by 2072.64 um (6.843 mm2) with a core of 3281.18 by 2050.88 um.

Closed:

- specification, interface, integration notes and review table in `doc/`; reference model and bench
  cases in `model/` and `tests/cases/`;
- the RTL at six lanes and the self-checking testbench (ten runs, all passing in 19 s);
- the flow from synthesis to GDS with scan, clock trees and routing, and the hand-off views of each
  revision (`make handoff`: database, GDS, LEF, Liberty at three corners, netlist, SPEF, SDCs that read
  no other file, pin list, sign-off excerpt), with `make handoff-check` timing the SDCs against the
  sign-off record;
- the whole sign-off of the base revision, and the project's own checks: floorplan rules, clock targets,
  stage check, scan shift through every chain, four-state reset, equivalence of the routed netlist.

Open:

- the ECO revision after the top level's uplink move (uplink pins on the south edge, 65% and 50%
  budgets) has not been started; the base is already closed at those budgets;
- the record FIFOs and the event builder sit beside the lanes, not in the east strip that the plan
  gives them (runs/east_strip.rst); the round trip between a FIFO head and the builder is the tightest
  loop;
- no item is pending on the sign-off list.

## Use

The test command is

    make check

which runs the model's unit tests, the bench with coverage and mutants through the sign-off command,
the flow to GDS, the floorplan, supply feed, stage and clock checks, the early sign-off, and the
equivalence, scan and reset checks on the routed netlist, and ends with a count of passed and failed
steps. CI runs it
through `.ci/run`. `make signoff` builds the level from a clean checkout to GDS and runs the whole
sign-off and the project's checks; `make handoff` writes the views for the top level, and
`make handoff-check` times its SDCs alone against the sign-off record.

The project needs the sign-off command `signoff`, the synthesis tool, the router, the simulator and the
equivalence checker named in [tools/README.rst](tools/README.rst), Verilator, Yosys, OpenROAD, OpenSTA, KLayout,
Python 3, the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and the
sky130hd platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, pin list of the base |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and behavioural SRAM models |
| `model/` | reference model and the generator of the bench cases |
| `tests/` | bench cases, scan and reset benches, floorplan test |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | layout stages and their settings |
| `tools/` | everything that names the synthesis tool, router, simulator and equivalence checker |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and records |
