source flow/stage.tcl
open_stage 7_stitch

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Each output that switches gets a buffer of its own, so that no port shares its net with the inputs
# that its register also drives. Hold repair had put one before every uplink output up to release 1.4,
# and on a netlist where it put none, ten outputs met logic.
buffer_ports -outputs -buffer_cell $port_buffer_cell

# Both constraint files hold scan enable and scan mode constant, which hides their nets from repair,
# yet scan enable switches in the shift mode and reaches every flop. Both are left free here so that
# repair builds their buffer trees.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# The scan outputs are constant in the functional mode, so no step buffers them; each gets its own.
foreach port [get_ports scan_out*] {
    set name [get_full_name $port]
    regexp {\[([0-9]+)\]} $name -> chain
    insert_buffer -net [get_nets $name] -buffer_cell $port_buffer_cell \
        -buffer_name scan_out_buffer_$chain -net_name scan_out_net_$chain
}

repair_design

# Synthesis maps the common-mode and merge adders for its own wire estimate, and the placed wires
# across the macro rows leave them up to 1 ns short; sizing and buffering with ideal clocks closes that
# before the tree is built.
repair_timing -setup -setup_margin $place_setup_margin

source flow/spares.tcl
insert_spares
hold_spares
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
check_placement

save_stage 8_place
