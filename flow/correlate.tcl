proc path_point {line} {
    regexp {^\s*((?:-?[0-9]+\.[0-9]+\s+)*)(?:([v^])\s+)?(.*?)\s*$} $line -> numbers edge description
    return [list $numbers $edge $description]
}

# Slack of a full_clock_expanded report with input pins, split into the launching clock's arrival
# at the start (a reference pin's for an input port), the capturing clock's at the end (less the
# period), cell and wire delays of the data, the common path credit, the setup time and the port delays.
proc path_split {text} {
    regexp {Startpoint: (\S+)} $text -> start
    set split [dict create launch 0.0 capture 0.0 cells 0.0 wires 0.0 credit 0.0 setup 0.0 port 0.0]
    set side launch
    set data 0
    set period 0.0
    set body [string range $text [string first "------" $text] end]
    foreach line [lrange [split $body \n] 1 end] {
        if {[string match -* $line]} break
        if {[string trim $line] eq ""} continue
        lassign [path_point $line] numbers edge description
        set delay [lindex $numbers end-1]
        set time [lindex $numbers end]
        if {$description eq "data arrival time"} {
            set side capture
            continue
        }
        if {$side eq "launch"} {
            if {$description eq "input external delay"} {
                dict set split launch [expr {$time - $delay}]
                dict set split port $delay
                set data 1
            } elseif {!$data && [string first $start/ $description] == 0} {
                dict set split launch $time
                set data 1
            } elseif {$data && $edge ne ""} {
                if {[llength $numbers] == 4 || [string match *(in)* $description]} {
                    dict set split cells [expr {[dict get $split cells] + $delay}]
                } else {
                    dict set split wires [expr {[dict get $split wires] + $delay}]
                }
            }
            continue
        }
        switch -glob -- $description {
            "clock * edge)" { set period $time }
            "clock network delay*" { dict set split capture [expr {$time - $period}] }
            "clock reconvergence pessimism" { dict set split credit $delay }
            "library * time" { dict set split setup $delay }
            "output external delay" { dict set split port $delay }
            "data required time" break
            default {
                if {$edge ne ""} {
                    dict set split capture [expr {$time - $period}]
                }
            }
        }
    }
    regexp {(-?[0-9]+\.[0-9]+)\s+slack} $text -> slack
    dict set split slack $slack
    return $split
}

proc endpoint_pins {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
        set pins [get_ports $name]
    }
    return $pins
}

# Each line of the list names a path by a label, its start pin or port and its end pin or port. The
# worst path to the end is reported, and the split of the one through the start.
proc report_endpoints {list_file report_file args} {
    set channel [open $list_file]
    set paths [split [string trim [read $channel]] \n]
    close $channel
    set report [open $report_file w]
    puts $report [format "%-12s %8s %8s %8s %8s %8s %8s %8s %8s %8s" \
        path worst slack launch capture cells wires credit setup port]
    set texts {}
    foreach path $paths {
        lassign $path label start end
        set command [list report_checks -path_delay max {*}$args -to [endpoint_pins $end] \
            -format full_clock_expanded -fields {input_pin slew cap} -digits 4]
        with_output_to_variable worst $command
        regexp {(-?[0-9]+\.[0-9]+)\s+slack} $worst -> worst_slack
        lappend command -through [endpoint_pins $start]
        with_output_to_variable text $command
        set split [path_split $text]
        puts $report [format "%-12s %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f" $label $worst_slack \
            {*}[lmap key {slack launch capture cells wires credit setup port} { dict get $split $key }]]
        lappend texts "$label\n$text"
    }
    puts $report ""
    puts $report [join $texts \n]
    close $report
}

# A copy of sign-off's own timing script sources the procs alone, to report the same paths.
if {[info exists ::env(CORRELATE_PROCS)]} {
    return
}

source flow/corners.tcl
set stage 12_final
if {[info exists ::env(CORRELATE_SETTINGS)]} {
    dict for {name value} $::env(CORRELATE_SETTINGS) {
        set $name $value
    }
}
if {[info exists ::env(CORRELATE_SDC)]} {
    set func_sdc $::env(CORRELATE_SDC)
}

# A saved final layout, timed as the flow does or with single ingredients taken as sign-off takes them
# (CORRELATE_CORNERS, CORRELATE_SRAM, CORRELATE_ORDER, CORRELATE_SDC, CORRELATE_SLOW_SPEF and
# CORRELATE_FAST_SPEF), or extracted anew by the flow's own step (CORRELATE_EXTRACT).
set corners {slow fast}
if {[info exists ::env(CORRELATE_CORNERS)]} {
    set corners $::env(CORRELATE_CORNERS)
}
if {[info exists ::env(CORRELATE_SRAM)] && $::env(CORRELATE_SRAM) eq "kit"} {
    set sram_libs [lmap master $sram_masters { string cat $sram_source_dir/lib/${master}_TT_1p8V_25C.lib }]
}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [dict get [list slow $slow_lib fast $fast_lib] $corner]
    foreach lib $sram_libs {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/$stage.odb
set clock_tree_built 1

# wires and constraints, in the flow's order or in sign-off's
foreach corner $corners {
    set spef($corner) $build_dir/${stage}_$corner.spef
    if {[info exists ::env(CORRELATE_[string toupper $corner]_SPEF)]} {
        set spef($corner) $::env(CORRELATE_[string toupper $corner]_SPEF)
    }
}
set order flow
if {[info exists ::env(CORRELATE_ORDER)]} {
    set order $::env(CORRELATE_ORDER)
}
if {$order eq "flow"} {
    read_sdc $func_sdc
    source $rc_file
    set_dont_use $dont_use_cells
}
if {[info exists ::env(CORRELATE_EXTRACT)]} {
    extract_corners $stage
} else {
    foreach pass {wires budgets} {
        foreach corner $corners {
            read_spef -corner $corner $spef($corner)
        }
        if {$pass eq "wires"} {
            read_sdc $func_sdc
        }
    }
}

# worst slacks and the paths
file mkdir $build_dir/reports
set summary [open $build_dir/reports/correlate.txt w]
foreach corner $corners {
    puts $summary [format "%-6s setup %7.3f hold %7.3f" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts $summary "reference pin of clk: [get_full_name [lindex [at_mean_arrival clk] end]]"
close $summary
if {[info exists ::env(CORRELATE_ENDPOINTS)]} {
    report_endpoints $::env(CORRELATE_ENDPOINTS) $::env(CORRELATE_REPORT) -corner slow
}
