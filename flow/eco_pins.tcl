source flow/eco.tcl
open_corners eco_base
file mkdir $build_dir/reports

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set east_end [expr {$die_width - $die_margin}]
set west_end [expr {$die_width - $die_width / 3.0}]

# pin shape and tracks of the base's pins on the north and south edges
set pin_layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set pin_size {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in [lmap uplink [uplink_bterms] { $uplink getName }]} continue
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        if {[$box getTechLayer] eq $pin_layer} {
            set pin_size [list [microns [$box getDX]] [microns [$box getDY]]]
        }
    }
    if {[llength $pin_size]} break
}
if {![llength $pin_size]} {
    error "eco pins: no pin of the base on $pin_layer_vertical"
}
# The pins stand where the top level has them, as the revision's pin list gives them (x of the centre).
set places {}
set channel [open $eco_pin_list]
foreach line [split [read $channel] "\n"] {
    lassign [split $line ,] name direction edge layer x
    if {[lsearch -exact [lmap uplink [uplink_bterms] { $uplink getName }] $name] >= 0} {
        if {$edge ne "south"} {
            error "eco pins: $name on the $edge edge in $eco_pin_list"
        }
        dict set places $name $x
    }
}
close $channel
if {[dict size $places] != [llength [uplink_bterms]]} {
    error "eco pins: $eco_pin_list places [dict size $places] of [llength [uplink_bterms]] uplink pins"
}

set snapshot [cell_snapshot]
dict for {name x} $places {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0.0] -pin_size $pin_size \
        -force_to_die_boundary -placed_status
}

set moved_nets {}
foreach bterm [uplink_bterms] {
    set box [$bterm getBBox]
    if {[$box yMin] != [$die yMin] || [microns [$box xMin]] < $west_end || [microns [$box xMax]] > $east_end} {
        error "eco pins: [$bterm getName] left outside the eastern third of the south edge"
    }
    puts [format "eco pins: %s at x %.3f um" [$bterm getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    lappend moved_nets [$bterm getNet]
}
puts "eco pins: [llength $moved_nets] pins moved"

# The cell that takes an input stood beside the input's old pin and goes beside the new one, so that
# it, and not the outside driver of the constraints, drives the long way up to the logic.
set core [$block getCoreArea]
foreach bterm [uplink_bterms] {
    set loads [[$bterm getNet] getITerms]
    if {[$bterm getIoType] ne "INPUT" || [llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    set box [$bterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]
    puts "eco pins: [$inst getName] beside [$bterm getName]"
}
set changed [place_changed $snapshot ECO_PINS_]

# only the nets without wires are routed, the rest stays as it is
foreach net $moved_nets {
    if {[$net getWire] ni {"" NULL}} {
        odb::dbWire_destroy [$net getWire]
    }
}
set unwired [unwire $changed]
puts "eco pins: [llength $changed] cells moved, [expr {[llength $moved_nets] + $unwired}] nets to route again"

lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_pins_drc.txt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

save_stage eco_pins
extract_corners eco_pins
report_corners eco_pins
report_ports eco_pins
