# strip concentrator, 125 MHz speed grade: the base revision's outline, pins and port budgets at a core clock of 8.0 ns

kind = "block"
kit = "sky130hd"
cells = 170000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "cmd_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = ["clk", "cmd_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

# port budgets
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = "up_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads
[[timing.port]]
name = ["clk", "cmd_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# throughput
[[goal]]
figure = "bench_event_cycles"
max = 257.0

# the base revision's outline (55% utilisation, fixed at RTL freeze), so that the speed grade takes the same slot: 3301.42 x 2072.64 um
[[goal]]
figure = "die_area_um2"
min = 6842000.0
max = 6843300.0
