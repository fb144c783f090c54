source flow/corners.tcl
source flow/spares.tcl
if {[info exists ::env(METAL_UPLINK_MOVE)]} {
    source flow/eco.tcl
}
# The stage starts from metal_start and ends in metal_route, or from and to the stages named.
set metal_from [expr {[info exists ::env(METAL_FROM)] ? $::env(METAL_FROM) : "metal_start"}]
set metal_to [expr {[info exists ::env(METAL_TO)] ? $::env(METAL_TO) : "metal_route"}]
open_corners $metal_from

proc placement_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

set before [placement_snapshot]
set metal_nets [dict create]
source $::env(METAL_EDIT)
puts "eco metal: [dict size $metal_nets] nets to route again"

# Only the changed nets lose their wires. No cell is placed, moved or sized, and the fill stays.
dict for {name net} $metal_nets {
    if {[$net getWire] ni {"" NULL}} {
        odb::dbWire_destroy [$net getWire]
    }
}
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental
# The router's own options for a change that may add no cell, antenna diodes included.
set metal_route_options {}
set hook tools/hooks/eco_metal.tcl
if {[file exists $hook]} {
    source $hook
}
detailed_route -output_drc $build_dir/reports/eco_metal_drc.txt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 {*}$metal_route_options

set after [placement_snapshot]
if {$after ne $before} {
    set changed [lmap name [dict keys $after] {
        expr {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] ? [continue] : $name}
    }]
    error "eco metal: the cells differ from the start ([llength $changed], first [lrange $changed 0 2])"
}

save_stage $metal_to
