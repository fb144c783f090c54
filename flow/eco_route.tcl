source flow/eco.tcl
open_corners eco_repair

# The router moves sound wires to make way for new ones, and it patched a clock leaf's wire beside the
# uplink registers, so the clock nets' wires are fixed for the route.
set clock_nets [dict get [hold_clock_network] nets]
dict for {name net} $clock_nets {
    $net setWireType FIXED
}

lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/reports/eco_route_drc.txt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
puts "eco route: [detailed_route_num_drvs] violations left"
dict for {name net} $clock_nets {
    $net setWireType ROUTED
}

# every signal net with more than one pin has wires
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] in {"" NULL}} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "eco route: [llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]"
}

save_stage eco_route
extract_corners eco_route
report_corners eco_route
report_ports eco_route
