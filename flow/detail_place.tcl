source flow/stage.tcl
open_stage 7_stitch

set_routing_layers -signal $signal_layers
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

save_stage 8_place
