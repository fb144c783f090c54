include = ["signoff/concentrator_125.limits.toml", "signoff/concentrator.feeds.toml"]
design = "design_125.json"
patience = 4

[files]
synth = "build/concentrator_125/synth.v"
def = "build/concentrator_125/12_final.def"
gds = "build/concentrator_125/12_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/concentrator_125/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/concentrator_125/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/grade_125/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views allow 0.04 ns of transition on address and mask pins, which no cell of the kit meets at the slow corner; the constraints hold them to the design-wide limit"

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

[power]
workload = "test=workload"

[[rebuilt]]
committed = "doc/pins_125.csv"
built = "build/concentrator_125/handoff/concentrator_pins.csv"

[[rebuilt]]
committed = "doc/pins_125.rst"
built = "build/concentrator_125/handoff/concentrator_pins.rst"

[[rebuilt]]
committed = "doc/spares_125.csv"
built = "build/concentrator_125/handoff/concentrator_spares.csv"
