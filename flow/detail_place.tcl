source flow/stage.tcl
open_stage 7_stitch

set_routing_layers -signal $signal_layers
estimate_parasitics -placement
repair_design

# Synthesis maps the common-mode and merge adders for its own wire estimate, and the placed wires
# across the macro rows leave them up to 1 ns short; sizing and buffering with ideal clocks closes that
# before the tree is built.
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement

save_stage 8_place
