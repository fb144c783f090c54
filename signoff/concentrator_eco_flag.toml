include = ["signoff/concentrator.limits.toml", "signoff/concentrator.feeds.toml"]
# release 1.2's RTL, taken from the history at its commit (make release-1.2-rtl)
design = "design_1.2.json"
patience = 4

[files]
synth = "build/concentrator_eco_flag/synth.v"
def = "build/concentrator_eco_flag/12_final.def"
gds = "build/concentrator_eco_flag/12_final.gds"

[[rebuilt]]
committed = "doc/pins_eco.csv"
built = "build/concentrator_eco_flag/handoff/concentrator_pins.csv"

[[rebuilt]]
committed = "doc/pins_eco.rst"
built = "build/concentrator_eco_flag/handoff/concentrator_pins.rst"

[[rebuilt]]
committed = "doc/spares_eco_flag.csv"
built = "build/concentrator_eco_flag/handoff/concentrator_spares.csv"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/concentrator_eco_flag/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/concentrator_eco_flag/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views allow 0.04 ns of transition on address and mask pins, which no cell of the kit meets at the slow corner; the constraints hold them to the design-wide limit"

# budgets after the uplink move
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "up_*"
modes = ["func"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cmd_rst_n"]
reason = "each reset pin enters a reset synchroniser in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.port_closed", "u_reset_control.cmd_path_rst"]
reason = "the closed port is handed to the core and the core's command-path reset back to the command side"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.write_gray", "u_command_fifo.read_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.words"]
reason = "a FIFO word is read only after the synchronised write pointer has passed it"

# the routed revision of release 1.1 is the start; only spare cells are rewired, in metal
[frozen]
start = "build/concentrator_eco/12_final.def"
keep = ["base_layers", "clock_tree", "ports", "pin_order", "outline"]
except = ["spare_g34_sdfxtp_2", "spare_g35_sdfxtp_0", "spare_g15_sdfxtp_0", "spare_g15_sdfxtp_2", "spare_g24_sdfxtp_2", "spare_g34_sdfxtp_0", "spare_g20_sdfxtp_0", "spare_g16_sdfxtp_2", "spare_g39_sdfxtp_2", "spare_g38_sdfxtp_1", "spare_g36_sdfxtp_0", "spare_g36_sdfxtp_2", "spare_g33_sdfxtp_2", "spare_g33_sdfxtp_1"]
reason = "the spare flops of the OVERFLOW change, as the specification's rule for a fix that needs a register says: each lane's flag and clear register, the registered STATUS-read decode and the answer flag join the nearest leaf net of the core clock's tree, which is never gated, clocks no port register there and whose driver keeps its transition with the flop added; the project's clock check holds insertion, skew and port register offsets to their limits"

[[goal]]
figure = "cells_touched"
value = "cells_added + cells_moved"
max = 2000.0

[power]
workload = "test=workload"
