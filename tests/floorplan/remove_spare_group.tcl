source flow/settings.tcl
source flow/scan.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(GOOD_DEF)

# Removes the spare group that alone covers the register farthest from every other group, for the
# floorplan check to refuse.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(g\\d+)_" [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
set centres [dict create]
dict for {group insts} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
    }
    dict set centres $group [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set victim ""
set victim_reach 0.0
foreach inst [scan_flops] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set first Inf
    set second Inf
    set nearest ""
    dict for {group centre} $centres {
        lassign $centre centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $first} {
            set second $first
            set first $distance
            set nearest $group
        } elseif {$distance < $second} {
            set second $distance
        }
    }
    if {$second > $spare_reach && $second > $victim_reach} {
        set victim $nearest
        set victim_reach $second
    }
}
if {$victim eq ""} {
    error "no spare group alone covers a register"
}
foreach inst [dict get $groups $victim] {
    odb::dbInst_destroy $inst
}
puts [format "removed spare group %s, whose farthest register is %.1f um from the next group" $victim $victim_reach]
write_def $::env(BAD_DEF)
