source flow/corners.tcl
set func_sdc $::env(PORT_SDC)
open_corners 12_final
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/12_final_$corner.spef
}

# The constraints pick their reference register from the clock arrivals, so they are read again on the
# extracted wires, where the targets below pick theirs.
read_sdc $func_sdc

# worst setup slack at the slow corner of each port group
set lane_inputs {lane_high[*] lane_low[*] lane_valid[*] lane_first[*]}
set groups [list lane -from $lane_inputs uplink_in -from up_ready uplink_out -to {up_data[*] up_valid}]
proc group_slacks {} {
    global groups
    set slacks [dict create]
    foreach {group direction ports} $groups {
        set paths [find_timing_paths $direction [get_ports $ports] -path_delay max -corner slow]
        if {![llength $paths]} {
            error "port budgets: no timed path $direction $ports"
        }
        dict set slacks $group [get_property [lindex $paths 0] slack]
    }
    return $slacks
}
set own [group_slacks]

# the same ports at the target budgets, counted from the mean clock arrival as in the constraints
lassign $::env(PORT_TARGETS) lane_target uplink_target
set arrival [at_mean_arrival clk]
set_input_delay {*}$arrival -max $lane_target [get_ports $lane_inputs]
set_input_delay {*}$arrival -max $uplink_target [get_ports up_ready]
set_output_delay {*}$arrival -max $uplink_target [get_ports {up_data[*] up_valid}]
set targeted [group_slacks]

# A group fails when its paths miss the target, or when the constraints give it more time than the
# target does, because then the layout was closed at a kinder budget.
set failures 0
puts [format "%-10s %8s %14s %14s" ports target_ns slack_own_ns slack_target_ns]
foreach {group target} [list lane $lane_target uplink_in $uplink_target uplink_out $uplink_target] {
    set line [format "%-10s %8.3f %14.3f %14.3f" $group $target [dict get $own $group] [dict get $targeted $group]]
    if {[dict get $targeted $group] < 0.0} {
        append line "  FAIL missed"
        incr failures
    } elseif {[dict get $own $group] > [dict get $targeted $group] + 0.001} {
        append line "  FAIL the constraints' budget is below the target"
        incr failures
    }
    puts $line
}
if {$failures} {
    error "port budgets: $failures groups fail"
}
puts "port budgets: every group meets its target"
