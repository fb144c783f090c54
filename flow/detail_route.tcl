source flow/corners.tcl
open_corners 10_global_route

lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_route -output_drc $build_dir/reports/detail_route_drc.txt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Timing repair on the extracted wires, where the router has a command for it. Scan enable and scan
# mode are left free for its design repair, as in the earlier stages, so that their trees keep the
# slew limit too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set hook tools/hooks/detail_route.tcl
if {[file exists $hook]} {
    source $hook
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
puts "detail route: [detailed_route_num_drvs] violations left"

save_stage 11_detail_route
