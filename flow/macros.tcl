source flow/stage.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# The offset in [0, pitch) that puts most of a master's signal pins on the layer's tracks.
proc track_offset {master layer_name axis} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$axis eq "x"} {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set pitch [lindex [$grid getGridPatternX 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set pitch [lindex [$grid getGridPatternY 0] 2]
    }
    set votes [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer_name} continue
                set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                dict incr votes [expr {(($origin - $centre) % $pitch + $pitch) % $pitch}]
            }
        }
    }
    set best 0
    set most -1
    dict for {offset count} $votes {
        if {$count > $most} {
            set best $offset
            set most $count
        }
    }
    return [list [microns $best] [microns $pitch]]
}

# Moves a coordinate down onto offset + k * pitch.
proc snap {value offset pitch} {
    return [expr {$offset + floor(($value - $offset) / $pitch + 1e-9) * $pitch}]
}

# lanes by master
set by_lane [dict create]
foreach inst [sram_instances] {
    if {![regexp {lane_?\\?\[?([0-9]+)} [$inst getName] -> lane]} {
        error "macros: no lane number in [$inst getName]"
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $by_lane $lane $master]} {
        error "macros: lane $lane has two instances of $master"
    }
    dict set by_lane $lane $master $inst
}
set pedestal_master [lindex $sram_masters 0]
set delay_master [lindex $sram_masters 1]
set pedestal_width [microns [[find_master $pedestal_master] getWidth]]
set pedestal_height [microns [[find_master $pedestal_master] getHeight]]
set delay_width [microns [[find_master $delay_master] getWidth]]

# column of each macro, west to east within a row
set pair_width [expr {$pedestal_width + $lane_gap + $delay_width}]
set columns [dict create]
foreach side {0 1} {
    set lane_left [expr {$core_left + $west_strip_width + $side * ($pair_width + $pair_gap)}]
    dict set columns $side $pedestal_master $lane_left
    dict set columns $side $delay_master [expr {$lane_left + $pedestal_width + $lane_gap}]
}

# rows R1 to R3, bottom edges aligned so that port 0 data faces the channel below
set row_bottom $core_bottom
set row_bottoms {}
foreach channel $channel_heights {
    set row_bottom [expr {$row_bottom + $channel}]
    lappend row_bottoms $row_bottom
    set row_bottom [expr {$row_bottom + $pedestal_height}]
}
set rows_top $row_bottom
set rows_right [expr {$core_left + $west_strip_width + 2 * $pair_width + $pair_gap}]
if {$core_top - $rows_top < $min_north_channel} {
    error [format "macros: %.1f um left above the rows, %.1f needed" [expr {$core_top - $rows_top}] $min_north_channel]
}
if {$core_right - $rows_right < $min_east_strip} {
    error [format "macros: east strip of %.1f um, %.1f needed" [expr {$core_right - $rows_right}] $min_east_strip]
}

dict for {lane masters} $by_lane {
    set row [expr {$lane / 2}]
    set side [expr {$lane % 2}]
    if {$row >= [llength $row_bottoms]} {
        error "macros: lane $lane has no macro row"
    }
    dict for {master inst} $masters {
        lassign [track_offset [$inst getMaster] met4 x] x_offset x_pitch
        lassign [track_offset [$inst getMaster] met3 y] y_offset y_pitch
        set x [snap [dict get $columns $side $master] $x_offset $x_pitch]
        set y [snap [lindex $row_bottoms $row] $y_offset $y_pitch]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        puts [format "macros: lane %d %s at %.3f %.3f" $lane $master $x $y]
    }
}

save_stage 2_macros
