# Repair of the overflow flag's nets on the routed layout, for a further metal-only pass. The first pass
# holds each connection to a load model; here every net of the patch is measured from its extracted
# wires at the slow corner, and the farthest spare load of a net whose transition passes the margin moves
# behind a chain of up to three repeaters, each the free one nearest its share of the way, with every
# piece of the way within its driver's load at the net's own wire load per um. A design's own cell drives
# its first repeater from close by only. The design's own loads stay where they are.
set block [ord::get_db_block]
set repair_limit 0.47
# the new pieces are planned to a lower transition, since their wires are estimated
set repair_plan_limit 0.45
source flow/parasitics.tcl
stage_parasitics $metal_from

source flow/patch_geometry.tcl

# nets of the patch: those with a pin on a spare in use, other than the tie and clock nets
set patch_nets [dict create]
foreach inst [$block getInsts] {
    if {![is_spare $inst] || [spare_is_free $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *_tie_lo [$net getName]]
            || [[$iterm getMTerm] getName] eq "CLK"} continue
        dict set patch_nets [$net getName] $net
    }
}

set repairs {}
set unrepaired 0
set repair_own_reach 60
# what each master drives to the margin, with 0.2 fF a um of new wire and 3 fF for the pin
set wire_ff_per_um 0.2
set masters [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE" ? [[$inst getMaster] getName] : [continue]}
}]]
set drive_limits [dict create]
foreach line [split [string trim [exec python3 flow/drive_limits.py $slow_lib {*}$masters \
        --slew 0.4 --limit $repair_plan_limit]] \n] {
    dict set drive_limits {*}$line
}
# One to three free repeaters, each the nearest to its share of the way from the driver to the loads,
# with every piece of the way within its driver's reach at the wire's load per um. A design's own cell
# drives its first repeater from close by only. Returns repeater, input and output pin of each, or nothing.
proc repeater_chain {from to per_um driver own} {
    foreach {count kinds} {1 {buf mux2} 2 {buf mux2} 2 {inv nand2} 3 {buf mux2} 4 {inv nand2}} {
        set chain {}
        set taken {}
        set feasible 1
        set last_point $from
        set last_inst $driver
        for {set index 1} {$index <= $count} {incr index} {
            set point [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $index / ($count + 1.0)}] \
                [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $index / ($count + 1.0)}]]
            set best ""
            foreach {kind input output penalty} {buf A X 0 mux2 A0 X 100 inv A Y 0 nand2 {A B} Y 0} {
                if {$kind ni $kinds} continue
                foreach inst $::repeaters($kind) {
                    if {![spare_is_free $inst] || $inst in $taken} continue
                    set cost [expr {[distance [centre $inst] $point] + $penalty}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $inst $input $output]
                    }
                }
            }
            if {$best eq ""} {
                return {}
            }
            lassign $best cost inst input output
            set first [distance $last_point [centre $inst]]
            if {($index == 1 && $own && $first > $::repair_own_reach)
                || ($index > 1 || !$own) && $first * $per_um + 3.0 > [dict get $::drive_limits [[$last_inst getMaster] getName]]} {
                set feasible 0
                break
            }
            lappend chain [list $inst $input $output]
            lappend taken $inst
            set last_point [centre $inst]
            set last_inst $inst
        }
        if {$feasible && [distance $last_point $to] * $per_um + 3.0 <= [dict get $::drive_limits [[$last_inst getMaster] getName]]} {
            return $chain
        }
    }
    return {}
}

proc compare_way {from a b} {
    set first [distance $from [centre [$a getInst]]]
    set second [distance $from [centre [$b getInst]]]
    return [expr {$first < $second ? -1 : $first > $second}]
}

foreach kind {buf mux2 inv nand2} {
    set repeaters($kind) {}
    foreach inst [$block getInsts] {
        if {[string match "${spare_prefix}g*_${kind}_*" [$inst getName]]} {
            lappend repeaters($kind) $inst
        }
    }
}
dict for {name net} $patch_nets {
    set driver ""
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal] && [is_spare [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    if {$worst <= $repair_limit || $driver eq "" || ![llength $loads]} continue
    set from [centre [$driver getInst]]
    # the wire's load per um as routed, from the net's extracted load less its pins, over the way to
    # its loads (a detour counts)
    set pins [llength [$net getITerms]]
    set way 1.0
    foreach iterm [$net getITerms] {
        set way [expr {$way + [distance $from [centre [$iterm getInst]]]}]
    }
    set per_um [expr {max($wire_ff_per_um, (1000 * [get_property [get_nets $name] capacitance] - 2.5 * $pins) / $way)}]
    # the farthest spare load moves to the end of the chain; the others stay for the next pass
    set loads [lrange [lsort -real -decreasing -command [list compare_way $from] $loads] 0 0]
    set to [centre [[lindex $loads 0] getInst]]
    set own [expr {![is_spare [$driver getInst]]}]
    set chain [repeater_chain $from $to $per_um [$driver getInst] $own]
    if {![llength $chain]} {
        puts [format "overflow repair: %s at %.3f ns, no repeater within reach" $name $worst]
        incr unrepaired
        continue
    }
    # the spare loads move to the end of the chain
    set signal $net
    foreach entry $chain {
        lassign $entry repeater input output
        set count 1
        while {[$block findNet [string map {[ \\[ ] \\]} ${name}_r$count]] ne "NULL"} {
            incr count
        }
        set repeated [odb::dbNet_create $block ${name}_r$count]
        foreach pin $input {
            spare_connect $repeater $pin $signal
        }
        spare_connect $repeater $output $repeated
        set signal $repeated
    }
    foreach iterm $loads {
        spare_connect [$iterm getInst] [[$iterm getMTerm] getName] $signal
    }
    set names [lmap entry $chain {[lindex $entry 0] getName}]
    lappend repairs [list $name [format %.3f $worst] [join $names ,] [llength $loads]]
    puts [format "overflow repair: %s at %.3f ns, %s before its %d spare loads" $name $worst [join $names ,] [llength $loads]]
}

set channel [open $build_dir/reports/overflow_repairs_$metal_to.txt w]
puts $channel "net transition_ns repeater loads"
foreach entry $repairs {
    puts $channel [join $entry " "]
}
close $channel
puts "overflow repair: [llength $repairs] nets repeated, $unrepaired left past [format %.2f $repair_limit] ns"
