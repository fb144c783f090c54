# Strip concentrator

The strip concentrator is the digital core of a space tracker's silicon-strip readout ASIC. It takes six
lanes of raw strip samples at two gains (one half ladder of 256 strips each), subtracts pedestals and
common mode, merges the two gains, finds clusters and sends one framed record per event, with a CRC-16,
on a 32-bit uplink. Configuration arrives in-band on a 16-bit command stream in its own clock domain.
The block is one flat hardened level, `concentrator`, in sky130hd at 112 MHz, with twelve SRAM macros
and full scan.

## Targets and results

Figures are from commit 63f695e (run r05 in [runs/](runs/README.rst)) unless the row names another.
The layout has been taken through placement; later stages are open.

| target | limit | measured | run |
|---|---|---|---|
| core clock, ss 1.60 V 100 C, placed, ideal clock | 8.928 ns, WNS >= 0 | WNS +0.170 ns, TNS 0 | r05 |
| placed worst setup slack within 5% of the period | >= -0.45 ns | +0.170 ns | r05 |
| first merged strip after a chip's last strip | <= 14 cycles | 13 cycles (by construction) | specification |
| throughput, mean cycles between event trailers | <= 257 | 256.2 (bench, not yet signed off) | bench `+test=workload` |
| outline | <= 7 mm2, 1.6 : 1 | 3301.42 x 2072.64 um, 6.843 mm2 | r05 |
| utilisation of the core | 55% at the floorplan | 58.2% after placement | r05 |
| cells | about 85,000 | 75,328 synthesised, 17,787 registers | r05 |
| scan chains | 8, chain 7 on cmd_clk | 7 x 2,519 and 157 flops, shift simulated | r05 |
| clock insertion, skew at ss | <= 4.5 ns, <= 0.6 ns | not yet measured on this commit | open |
| hold at ff, routing, DRC, LVS, IR drop | signed off | not run | open |

## Status

Closed:

- specification, interface and review table in `doc/`, reference model and bench cases in `model/` and
  `tests/cases/`;
- the full RTL at six lanes, the self-checking testbench (`tb/`), constraints of both modes;
- the flow through placement with scan replacement and stitching, the floorplan check, the early sign-off
  of constraints and taps, the scan shift and four-state reset simulations, equivalence of the
  synthesized netlist with the RTL.

Open:

- clock tree, routing, GDS and the whole sign-off run;
- bench runs that still fail are listed in `signoff/pending`;
- mutants and coverage in CI;
- the ECO revision.

The design is not signed off.

## Use

The test command is

    make check

which runs the model's unit tests, the bench through the sign-off command, the flow through placement,
the floorplan and stage checks, the early sign-off and the equivalence check, and ends with a count of
passed and failed steps. CI runs it through `.ci/run`. `make signoff` runs the whole sign-off.

The project needs the sign-off command `signoff`, the synthesis tool, the router, the simulator and the
equivalence checker named in [tools/README.rst](tools/README.rst), Verilator, Yosys, OpenROAD, KLayout,
Python 3 and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and the
sky130hd platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and behavioural SRAM models |
| `model/` | reference model and the generator of the bench cases |
| `tests/` | bench cases, scan and reset benches, floorplan test |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | layout stages and their settings |
| `tools/` | everything that names the synthesis tool, router, simulator and equivalence checker |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and records |
