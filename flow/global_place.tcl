source flow/stage.tcl
open_stage 5_scan

set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density -random_seed $place_seed

save_stage 6_global_place
