# The lane overflow flag (STATUS bit 3) in spare cells, for the metal-only change stage. Every net is
# found by a query: registers by name, terms of the decode by their function, the reset and the clock
# leaf by tracing, and each spare is the nearest free one that gives the function. The address decode is
# made once, from the access bus that the command decoder buffers across the core, and sent to the lanes.
set block [ord::get_db_block]
set patch_input_slew 0.4
set patch_slew_limit 0.48
set patch_buffer_cost 300
set patch_extra_pieces 2
# a driver that takes this load (fF) at the limit repeats a signal over a long way
set strong_ff 50.0
# A repeater takes at most this share of its limit from the next one, so that later branches of the
# same signal can join it.
set hop_fill 0.8
set new_nets [dict create]
set signal_of [dict create]
set overloads 0
set clone_depth 0

# a new net of the name, which must not exist yet
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "overflow flag: a net $name exists already"
    }
    return $net
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc lane_net {lane name} {
    set net [[ord::get_db_block] findNet [escaped "gen_lane\[$lane\].u_lane.$name"]]
    if {$net eq "NULL"} {
        error "overflow flag: lane $lane has no net $name"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "overflow flag: net [$net getName] has no driving cell"
}


source flow/patch_geometry.tcl

# Each function and the spares that give it: kind, the pin that takes each input (by its index), the
# output pin and a penalty in um. Inputs that a stand-in leaves out stay on the tie (low), so an
# a21oi without B1 is a NAND, an o21ai without A2 a NAND, an XNOR an inverter and an XOR a buffer.
set spare_functions {
    nand2 {{nand2 {A 0 B 1} Y 0} {o21ai {A1 0 B1 1} Y 10} {a21oi {A1 0 A2 1} Y 150}}
    nor2 {{nor2 {A 0 B 1} Y 0} {a21oi {A1 0 A2 0 B1 1} Y 150}}
    inv {{inv {A 0} Y 0} {nand2 {A 0 B 0} Y 10} {xnor2 {A 0} Y 150}}
    mux2 {{mux2 {A0 0 A1 1 S 2} X 0}}
    and2 {{mux2 {A1 0 S 1} X 0}}
    andn {{mux2 {A0 0 S 1} X 0}}
    a21oi {{a21oi {A1 0 A2 1 B1 2} Y 0}}
    o21ai {{o21ai {A1 0 A2 1 B1 2} Y 0}}
}

# Groups held for one part of the patch (a lane's flag, the answer): the other parts leave their gates
# and flops alone and take only their buffers and multiplexers as repeaters.
set reserved [dict create]

proc usable {inst owner} {
    if {![spare_is_free $inst]} {
        return 0
    }
    if {[regexp {_g(\d+)_(buf|mux2)?} [$inst getName] -> group repeater] && [dict exists $::reserved $group]} {
        return [expr {[dict get $::reserved $group] eq $owner || $repeater ne ""}]
    }
    return 1
}

set spares_by_kind [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}g\\d+_(\[a-z0-9\]+)_\\d+\$" [$inst getName] -> kind]} {
        dict lappend spares_by_kind $kind $inst
    }
}

# Loads, in fF: what each net carries now (its pins and its extracted wire at the slow corner), what the
# change adds, and what its driver takes before its output transition passes the limit, less a margin.
set wire_ff_per_um 0.168
# A tap on the design's own net cannot be repeated after routing, so its wire counts more.
set tap_ff_per_um 0.168
set pin_ff 3.0
source flow/parasitics.tcl
stage_parasitics metal_start
set masters [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE" ? [[$inst getMaster] getName] : [continue]}
}]]
set drive_limits [dict create]
foreach line [split [string trim [exec python3 flow/drive_limits.py $slow_lib {*}$masters \
        --slew $patch_input_slew --limit $patch_slew_limit]] \n] {
    dict set drive_limits {*}$line
}
set added_load [dict create]

proc net_load {net} {
    set name [$net getName]
    set load [expr {[dict exists $::added_load $name] ? [dict get $::added_load $name] : 0.0}]
    if {![dict exists $::new_nets $name]} {
        set load [expr {$load + 1000 * [get_property [get_nets $name] capacitance]}]
    }
    return $load
}

# the wire from a net's nearest pin to the point
proc wire_to {net point} {
    set shortest Inf
    foreach iterm [$net getITerms] {
        set shortest [expr {min($shortest, [distance $point [centre [$iterm getInst]]])}]
    }
    return $shortest
}

# fF by which a new pin at the point would take the net past its driver's limit (0 or less fits)
proc excess {net point} {
    set master [[[driver_of $net] getMaster] getName]
    if {![dict exists $::drive_limits $master]} {
        error "overflow flag: no load limit for $master, the driver of [$net getName]"
    }
    set limit [dict get $::drive_limits $master]
    set per_um [expr {[dict exists $::new_nets [$net getName]] ? $::wire_ff_per_um : $::tap_ff_per_um}]
    return [expr {[net_load $net] + $per_um * [wire_to $net $point] + $::pin_ff - $limit}]
}

# Each input is a list of nets that carry the same signal; the copy with the most room at the point.
proc best_copy {copies point} {
    set best ""
    set best_excess Inf
    foreach net $copies {
        set over [excess $net $point]
        if {$over < $best_excess} {
            set best $net
            set best_excess $over
        }
    }
    return [list $best $best_excess]
}

proc join_pin {inst pin net} {
    set point [centre $inst]
    set per_um [expr {[dict exists $::new_nets [$net getName]] ? $::wire_ff_per_um : $::tap_ff_per_um}]
    dict set ::added_load [$net getName] [expr {[net_load_added $net] + $per_um * [wire_to $net $point] + $::pin_ff}]
    spare_connect $inst $pin $net
}

proc net_load_added {net} {
    return [expr {[dict exists $::added_load [$net getName]] ? [dict get $::added_load [$net getName]] : 0.0}]
}

# The way in um (wire and hop costs) from a signal's source to each repeated copy, so that repeaters
# branch from the source rather than follow each other.
set way [dict create]

proc way_of {net} {
    return [expr {[dict exists $::way [$net getName]] ? [dict get $::way [$net getName]] : 0}]
}

# Spares that repeat a signal, by the pins that take it, the output, whether they invert and what a hop
# costs in um of wire: a buffer, in pairs an inverter or a NAND, and a multiplexer whose select and
# second input stay tied low, which is the slowest. Buffers reach twice as far as the others and are
set hop_kinds {
    buf {{A} X 0 150}
    inv {{A} Y 1 150}
    nand2 {{A B} Y 1 150}
    mux2 {{A0} X 0 400}
}

# fF that a driver of the master takes past its limit with a new net of the wire and one pin
proc hop_excess {master wire} {
    return [expr {$::wire_ff_per_um * $wire + $::pin_ff - [dict get $::drive_limits $master]}]
}

# A signal that cannot take the wire to the point goes through repeaters: the chain of the least wire
# and hop cost in which each stage drives the next within its limit, the last reaches the point and the
# inversions pair up.
proc bring {lane copies point name} {
    # the copy that reaches the point directly with the least way from the signal's source
    set direct ""
    foreach net $copies {
        set way [expr {[way_of $net] + [wire_to $net $point]}]
        if {[excess $net $point] <= 0 && ($direct eq "" || $way < [lindex $direct 1])} {
            set direct [list $net $way]
        }
    }
    if {$direct ne ""} {
        return [list [lindex $direct 0]]
    }
    set hops {}
    foreach {kind pins} $::hop_kinds {
        foreach inst [dict get $::spares_by_kind $kind] {
            if {[usable $inst $lane] && [dict get $::drive_limits [[$inst getMaster] getName]] >= $::strong_ff} {
                lappend hops [list $inst {*}$pins]
            }
        }
    }
    # repeaters that leave room for later branches, else any that reach
    foreach fill [list $::hop_fill 1.0] {
        set chain [hop_chain $copies $point $hops $fill]
        if {[llength $chain]} break
    }
    if {![llength $chain]} {
        lassign [best_copy $copies $point] net over
        set clone [clone_gate $lane $net $point ${name}_clone]
        if {$clone ne ""} {
            return [list $clone]
        }
        puts [format "overflow flag: lane %s: %s takes %.1f fF over its limit at %s" $lane [$net getName] $over $point]
        incr ::overloads
        return [list $net]
    }
    set signal [lindex $chain 0]
    set step 0
    set parity 0
    foreach hop_name [lrange $chain 1 end] {
        set inst [[ord::get_db_block] findInst $hop_name]
        lassign [lsearch -inline -index 0 $hops $inst] inst inputs output_pin inverts hop_cost
        set way [expr {[way_of $signal] + [wire_to $signal [centre $inst]] + $hop_cost}]
        foreach input $inputs {
            join_pin $inst $input $signal
        }
        set output [new_net ${name}_[incr step]]
        dict set ::new_nets [$output getName] 1
        dict set ::way [$output getName] $way
        spare_connect $inst $output_pin $output
        lappend ::overflow_spares [list $lane buffer [$inst getName] [$output getName]]
        set signal $output
        # every copy in the signal's own form carries it on, for later branches
        set parity [expr {$parity ^ $inverts}]
        if {!$parity && [dict exists $::signal_of [[lindex $chain 0] getName]]} {
            dict set ::signal_of [$signal getName] [dict get $::signal_of [[lindex $chain 0] getName]]
        }
    }
    return [list $signal]
}

# the source net and the hops' names of the shortest chain whose inversions pair up, or nothing
proc hop_chain {copies point hops fill} {
    set cost [dict create]
    set from [dict create]
    foreach hop $hops {
        lassign $hop inst inputs output inverts hop_cost
        set state [$inst getName],$inverts
        foreach net $copies {
            if {[excess $net [centre $inst]] > 0} continue
            set value [expr {[way_of $net] + $hop_cost + [wire_to $net [centre $inst]]}]
            if {![dict exists $cost $state] || $value < [dict get $cost $state]} {
                dict set cost $state $value
                dict set from $state [list net $net]
            }
        }
    }
    set done [dict create]
    set goal ""
    while {1} {
        set best ""
        dict for {state value} $cost {
            if {[dict exists $done $state]} continue
            if {$best eq "" || $value < [dict get $cost $best]} {
                set best $state
            }
        }
        if {$best eq ""} break
        dict set done $best 1
        lassign [split $best ,] name parity
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        if {$parity == 0 && [hop_excess $master [distance [centre $inst] $point]] <= 0} {
            set goal $best
            break
        }
        set length [dict get $cost $best]
        foreach hop $hops {
            lassign $hop next inputs output inverts hop_cost
            set state [$next getName],[expr {$parity ^ $inverts}]
            if {[dict exists $done $state] || $next eq $inst} continue
            set wire [distance [centre $inst] [centre $next]]
            set load [expr {$::wire_ff_per_um * $wire + $::pin_ff * [llength $inputs]}]
            if {$load > $fill * [dict get $::drive_limits $master]} continue
            set candidate [expr {$length + $wire + $hop_cost}]
            if {![dict exists $cost $state] || $candidate < [dict get $cost $state]} {
                dict set cost $state $candidate
                dict set from $state [list hop $best]
            }
        }
    }
    if {$goal eq ""} {
        return {}
    }
    set chain {}
    set state $goal
    while {1} {
        set chain [linsert $chain 0 [lindex [split $state ,] 0]]
        lassign [dict get $from $state] kind source
        if {$kind eq "net"} break
        set state $source
    }
    # a hop appears once in a chain
    if {[llength [lsort -unique $chain]] != [llength $chain]} {
        return {}
    }
    return [linsert $chain 0 $source]
}

# A signal whose driver cannot take the wire, and which no buffer reaches, is made again beside the point
# by a spare of the driver's own function, from the driver's inputs. The driver keeps its other loads.
proc clone_gate {lane net point name} {
    set driver [driver_of $net]
    if {![regexp {__(clk)?([a-z0-9]+)_[0-9]+$} [[$driver getMaster] getName] -> clock kind]
        || $kind ni {nand2 nor2 inv o21ai a21oi mux2 xor2 xnor2 buf} || $::clone_depth >= 2 || [is_spare $driver]} {
        return ""
    }
    set best ""
    foreach inst [dict get $::spares_by_kind $kind] {
        if {[usable $inst $lane] && ($best eq "" || [distance $point [centre $inst]] < [distance $point [centre $best]])} {
            set best $inst
        }
    }
    if {$best eq ""} {
        return ""
    }
    incr ::clone_depth
    set output_pin ""
    foreach iterm [$driver getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set output_pin $pin
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input [lindex [bring $lane [list [$iterm getNet]] [centre $best] ${name}_$pin] 0]
            join_pin $best $pin $input
        }
    }
    incr ::clone_depth -1
    set output [new_net $name]
    dict set ::new_nets $name 1
    spare_connect $best $output_pin $output
    lappend ::overflow_spares [list $lane clone [$best getName] $name]
    return $output
}

# The free spare that gives the function nearest the place, with a signal that needs a buffer to reach it
# counted as a longer way, joined to its inputs and to a new output net.
proc spare_gate {lane function inputs output_name place} {
    set best ""
    set best_cost Inf
    foreach option [dict get $::spare_functions $function] {
        lassign $option kind pins output_pin penalty
        if {![dict exists $::spares_by_kind $kind]} continue
        foreach inst [dict get $::spares_by_kind $kind] {
            if {![usable $inst $lane]} continue
            set point [centre $inst]
            set cost [expr {[distance $place $point] + $penalty}]
            foreach copies $inputs {
                lassign [best_copy $copies $point] net over
                set cost [expr {$cost + 0.25 * [wire_to $net $point] + ($over > 0 ? $::patch_buffer_cost : 0)}]
            }
            if {$cost < $best_cost} {
                set best [list $inst $pins $output_pin]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "overflow flag: no free spare gives $function"
    }
    lassign $best inst pins output_pin
    set point [centre $inst]
    set brought {}
    foreach copies $inputs {
        lappend brought [bring $lane $copies $point ${output_name}_input[llength $brought]]
    }
    foreach {pin index} $pins {
        join_pin $inst $pin [lindex [best_copy [lindex $brought $index] $point] 0]
    }
    set output [new_net $output_name]
    dict set ::new_nets $output_name 1
    spare_connect $inst $output_pin $output
    lappend ::overflow_spares [list $lane $function [$inst getName] $output_name]
    return $output
}

# AND of the pieces of a term: two ANDs make a NAND, two NANDs a NOR, and a NAND meets an AND through
# an inverter. Returns the net and its form.
proc and_pieces {lane name pieces place} {
    set count 0
    while {[llength $pieces] > 1} {
        set forms [lmap piece $pieces {lindex $piece 1}]
        set first [lsearch $forms P]
        set second [lsearch -start [expr {$first + 1}] $forms P]
        if {$first < 0 || $second < 0} {
            set first [lsearch $forms N]
            set second [lsearch -start [expr {$first + 1}] $forms N]
        }
        if {$first < 0 || $second < 0} {
            set first [lsearch $forms N]
            lassign [lindex $pieces $first] net
            set inverted [spare_gate $lane inv [list $net] "overflow_${lane}_${name}_[incr count]" $place]
            set pieces [lreplace $pieces $first $first [list [list $inverted] P]]
            continue
        }
        lassign [lindex $pieces $first] first_net first_form
        lassign [lindex $pieces $second] second_net
        set function [expr {$first_form eq "P" ? "nand2" : "nor2"}]
        set output [spare_gate $lane $function [list $first_net $second_net] "overflow_${lane}_${name}_[incr count]" $place]
        set pieces [lreplace [lreplace $pieces $second $second] $first $first \
            [list [list $output] [expr {$first_form eq "P" ? "N" : "P"}]]]
    }
    return [lindex $pieces 0]
}

# nets of a tree below a driver, through buffers and inverters, with their polarity to the root
proc buffered_nets {root} {
    set found {}
    set pending [list [list $root 1]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net positive
        lappend found [list $net $positive]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {__(clk)?(buf|inv)[a-z]*_[0-9]+$} $master]} continue
            set inverting [regexp {inv} $master]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inverting ? !$positive : $positive}]]
                }
            }
        }
    }
    return $found
}

proc nearest_net {entries place} {
    set best ""
    set best_distance Inf
    foreach entry $entries {
        lassign $entry net positive pins
        foreach point $pins {
            if {$positive && [distance $place $point] < $best_distance} {
                set best $net
                set best_distance [distance $place $point]
            }
        }
    }
    return $best
}

# The cone of logic below some registers, for cube_cover.py: a seed line for each register and a cell
# line for each gate in its fan-out.
proc dump_cone {channel group seeds} {
    set frontier {}
    set seen [dict create]
    foreach {name net} $seeds {
        puts $channel "seed $group $name [$net getName] [join [centre [driver_of $net]]]"
        lappend frontier $net
    }
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] getType] ne "CORE" || [regexp {__(s?df|s?edf|dl|sdl|conb|tap|fill|decap|diode)} $master]} continue
                if {[dict exists $seen [$inst getName]] || [is_spare $inst]} continue
                dict set seen [$inst getName] 1
                set pins {}
                foreach pin [$inst getITerms] {
                    if {[$pin getNet] eq "NULL" || !([$pin isInputSignal] || [$pin isOutputSignal])} continue
                    lappend pins [[$pin getMTerm] getName] [[$pin getNet] getName]
                    if {[$pin isOutputSignal]} {
                        lappend next [$pin getNet]
                    }
                }
                puts $channel "cell $group [$inst getName] $master [join [centre $inst]] [join $pins]"
            }
        }
        set frontier $next
    }
}

# every net that carries an AND of some of a term's literals (or its NAND), by group and term
proc find_cubes {dump_file terms} {
    set arguments {}
    dict for {name literals} $terms {
        lappend arguments --term $name=[join $literals ,]
    }
    foreach line [split [string trim [exec python3 flow/cube_cover.py $dump_file $::slow_lib {*}$arguments]] \n] {
        set fields [split $line " "]
        lassign $fields word group term form literals
        set copies [lmap name [lrange $fields 5 end] {[ord::get_db_block] findNet $name}]
        dict lappend ::cubes $group,$term [list $form [split $literals ,] $copies]
    }
}

# A term's pieces, largest first, or largest first among nets that can take the wire to the point where
# that costs at most two more pieces. Returns each piece's copies and form, and how far past their
# limits the pieces are.
proc cover_term {group term point} {
    set largest [cover_pass $group $term $point 0]
    set reachable [cover_pass $group $term $point 1]
    if {[llength [lindex $reachable 0]] <= [llength [lindex $largest 0]] + $::patch_extra_pieces} {
        return $reachable
    }
    return $largest
}

proc cover_pass {group term point reach_first} {
    set uncovered [dict get $::terms $term]
    set pieces {}
    set over 0.0
    while {[llength $uncovered]} {
        set best ""
        foreach cube [dict get $::cubes $group,$term] {
            lassign $cube form literals copies
            set gain 0
            foreach literal $literals {
                incr gain [expr {$literal in $uncovered}]
            }
            if {$gain == 0} continue
            set excess [lindex [best_copy $copies $point] 1]
            set key [list [expr {$reach_first && $excess <= 0}] $gain [expr {-[llength $literals]}] [expr {-$excess}]]
            if {$best eq "" || [key_above $key [lindex $best 0]]} {
                set best [list $key $cube $excess]
            }
        }
        if {$best eq ""} {
            error "overflow flag: $group: nothing covers $uncovered of $term"
        }
        lassign $best key cube excess
        lassign $cube form literals copies
        lappend pieces [list $copies $form]
        set over [expr {$over + max(0, $excess)}]
        set uncovered [lmap literal $uncovered {expr {$literal in $literals ? [continue] : $literal}}]
    }
    return [list $pieces $over]
}

proc key_above {key other} {
    foreach a $key b $other {
        if {$a > $b} {
            return 1
        } elseif {$a < $b} {
            return 0
        }
    }
    return 0
}

# every net that carries a signal, its buffered copies included
proc carriers {signal} {
    set nets {}
    dict for {name value} $::signal_of {
        if {$value eq $signal} {
            lappend nets [[ord::get_db_block] findNet $name]
        }
    }
    return $nets
}

# a piece made of a signal of the patch, in its form
proc signal_piece {signal} {
    return [list [carriers $signal] [dict get $::signal_form $signal]]
}

set lanes {}
for {set lane 0} {[$block findNet [escaped "gen_lane\[$lane\].u_lane.enable_bit"]] ne "NULL"} {incr lane} {
    lappend lanes $lane
}
if {[llength $lanes] == 0} {
    error "overflow flag: no lane found"
}

# The terms in each lane, as in the patched RTL: the access stages and a cluster dropped at a full
# record FIFO.
set terms [dict create \
    stage0 {cfg_stage[0]} \
    stage2 {cfg_stage[2]} \
    drop {u_cluster.record_write u_fifo.row_count[4]}]
set cubes [dict create]
set registers [lsort -unique [lmap literal [concat {*}[dict values $terms]] {string trimleft $literal !}]]
set dump_file $build_dir/reports/overflow_cone.txt
set dump [open $dump_file w]
foreach lane $lanes {
    set seeds {}
    foreach register $registers {
        lappend seeds $register [lane_net $lane $register]
    }
    dump_cone $dump $lane $seeds
}
close $dump
find_cubes $dump_file $terms

# every copy of the core reset
set reset_nets [buffered_nets [$block findNet u_reset_control.rst]]
set ::overflow_spares {}

# the copies of a decoder register that carry its value (1) or its complement (0)
proc decoder_copies {register value} {
    set root [[ord::get_db_block] findNet [escaped "u_command_decoder.$register"]]
    if {$root eq "NULL"} {
        error "overflow flag: the command decoder has no net $register"
    }
    set copies [lmap entry [buffered_nets $root] {expr {[lindex $entry 1] == $value ? [lindex $entry 0] : [continue]}}]
    if {![llength $copies]} {
        error "overflow flag: no copy of $register with the value $value"
    }
    return $copies
}

# The centre of the spare group nearest the point that has every kind listed free (a kind may repeat),
# other than the groups named.
proc group_place {kinds point owner {exclude {}}} {
    set free [dict create]
    set where [dict create]
    dict for {kind insts} $::spares_by_kind {
        foreach inst $insts {
            if {![usable $inst $owner] || ![regexp {_g(\d+)_} [$inst getName] -> group]} continue
            dict lappend free $group $kind
            dict lappend where $group [centre $inst]
        }
    }
    set best ""
    dict for {group available} $free {
        if {$group in $exclude} continue
        set fits 1
        foreach kind $kinds {
            set index [lsearch $available $kind]
            if {$index < 0} {
                set fits 0
                break
            }
            set available [lreplace $available $index $index]
        }
        if {!$fits} continue
        set points [dict get $where $group]
        set centre [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
        if {$best eq "" || [distance $centre $point] < [distance [lindex $best 1] $point]} {
            set best [list $group $centre]
        }
    }
    if {$best eq ""} {
        error "overflow flag: no spare group has $kinds free"
    }
    return $best
}

# A piece that leaves its group starts from a strong driver: a weak last gate gets the free buffer,
# multiplexer, inverter or NAND nearest it (the last two turn the piece's form).
proc strong_copy {lane piece name} {
    lassign $piece copies form
    set driver [driver_of [lindex $copies 0]]
    if {[dict get $::drive_limits [[$driver getMaster] getName]] >= $::strong_ff} {
        return $piece
    }
    set best ""
    foreach {kind pins} $::hop_kinds {
        foreach inst [dict get $::spares_by_kind $kind] {
            if {![usable $inst $lane]
                || [dict get $::drive_limits [[$inst getMaster] getName]] < $::strong_ff} continue
            set cost [distance [centre $inst] [centre $driver]]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $inst {*}$pins]
            }
        }
    }
    if {$best eq ""} {
        error "overflow flag: nothing strong left for $name"
    }
    lassign $best cost inst inputs output_pin inverts
    set input [lindex [bring $lane $copies [centre $inst] ${name}_input] 0]
    foreach pin $inputs {
        join_pin $inst $pin $input
    }
    set output [new_net $name]
    dict set ::new_nets $name 1
    spare_connect $inst $output_pin $output
    lappend ::overflow_spares [list $lane [expr {$inverts ? "inv" : "buffer"}] [$inst getName] $name]
    return [list [list $output] [expr {$inverts ? ($form eq "P" ? "N" : "P") : $form}]]
}

# the nets of a clock tree below a root, each with its polarity and the places of its flops' clock pins
proc clock_leaves {root} {
    set leaves {}
    foreach entry [buffered_nets $root] {
        lassign $entry net positive
        set sinks {}
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?df} $master]} {
                lappend sinks [centre [$iterm getInst]]
            }
        }
        lappend leaves [list $net $positive $sinks]
    }
    return $leaves
}

# The flag's registers join the nearest leaf of the core clock's tree, which is never gated, as the
# decoder's own registers do.
set clock_leaves [clock_leaves [$block findNet clk]]

# A spare flop of the group, the free one nearest the place, as the decoder's register of the name.
proc decoder_register {owner name group place} {
    set flop ""
    foreach inst [dict get $::spares_by_kind sdfxtp] {
        if {[usable $inst $owner] && [string match "${::spare_prefix}g${group}_*" [$inst getName]]
                && ($flop eq "" || [distance [centre $inst] $place] < [distance [centre $flop] $place])} {
            set flop $inst
        }
    }
    if {$flop eq ""} {
        error "overflow flag: no free spare flop in group $group for $name"
    }
    set net [new_net [escaped "u_command_decoder.$name"]]
    dict set ::new_nets [$net getName] 1
    spare_connect $flop Q $net
    set leaf [nearest_net $::clock_leaves [centre $flop]]
    join_pin $flop CLK $leaf
    lappend ::overflow_spares [list $owner flop [$flop getName] [$net getName]]
    puts "overflow flag: $name register [$flop getName] on [$leaf getName]"
    return [list $flop $net]
}

# marks a piece's nets as a signal of the patch, for later taps
proc name_signal {signal piece} {
    lassign $piece copies form
    foreach net $copies {
        dict set ::signal_of [$net getName] $signal
    }
    dict set ::signal_form $signal $form
}
set signal_form [dict create]

# a one-register term's piece at a point: the register's value where a copy reaches, else its complement,
# else the copy with the least excess
proc stage_piece {lane term point} {
    foreach form {P N} {
        foreach cube [dict get $::cubes $lane,$term] {
            lassign $cube cube_form literals copies
            if {$cube_form eq $form && [lindex [best_copy $copies $point] 1] <= 0} {
                return [list $copies $form]
            }
        }
    }
    return [lindex [cover_term $lane $term $point] 0 0]
}

# Places in halves along their wider extent, for the tree that takes a signal to the lanes.
proc split_places {entries} {
    set xs [lmap entry $entries {lindex $entry 1 0}]
    set ys [lmap entry $entries {lindex $entry 1 1}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -command [list compare_place $index] $entries]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc compare_place {index a b} {
    return [expr {[lindex $a 1 $index] < [lindex $b 1 $index] ? -1 : [lindex $a 1 $index] > [lindex $b 1 $index]}]
}

proc centroid {entries} {
    set count [llength $entries]
    return [list [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1 1}]] / $count}]]
}

# A signal's tree out to the places: each half with more than one place gets a buffer (or a spare
# multiplexer) near its centroid, fed from the signal, down to single places, which take the nearest
# copy later.
proc distribute {owner signal copies entries name} {
    set index 0
    foreach half [split_places $entries] {
        incr index
        if {[llength $half] < 2} continue
        set point [centroid $half]
        set best ""
        foreach {kind pin} {buf A mux2 A0} {
            foreach inst [dict get $::spares_by_kind $kind] {
                if {[usable $inst $owner] && ($best eq "" || [distance [centre $inst] $point] < [distance [centre $best] $point])} {
                    set best $inst
                    set input $pin
                }
            }
        }
        set source [lindex [bring $owner $copies [centre $best] ${name}_${index}_in] 0]
        join_pin $best $input $source
        set repeated [new_net ${name}_$index]
        dict set ::new_nets [$repeated getName] 1
        dict set ::way [$repeated getName] [expr {[way_of $source] + [wire_to $source [centre $best]]}]
        dict set ::signal_of [$repeated getName] $signal
        spare_connect $best X $repeated
        lappend ::overflow_spares [list $owner buffer [$best getName] [$repeated getName]]
        distribute $owner $signal [list $repeated] $half ${name}_$index
    }
}

set xs {}
set ys {}
foreach register {cfg_write cfg_sram cfg_addr[0] cfg_addr[1] cfg_addr[2] cfg_addr[3] cfg_addr[4] cfg_addr[5] cfg_addr[6] cfg_addr[7] cfg_addr[8]} {
    lassign [centre [driver_of [$block findNet [escaped "u_command_decoder.$register"]]]] x y
    lappend xs $x
    lappend ys $y
}
set bus_place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

# The answer: a spare flop beside the decoder's answer register holds, for the cycle after stage 2,
# whether the access reads STATUS of a lane whose flag is set, and sets the answer's bit 3 through a
# spare multiplexer (the data where the flop is low, else 1). Its group is held for it.
set answer_register [$block findInst [escaped {u_command_decoder.lane_rdata[3]$_DFF_P_}]]
if {$answer_register eq "NULL"} {
    error "overflow flag: the decoder has no answer register for bit 3"
}
set answer_site [centre $answer_register]
lassign [group_place {sdfxtp mux2 nand2 nand2 inv} $answer_site answer] answer_group answer_place
dict set reserved $answer_group answer
lassign [group_place {nand2 nand2 nor2 a21oi inv} $answer_site answer $answer_group] second_group
dict set reserved $second_group answer
lassign [decoder_register answer overflow_answer $answer_group $answer_place] held_flop answer_held
join_pin $held_flop CLK [[$answer_register findITerm CLK] getNet]
set old_answer [list [[$answer_register findITerm D] getNet]]
set answer_data [spare_gate answer mux2 [list $old_answer [list $answer_held] [list $answer_held]] overflow_answer_data $answer_place]
join_pin $answer_register D $answer_data

# Each lane's flag takes the group nearest its read register with a free flop and the flag's gates.
set homes [dict create]
foreach lane $lanes {
    set read_register [driver_of [lane_net $lane {register_rdata[3]}]]
    lassign [group_place {sdfxtp nand2 nand2 a21oi o21ai} [centre $read_register] $lane] group place
    dict set reserved $group $lane
    dict set homes $lane [list $group $place]
}

# The decode of a CONTROL write and of a STATUS read, from the decoder's buffered access bus: two
# groups each take four address bits (their NOR in NOR2 pairs and a NAND of the pairs), and a third
# adds cfg_sram, cfg_write and cfg_addr[2], and registers both:
#   common        = !sram & address bits 8:3 and 1:0 all low
#   control_write = common & write & !addr[2],  status_read = common & addr[2]
set used_groups {}
set quads {}
foreach {name bits} {low {0 1 3 4} high {5 6 7 8}} {
    lassign [group_place {nor2 a21oi nand2 inv} $bus_place bus $used_groups] group place
    lappend used_groups $group
    lassign $bits b0 b1 b2 b3
    set first [spare_gate bus nor2 [list [decoder_copies cfg_addr\[$b0\] 1] [decoder_copies cfg_addr\[$b1\] 1]] overflow_bus_${name}_1 $place]
    set second [spare_gate bus nor2 [list [decoder_copies cfg_addr\[$b2\] 1] [decoder_copies cfg_addr\[$b3\] 1]] overflow_bus_${name}_2 $place]
    set both [spare_gate bus nand2 [list [list $first] [list $second]] overflow_bus_${name}_3 $place]
    lappend quads [spare_gate bus inv [list [list $both]] overflow_bus_$name $place]
}
lassign [group_place {nor2 a21oi nand2 nand2 o21ai inv sdfxtp sdfxtp} $bus_place bus $used_groups] group place
set common_n [spare_gate bus nand2 [lmap quad $quads {list $quad}] overflow_bus_common_n $place]
set common [spare_gate bus nor2 [list [list $common_n] [decoder_copies cfg_sram 1]] overflow_bus_common $place]
set write_low [spare_gate bus nor2 [list [decoder_copies cfg_write 0] [decoder_copies cfg_addr\[2\] 1]] overflow_bus_write_low $place]
set control_write_n [spare_gate bus nand2 [list [list $common] [list $write_low]] overflow_bus_control_write_n $place]
set status_read_n [spare_gate bus nand2 [list [list $common] [decoder_copies cfg_addr\[2\] 1]] overflow_bus_status_read_n $place]
foreach {signal from} [list status_read $status_read_n control_write $control_write_n] {
    set decode [spare_gate bus inv [list [list $from]] overflow_bus_${signal}_d $place]
    lassign [decoder_register bus $signal $group $place] flop registered
    join_pin $flop D [lindex [bring bus [list $decode] [centre $flop] overflow_bus_${signal}_in] 0]
    name_signal $signal [strong_copy bus [list [list $registered] P] overflow_bus_$signal]
}

# The flag stands beside the lane's read register, on the nearest leaf of the lane's macro branch tree,
# with its piece of the answer: the flag at stage 2. The answer's pieces go first, as their way to the
# decoder is the longest in time, then the CONTROL write's tree, then the clear and the drop, which comes
# from the record FIFO across the lane.
set flops [dict create]
set lane_sites [dict create]
foreach lane $lanes {
    lassign [dict get $homes $lane] group place
    set flop ""
    foreach inst [dict get $spares_by_kind sdfxtp] {
        if {[usable $inst $lane] && [string match "${spare_prefix}g${group}_*" [$inst getName]]
            && ($flop eq "" || [distance [centre $inst] $place] < [distance [centre $flop] $place])} {
            set flop $inst
        }
    }
    set site [centre $flop]
    set flag [new_net [escaped "gen_lane\[$lane\].u_lane.overflow"]]
    dict set new_nets [$flag getName] 1
    spare_connect $flop Q $flag
    set gate [$block findInst [escaped "gen_lane\[$lane\].u_lane.u_gate_macro.u_cell"]]
    if {$gate eq "NULL"} {
        error "overflow flag: lane $lane has no macro branch gate"
    }
    set leaf [nearest_net [clock_leaves [[$gate findITerm GCLK] getNet]] $site]
    if {$leaf eq ""} {
        error "overflow flag: lane $lane has no leaf net on its macro branch"
    }
    join_pin $flop CLK $leaf
    lappend ::overflow_spares [list $lane flop [$flop getName] [$flag getName]]
    dict set flops $lane [list $flop $flag]
    dict set lane_sites $lane $site
    puts "overflow flag: lane $lane register [$flop getName] on [$leaf getName]"

    set stage2 [stage_piece $lane stage2 $site]
    set piece [and_pieces $lane read [list [list [list $flag] P] $stage2] $site]
    lassign [strong_copy $lane $piece overflow_${lane}_read_out] read read_form
    name_signal read_$lane [list $read [expr {$read_form eq "P" ? "N" : "P"}]]
}

# The pieces meet beside the flag of the lane nearest the answer register on each side of it, and the
# two sides in the answer's group: no lane's piece, complemented, from a STATUS read.
set sides {}
foreach side {west east} {
    set side_lanes {}
    foreach lane $lanes {
        set x [lindex [dict get $lane_sites $lane] 0]
        if {($side eq "west") == ($x < [lindex $answer_site 0])} {
            lappend side_lanes [list $lane [distance [dict get $lane_sites $lane] $answer_site]]
        }
    }
    if {![llength $side_lanes]} continue
    set hub [lindex [lsort -real -index 1 $side_lanes] 0 0]
    set own [lmap entry $side_lanes {signal_piece read_[lindex $entry 0]}]
    set piece [and_pieces answer $side $own [dict get $lane_sites $hub]]
    lappend sides [strong_copy answer $piece overflow_answer_${side}_out]
}
lassign [and_pieces answer none $sides $answer_place] none none_form
set any [list $none [expr {$none_form eq "P" ? "N" : "P"}]]
lassign [and_pieces answer held [list $any [signal_piece status_read]] $answer_place] held held_form
if {$held_form eq "N"} {
    set held [list [spare_gate answer inv [list $held] overflow_answer_held_in $answer_place]]
}
join_pin $held_flop D [lindex [bring answer $held [centre $held_flop] overflow_answer_flop_in] 0]

distribute bus control_write [carriers control_write] [lmap lane $lanes {list $lane [lindex [dict get $homes $lane] 1]}] \
    overflow_bus_control_write_tree

# next state: not reset and (drop or (flag and not clear)), the clear being stage 0 of a CONTROL write
foreach lane $lanes {
    lassign [dict get $flops $lane] flop flag
    set site [dict get $lane_sites $lane]
    set record_write [lane_net $lane u_cluster.record_write]
    set fifo_full [lane_net $lane {u_fifo.row_count[4]}]

    # drop, beside the record FIFO
    set writer [centre [driver_of $record_write]]
    set counter [centre [driver_of $fifo_full]]
    set drop_place [list [expr {([lindex $writer 0] + [lindex $counter 0]) / 2}] [expr {([lindex $writer 1] + [lindex $counter 1]) / 2}]]
    set piece [and_pieces $lane drop [lindex [cover_term $lane drop $drop_place] 0] $drop_place]
    lassign [strong_copy $lane $piece overflow_${lane}_drop_out] no_drop drop_form
    if {$drop_form eq "P"} {
        set no_drop [list [spare_gate $lane inv [list $no_drop] overflow_${lane}_no_drop $drop_place]]
    }

    set stage0 [stage_piece $lane stage0 $site]
    lassign [and_pieces $lane clear [list $stage0 [signal_piece control_write]] $site] clear clear_form
    if {$clear_form eq "P"} {
        set clear [list [spare_gate $lane inv [list $clear] overflow_${lane}_no_clear $site]]
    }
    set no_hold [spare_gate $lane nand2 [list [list $flag] $clear] overflow_${lane}_no_hold $site]
    set resets [lmap entry $reset_nets {expr {[lindex $entry 1] ? [lindex $entry 0] : [continue]}}]
    set next [spare_gate $lane a21oi [list $no_drop [list $no_hold] $resets] overflow_${lane}_next $site]
    join_pin $flop D $next
}

set channel [open $build_dir/reports/overflow_spares.txt w]
puts $channel "lane function spare output"
foreach entry $::overflow_spares {
    puts $channel [join $entry " "]
}
close $channel
puts "overflow flag: [llength $::overflow_spares] spares in [llength $lanes] lanes and the decode, $overloads connections over a driver's limit"
