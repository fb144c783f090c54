source flow/corners.tcl
open_corners 10_global_route

lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# Decaps, and fill where none fits, go in before routing. A one-site fill goes on each side of a tie
# cell first, because a decap beside a tie cell breaks the nitride poly cut spacing.
set block [ord::get_db_block]
set guard [find_master sky130_fd_sc_hd__fill_1]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set guards 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $padded_masters} continue
    set box [$inst getBBox]
    foreach x [list [expr {[$box xMin] - [$guard getWidth]}] [$box xMax]] {
        set inside 0
        foreach span [dict get $rows [$box yMin]] {
            lassign $span left right
            set inside [expr {$inside || ($x >= $left && $x + [$guard getWidth] <= $right)}]
        }
        if {!$inside} continue
        set fill [odb::dbInst_create $block $guard FILLER_guard_$guards]
        $fill setOrient [$inst getOrient]
        $fill setLocation $x [$box yMin]
        $fill setPlacementStatus PLACED
        incr guards
    }
}
filler_placement $fill_masters
global_connect
check_placement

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
