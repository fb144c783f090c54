source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(GOOD_DEF)

# Moves the spare group nearest to a lane gap, and outside every gap, into the middle of that gap, for the
# floorplan check to refuse.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# lane gaps
set lane_gaps {}
foreach left $macros {
    foreach right $macros {
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        set width [expr {[$right_box xMin] - [$left_box xMax]}]
        if {[$left_box yMin] != [$right_box yMin] || $width <= 0 || $width > $spare_keepout_gap * $units} continue
        set gap "the gap east of [$left getName]"
        if {[regexp {lane\\?\[([0-9]+)\\?\]} [$left getName] -> lane]} {
            set gap "the lane $lane gap"
        }
        lappend lane_gaps [list $gap [$left_box xMax] [expr {min([$left_box yMin], [$right_box yMin])}] \
            [$right_box xMin] [expr {max([$left_box yMax], [$right_box yMax])}]]
    }
}
if {![llength $lane_gaps]} {
    error "no lane gap"
}

# group centres
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(g\\d+)_" [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
set victim ""
set victim_distance Inf
dict for {group insts} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set inside 0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        foreach lane_gap $lane_gaps {
            lassign $lane_gap gap x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                set inside 1
            }
        }
    }
    if {$inside} continue
    set centre_x [expr {$sum_x / [llength $insts]}]
    set centre_y [expr {$sum_y / [llength $insts]}]
    foreach lane_gap $lane_gaps {
        lassign $lane_gap gap x0 y0 x1 y1
        set distance [expr {abs($centre_x - ($x0 + $x1) / 2.0) + abs($centre_y - ($y0 + $y1) / 2.0)}]
        if {$distance < $victim_distance} {
            set victim [list $group $gap [expr {($x0 + $x1) / 2.0 - $centre_x}] [expr {($y0 + $y1) / 2.0 - $centre_y}]]
            set victim_distance $distance
        }
    }
}
if {$victim eq ""} {
    error "every spare group stands in a lane gap"
}

# move
lassign $victim group gap shift_x shift_y
foreach inst [dict get $groups $group] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round($shift_x)}] [expr {$y + round($shift_y)}]
}
puts [format "moved spare group %s by %.1f um into %s" $group [expr {$victim_distance / $units}] $gap]
write_def $::env(BAD_DEF)
