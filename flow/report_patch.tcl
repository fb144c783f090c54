source flow/corners.tcl

set mode $::env(PATCH_MODE)
if {$mode eq "shift"} {
    set func_sdc $shift_sdc
}
open_corners 12_final
read_extracted 12_final

# the patch's spares, and the registers that its logic ends at
set block [ord::get_db_block]
set spares {}
set channel [open $build_dir/reports/overflow_spares.txt]
gets $channel
while {[gets $channel line] >= 0} {
    lappend spares [lindex [split $line " "] 2]
}
close $channel
set endpoints {}
set pins {}
foreach name $spares {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match *_tie_lo [$net getName]]} continue
        lappend pins [get_pins -of_objects [get_nets [$net getName]]]
        foreach other [$net getITerms] {
            set master [[[$other getInst] getMaster] getName]
            # a flop's D, and the scan multiplexer's pins of a spare flop that takes an AND there
            set pin [[$other getMTerm] getName]
            if {[$other isInputSignal] && [regexp {__s?df} $master] && ($pin eq "D"
                    || ($pin in {SCD SCE} && [string match spare_* [[$other getInst] getName]]))} {
                lappend endpoints "[[$other getInst] getName]/$pin"
            }
        }
    }
}
set endpoints [lsort -unique $endpoints]

set report [open $build_dir/reports/patch_timing_$mode.txt w]
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set worst Inf
        set worst_end ""
        foreach path [find_timing_paths -to [get_pins $endpoints] -path_delay $delay -corner $corner \
                -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$slack < $worst} {
                set worst $slack
                set worst_end [get_full_name [get_property $path endpoint]]
            }
        }
        set line [format "patch %s %s %s %.3f ns at %s (%d endpoints)" $mode $corner $check $worst $worst_end [llength $endpoints]]
        puts $line
        puts $report $line
    }
}

set worst_slew 0
set worst_pin ""
set over 0
foreach pin [lsort -unique [concat {*}$pins]] {
    set slew [get_property $pin slew_max]
    if {$slew > 0.5} {
        incr over
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
# a figure only: the transition limit is the sign-off command's to judge, and this extraction reads the
# patch's nets about 0.05 ns above it
set line [format "patch %s transition %.3f ns at %s, %d pins over 0.5 ns" $mode $worst_slew $worst_pin $over]
puts $line
puts $report $line
close $report
