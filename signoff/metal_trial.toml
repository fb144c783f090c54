# The metal-only change stage on a scratch copy of the base: a trial, not a revision.
include = ["signoff/concentrator.limits.toml"]
design = "design.json"

[files]
synth = "build/concentrator/synth.v"
def = "build/metal_trial/12_final.def"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/metal_trial/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/metal_trial/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[frozen]
start = "build/concentrator/12_final.def"
keep = ["base_layers"]
reason = "a metal-only change keeps every cell, fill included, where the base has it"
