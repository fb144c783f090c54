source flow/stage.tcl
open_stage 2_macros

set block [ord::get_db_block]

# A revision that takes another's slot takes its pins as they were placed there.
if {$pin_places ne ""} {
    set tech [ord::get_db_tech]
    set channel [open $pin_places]
    set placed 0
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line name layer x0 y0 x1 y1 status
        set bterm [$block findBTerm $name]
        if {$bterm in {"" NULL}} {
            error "pins: no port $name for $pin_places"
        }
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        # the database calls the DEF's FIXED status FIRM
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
        incr placed
    }
    close $channel
    set signal_ports [llength [lmap bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bterm
    }]]
    if {$placed != $signal_ports} {
        error "pins: $pin_places places $placed of $signal_ports signal ports"
    }
    puts "pins: $placed ports placed from $pin_places"
} else {

    set die [$block getDieArea]
    set die_width [microns [$die xMax]]
    set die_height [microns [$die yMax]]

    # macro rows and the east strip, from the placed macros
    set row_spans {}
    set rows_right 0.0
    foreach inst [sram_instances] {
        set box [$inst getBBox]
        set bottom [microns [$box yMin]]
        set top [microns [$box yMax]]
        set rows_right [expr {max($rows_right, [microns [$box xMax]])}]
        set known 0
        foreach span $row_spans {
            if {abs([lindex $span 0] - $bottom) < 1.0} {
                set known 1
            }
        }
        if {!$known} {
            lappend row_spans [list $bottom $top]
        }
    }
    set row_spans [lsort -real -index 0 $row_spans]

    # lane inputs on the west edge, lanes 2r and 2r+1 beside the channel below row r
    set lanes [llength [get_ports lane_valid*]]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set row [expr {$lane / 2}]
        set channel_bottom [expr {$row == 0 ? $die_margin : [lindex $row_spans $row-1 1] + $macro_halo}]
        set channel_top [expr {[lindex $row_spans $row 0] - $macro_halo}]
        set middle [expr {($channel_bottom + $channel_top) / 2}]
        set low [expr {$lane % 2 ? $middle : $channel_bottom}]
        set high [expr {$lane % 2 ? $channel_top : $middle}]
        set names [list lane_valid\[$lane\] lane_first\[$lane\]]
        for {set bit [expr {14 * $lane}]} {$bit < 14 * $lane + 14} {incr bit} {
            lappend names lane_high\[$bit\] lane_low\[$bit\]
        }
        set_io_pin_constraint -pin_names $names -region [format "left:%.2f-%.2f" $low $high]
        set_io_pin_constraint -pin_names $names -group
    }

    # uplink on the southern end of the east edge
    set_io_pin_constraint -pin_names [get_ports up_*] -region [format "right:%.2f-%.2f" $die_margin $uplink_span]

    # command over the east strip, scan on the western part of the north edge
    set_io_pin_constraint -pin_names [get_ports cmd_*] -region [format "top:%.2f-%.2f" $rows_right [expr {$die_width - $die_margin}]]
    set_io_pin_constraint -pin_names [get_ports scan_*] -region [format "top:%.2f-%.2f" $die_margin [expr {$north_split * $die_width}]]

    # clock and reset at the north centre
    set centre [expr {$die_width / 2}]
    place_pin -pin_name clk -layer $pin_layer_vertical -location [list $centre $die_height] -force_to_die_boundary
    place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$centre + $clock_pin_spacing}] $die_height] -force_to_die_boundary

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

save_stage 3_pins
