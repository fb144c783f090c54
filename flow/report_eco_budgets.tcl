source flow/corners.tcl
open_corners 12_final

foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/12_final_$corner.spef
}

# port groups of the base at their own budgets
proc port_slacks {label} {
    set lane_inputs [get_ports {lane_high[*] lane_low[*] lane_valid[*] lane_first[*]}]
    set uplink_inputs [get_ports up_ready]
    set uplink_outputs [get_ports {up_data[*] up_valid}]
    set rows {}
    foreach {group from to} [list lane $lane_inputs {} uplink_in $uplink_inputs {} uplink_out {} $uplink_outputs] {
        foreach corner {slow fast} kind {max min} {
            if {$from ne {}} {
                set paths [find_timing_paths -from $from -path_delay $kind -corner $corner]
            } else {
                set paths [find_timing_paths -to $to -path_delay $kind -corner $corner]
            }
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            lappend rows [format "%-10s %-10s %-6s %-6s %s" $label $group $corner [expr {$kind eq "max" ? "setup" : "hold"}] $slack]
        }
    }
    return $rows
}

proc set_budgets {lane uplink} {
    set period 8.928
    set arrival [at_mean_arrival clk]
    set_input_delay {*}$arrival -max [expr {$lane * $period}] [get_ports {lane_high[*] lane_low[*] lane_valid[*] lane_first[*]}]
    set_input_delay {*}$arrival -max [expr {$uplink * $period}] [get_ports up_ready]
    set_output_delay {*}$arrival -max [expr {$uplink * $period}] [get_ports {up_data[*] up_valid}]
}

# this revision's budgets (lane inputs 45% of the period, uplink 55%), then those of the revision after
# the uplink move (50% and 65%), on the same layout
set report [open $build_dir/reports/eco_budgets.txt w]
puts $report [format "%-10s %-10s %-6s %-6s %s" budget ports corner check slack_ns]
foreach label {base eco} lane {0.45 0.50} uplink {0.55 0.65} {
    set_budgets $lane $uplink
    foreach row [port_slacks $label] {
        puts $report $row
    }
}
close $report
