source flow/corners.tcl
source flow/parasitics.tcl

set stage 12_final
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
open_corners $stage

# CLOCK_LIMITS can only tighten a limit, so that a test can make the check fail.
set limits [dict create insertion $max_insertion_delay skew $max_clock_skew offset $max_port_register_offset gates $max_clock_gates]
if {[info exists ::env(CLOCK_LIMITS)]} {
    dict for {name value} $::env(CLOCK_LIMITS) {
        dict set limits $name [expr {min([dict get $limits $name], $value)}]
    }
}

# parasitics
set block [ord::get_db_block]
stage_parasitics check_clocks

# clock gates from each root down to every register, through buffers and inverters; antenna diodes are only loads
set gates_at [dict create]
set unknown_cells {}
foreach root {clk cmd_clk} {
    set pending [list [list [[$block findBTerm $root] getNet] 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net gates
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
            set master [[$inst getMaster] getName]
            set outputs [lmap output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] in {"" NULL}} continue
                $output getNet
            }]
            if {[regexp {dlclkp} $master]} {
                foreach output $outputs {
                    lappend pending [list $output [expr {$gates + 1}]]
                }
            } elseif {[regexp {__(clk)?(buf|inv|bufinv|bufbuf|dlybuf4s[0-9]+|dlygate4sd[0-9])[a-z]*_[0-9]+$} $master]} {
                foreach output $outputs {
                    lappend pending [list $output $gates]
                }
            } elseif {[$inst isBlock] || [$inst findITerm SCD] ni {"" NULL} || [regexp {__df} $master]} {
                dict set gates_at $root [$inst getName] $gates
            } else {
                lappend unknown_cells "[$inst getName] ($master)"
            }
        }
    }
}

# registers on port paths
proc flops_of {pins} {
    global sram_masters
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master in $sram_masters || [regexp {dlclkp} $master]} continue
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            dict set found [get_full_name $clock_pin] $clock_pin
        }
    }
    return [dict values $found]
}
proc inputs_to_flops {ports} {
    flops_of [get_fanout -from [get_ports $ports] -endpoints_only -flat -trace_arcs all]
}
proc flops_to_outputs {ports} {
    flops_of [get_fanin -to [get_ports $ports] -startpoints_only -flat -trace_arcs all]
}
set port_groups [dict create \
    lane [list clk [inputs_to_flops {lane_high[*] lane_low[*] lane_valid[*] lane_first[*]}]] \
    uplink [list clk [concat [inputs_to_flops up_ready] [flops_to_outputs {up_data[*] up_valid}]]] \
    command [list cmd_clk [concat [inputs_to_flops {cmd_data[*] cmd_valid}] [flops_to_outputs cmd_ready]]]]

# Early and late arrival of the clock's rising edge at a pin, as the timer reports it.
proc arrival {pin corner clock} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    return [list $early $late]
}

set failures 0
set table {}
proc say {line} {
    lappend ::table $line
    puts $line
}
proc judge {value limit} {
    if {$value > $limit + 1e-9} {
        incr ::failures
        return [format "%.3f!" $value]
    }
    return [format "%.3f" $value]
}

say [format "limits: insertion %.2f ns, skew %.2f ns, port registers %.2f ns from the mean, %d clock gate(s)" \
    [dict get $limits insertion] [dict get $limits skew] [dict get $limits offset] [dict get $limits gates]]
set columns "%-6s %-6s %-8s %6s %8s %9s %7s %7s %7s %8s %6s"
say [format $columns mode corner clock sinks untimed insertion skew lane uplink command gates]
foreach mode {func shift} sdc [list $func_sdc $shift_sdc] {
    if {$mode ne "func"} {
        read_sdc $sdc
    }
    foreach corner {slow fast} {
        foreach clock {clk cmd_clk} {
            set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
            set arrivals [dict create]
            set latest 0.0
            set untimed 0
            set flop_sum 0.0
            set flop_count 0
            foreach pin $sinks {
                set master [get_property [get_cells -of_objects $pin] ref_name]
                if {[regexp {dlclkp} $master]} continue
                set times [arrival $pin $corner $clock]
                if {![llength $times]} {
                    incr untimed
                    continue
                }
                lassign $times early late
                set latest [expr {max($latest, $late)}]

                # Skew and offsets take the arrival midway between early and late, as the port
                # budgets do, so that the derates do not count as skew.
                set time [expr {($early + $late) / 2}]
                dict set arrivals [get_full_name $pin] $time
                if {$master ni $sram_masters} {
                    set flop_sum [expr {$flop_sum + $time}]
                    incr flop_count
                }
            }
            if {$untimed} {
                incr failures
            }
            set values [dict values $arrivals]
            set skew [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] : 0.0}]
            set mean [expr {$flop_count ? $flop_sum / $flop_count : 0.0}]

            set offsets {}
            foreach group {lane uplink command} {
                lassign [dict get $port_groups $group] group_clock pins
                if {$group_clock ne $clock} {
                    lappend offsets -
                    continue
                }
                set offset 0.0
                foreach pin $pins {
                    set name [get_full_name $pin]
                    if {![dict exists $arrivals $name]} {
                        incr failures
                        set offset Inf
                        break
                    }
                    set offset [expr {max($offset, abs([dict get $arrivals $name] - $mean))}]
                }
                lappend offsets [judge $offset [dict get $limits offset]]
            }

            set most_gates [tcl::mathfunc::max 0 {*}[dict values [dict get $gates_at $clock]]]
            say [format $columns $mode $corner $clock [llength $values] [expr {$untimed ? "$untimed!" : 0}] \
                [judge $latest [dict get $limits insertion]] [judge $skew [dict get $limits skew]] \
                {*}$offsets [expr {$most_gates > [dict get $limits gates] ? "$most_gates!" : $most_gates}]]
            if {$most_gates > [dict get $limits gates]} {
                incr failures
            }
        }
    }
}
dict for {group entry} $port_groups {
    say "$group registers: [llength [lindex $entry 1]]"
}

if {[llength $unknown_cells]} {
    incr failures
    say "cells in the clock network other than buffers, inverters, clock gates and registers: [lrange $unknown_cells 0 9]"
}
if {$failures} {
    say "check_clocks: $failures targets missed (marked !)"
} else {
    say "check_clocks: every target met"
}
if {[info exists ::env(CLOCK_REPORT)]} {
    set channel [open $::env(CLOCK_REPORT) w]
    puts $channel [join $table \n]
    close $channel
}
exit [expr {$failures > 0}]
