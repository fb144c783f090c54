source flow/corners.tcl
source flow/parasitics.tcl

set stage 12_final
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
open_corners $stage

# parasitics, as the clock check takes them
set block [ord::get_db_block]
stage_parasitics clock_sinks

set report_file $build_dir/reports/clock_sinks_$stage.txt
if {[info exists ::env(SINK_REPORT)]} {
    set report_file $::env(SINK_REPORT)
}
set report [open $report_file w]
proc say {line} {
    puts $::report $line
    puts $line
}

# Walk from a sink to the root: the leaf net, the clock gate if any, and the number of tree cells.
proc branch_of {iterm} {
    set net [$iterm getNet]
    set leaf [$net getName]
    set gate -
    set depth 0
    while {1} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {dlclkp} $master] && $gate eq "-"} {
            set gate [$inst getName]
        }
        incr depth
        set input ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ni {"" NULL}} {
                if {[regexp {dlclkp} $master] && [[$candidate getMTerm] getName] ne "CLK"} continue
                set input $candidate
                break
            }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    return [list $leaf $gate $depth]
}

proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {}
    }
    return [expr {($early + $late) / 2}]
}

# every sink of clk, as the clock check counts them
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {dlclkp} $master]} continue
    set inst [$block findInst [get_full_name $cell]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [branch_of $iterm] leaf gate depth
    set box [$inst getBBox]
    set kind [expr {$master in $sram_masters ? "sram" : "flop"}]
    set slow [arrival $pin slow]
    set fast [arrival $pin fast]
    lappend sinks [list [get_full_name $pin] $kind $slow $fast $leaf $gate $depth \
        [format "%.1f %.1f" [microns [$box xMin]] [microns [$box yMin]]]]
}

# every sink, for comparing layouts
if {[info exists ::env(SINK_LIST)]} {
    set list [open $::env(SINK_LIST) w]
    foreach sink $sinks {
        puts $list [join $sink \t]
    }
    close $list
}

# skew by the sinks counted
say [format "%-34s %7s %9s %9s %9s" sinks count slow_skew fast_skew slow_mean]
foreach {label filter} {
    "every sink (the clock check)" {1}
    "flops only (as sign-off counts)" {[lindex $sink 1] eq "flop"}
    "SRAM clock pins only" {[lindex $sink 1] eq "sram"}
    "flops outside every clock gate" {[lindex $sink 1] eq "flop" && [lindex $sink 5] eq "-"}
    "flops behind a clock gate" {[lindex $sink 1] eq "flop" && [lindex $sink 5] ne "-"}
} {
    set slow {}
    set fast {}
    foreach sink $sinks {
        if $filter {
            lappend slow [lindex $sink 2]
            lappend fast [lindex $sink 3]
        }
    }
    say [format "%-34s %7d %9.3f %9.3f %9.3f" $label [llength $slow] \
        [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
        [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}] \
        [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]]
}

# earliest and latest sinks at the slow corner
set ordered [lsort -real -index 2 $sinks]
set columns "%-62s %-5s %8s %8s %5s %-14s %-38s %s"
say ""
say [format $columns sink kind slow_ns fast_ns depth "x y (um)" "clock gate" "leaf net"]
foreach {label range} {earliest {0 9} latest {end-9 end}} {
    say "$label:"
    foreach sink [lrange $ordered {*}$range] {
        lassign $sink name kind slow fast leaf gate depth place
        say [format $columns $name $kind [format %.3f $slow] [format %.3f $fast] $depth $place $gate $leaf]
    }
}

# leaf nets of each lane's macro branch, where a spare flop would join the tree
say ""
say [format "%-40s %5s %6s %9s %9s %9s %9s" "macro branch gate" leaves sinks min_ns max_ns "to_first" "to_last"]
set first [lindex $ordered 0 2]
set last [lindex $ordered end 2]
set gates {}
foreach sink $sinks {
    set gate [lindex $sink 5]
    if {[string match *u_gate_macro* $gate]} {
        dict lappend gates $gate $sink
    }
}
foreach gate [lsort [dict keys $gates]] {
    set members [dict get $gates $gate]
    set times [lmap sink $members { lindex $sink 2 }]
    set leaves [lsort -unique [lmap sink $members { lindex $sink 4 }]]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    say [format "%-40s %5d %6d %9.3f %9.3f %9.3f %9.3f" $gate [llength $leaves] [llength $members] \
        $low $high [expr {$low - $first}] [expr {$last - $high}]]
}

# the leaf nets of each macro branch, flops only, with their arrival spread
say ""
say [format "%-40s %-30s %5s %9s %9s" "macro branch gate" "leaf net" flops min_ns max_ns]
foreach gate [lsort [dict keys $gates]] {
    set leaves [dict create]
    foreach sink [dict get $gates $gate] {
        if {[lindex $sink 1] ne "flop"} continue
        dict lappend leaves [lindex $sink 4] [lindex $sink 2]
    }
    dict for {leaf times} $leaves {
        say [format "%-40s %-30s %5d %9.3f %9.3f" $gate $leaf [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
}

# the leaf nets of the SRAM clock pins: driver, its place, loads and routed wire
say ""
say [format "%-52s %-32s %-26s %-14s %5s %8s" "SRAM clock pin" "leaf net" driver "x y (um)" loads wire_um]
foreach sink $ordered {
    if {[lindex $sink 1] ne "sram"} continue
    set net [$block findNet [lindex $sink 4]]
    set driver -
    set place -
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set driver [[$inst getMaster] getName]
            regsub {^sky130_fd_sc_hd__} $driver {} driver
            set box [$inst getBBox]
            set place [format "%.1f %.1f" [microns [$box xMin]] [microns [$box yMin]]]
        } else {
            incr loads
        }
    }
    set wire [$net getWire]
    set length [expr {$wire in {"" NULL} ? 0 : [microns [$wire getLength]]}]
    say [format "%-52s %-32s %-26s %-14s %5d %8.1f" [lindex $sink 0] [lindex $sink 4] $driver $place $loads $length]
}
close $report
