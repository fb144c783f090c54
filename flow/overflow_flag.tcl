# The lane overflow flag (STATUS bit 3) in spare cells, for the metal-only change stage. Every net is
# found by a query: registers by name, terms of the address decode by their function, the reset and the
# clock leaf by tracing, and each spare is the nearest free one that gives the function.
set block [ord::get_db_block]
set patch_input_slew 0.4
set patch_slew_limit 0.48
set patch_buffer_cost 150
set patch_extra_pieces 2
set new_nets [dict create]
set overloads 0
set clone_depth 0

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

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Each function and the spares that give it: kind, the pin that takes each input (by its index), the
# output pin and a penalty in um. Inputs that a stand-in leaves out stay on the tie (low), so an
# a21oi without B1 is a NAND, an o21ai without A2 a NAND, an XNOR an inverter and an XOR a buffer.
set spare_functions {
    nand2 {{nand2 {A 0 B 1} Y 0} {o21ai {A1 0 B1 1} Y 10} {a21oi {A1 0 A2 1} Y 150}}
    nor2 {{nor2 {A 0 B 1} Y 0} {a21oi {A1 0 A2 0 B1 1} Y 150}}
    inv {{inv {A 0} Y 0} {xnor2 {A 0} Y 10} {nand2 {A 0 B 0} Y 20}}
    mux2 {{mux2 {A0 0 A1 1 S 2} X 0}}
    a21oi {{a21oi {A1 0 A2 1 B1 2} Y 0}}
    o21ai {{o21ai {A1 0 A2 1 B1 2} Y 0}}
}

set spares_by_kind [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}g\\d+_(\[a-z0-9\]+)_\\d+\$" [$inst getName] -> kind]} {
        dict lappend spares_by_kind $kind $inst
    }
}

# Loads, in fF: what each net carries now (extracted at the slow corner), what the change adds, and what
# its driver takes before its output transition passes the limit, less a margin.
set wire_ff_per_um 0.168
set pin_ff 3.0
extract_parasitics -ext_model_file $slow_rc_rules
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
    return [expr {[net_load $net] + $::wire_ff_per_um * [wire_to $net $point] + $::pin_ff - $limit}]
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
    dict set ::added_load [$net getName] [expr {[net_load_added $net] + $::wire_ff_per_um * [wire_to $net $point] + $::pin_ff}]
    spare_connect $inst $pin $net
}

proc net_load_added {net} {
    return [expr {[dict exists $::added_load [$net getName]] ? [dict get $::added_load [$net getName]] : 0.0}]
}

# A signal that cannot take the wire to the point goes through buffers, each the free one nearest the
# point that the signal can still drive.
proc bring {lane copies point name} {
    set step 0
    while {[lindex [best_copy $copies $point] 1] > 0} {
        set best ""
        set best_cost Inf
        foreach {kind input output penalty} {buf A X 0 xor2 A X 150} {
            foreach inst [dict get $::spares_by_kind $kind] {
                if {![spare_is_free $inst]} continue
                lassign [best_copy $copies [centre $inst]] net over
                set cost [expr {[distance [centre $inst] $point] + $penalty}]
                if {$over <= 0 && $cost < $best_cost} {
                    set best [list $inst $net $input $output]
                    set best_cost $cost
                }
            }
        }
        lassign $best inst net input output_pin
        if {$best eq "" || [incr step] > 6 || [distance [centre [lindex $best 0]] $point] >= [distance [centre [driver_of $net]] $point] + 40} {
            lassign [best_copy $copies $point] net over
            set clone [clone_gate $lane $net $point ${name}_clone]
            if {$clone ne ""} {
                return [list $clone]
            }
            puts [format "overflow flag: lane %s: %s takes %.1f fF over its limit at %s" $lane [$net getName] $over $point]
            incr ::overloads
            return [list $net]
        }
        join_pin $inst $input $net
        set output [odb::dbNet_create [ord::get_db_block] ${name}_$step]
        dict set ::new_nets [$output getName] 1
        spare_connect $inst $output_pin $output
        lappend ::overflow_spares [list $lane buffer [$inst getName] [$output getName]]
        set copies [list $output]
    }
    return $copies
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
        if {[spare_is_free $inst] && ($best eq "" || [distance $point [centre $inst]] < [distance $point [centre $best]])} {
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
    set output [odb::dbNet_create [ord::get_db_block] $name]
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
            if {![spare_is_free $inst]} continue
            set point [centre $inst]
            set cost [expr {[distance $place $point] + $penalty}]
            foreach copies $inputs {
                if {[lindex [best_copy $copies $point] 1] > 0} {
                    set cost [expr {$cost + $::patch_buffer_cost}]
                }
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
    set output [odb::dbNet_create [ord::get_db_block] $output_name]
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

proc address_literals {address} {
    set literals {}
    for {set bit 0} {$bit < 9} {incr bit} {
        lappend literals [expr {($address >> $bit) & 1 ? "" : "!"}]cfg_addr_q\[$bit\]
    }
    return $literals
}

# decode terms, as in the lane's register map
set terms [dict create \
    read [concat {cfg_stage[2] !cfg_sram_q} [address_literals 4]] \
    clear [concat {cfg_stage[0] cfg_write_q !cfg_sram_q} [address_literals 0]] \
    drop {u_cluster.record_write u_fifo.row_count[4]}]

set lanes {}
for {set lane 0} {[$block findNet [escaped "gen_lane\[$lane\].u_lane.enable_bit"]] ne "NULL"} {incr lane} {
    lappend lanes $lane
}
if {[llength $lanes] == 0} {
    error "overflow flag: no lane found"
}

# logic in the fan-out of the decode's registers
set registers [lsort -unique [lmap literal [concat {*}[dict values $terms]] {string trimleft $literal !}]]
set dump_file $build_dir/reports/overflow_cone.txt
set dump [open $dump_file w]
foreach lane $lanes {
    set frontier {}
    set seen [dict create]
    foreach register $registers {
        set net [lane_net $lane $register]
        puts $dump "seed $lane $register [$net getName] [join [centre [driver_of $net]]]"
        lappend frontier $net
    }
    for {set depth 0} {$depth < 10 && [llength $frontier]} {incr depth} {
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
                puts $dump "cell $lane [$inst getName] $master [join [centre $inst]] [join $pins]"
            }
        }
        set frontier $next
    }
}
close $dump

set arguments {}
dict for {name literals} $terms {
    lappend arguments --term $name=[join $literals ,]
}
set cubes [dict create]
foreach line [split [string trim [exec python3 flow/cube_cover.py $dump_file $slow_lib {*}$arguments]] \n] {
    set fields [split $line " "]
    lassign $fields word lane term form literals
    set copies [lmap name [lrange $fields 5 end] {$block findNet $name}]
    dict lappend cubes $lane,$term [list $form [split $literals ,] $copies]
}

# A term's pieces, largest first, or largest first among nets that can take the wire to the point where
# that costs at most one more piece. Returns each piece's copies and form, and how far past their
# limits the pieces are.
proc cover_term {lane term point} {
    set largest [cover_pass $lane $term $point 0]
    set reachable [cover_pass $lane $term $point 1]
    if {[llength [lindex $reachable 0]] <= [llength [lindex $largest 0]] + $::patch_extra_pieces} {
        return $reachable
    }
    return $largest
}

proc cover_pass {lane term point reach_first} {
    set uncovered [dict get $::terms $term]
    set pieces {}
    set over 0.0
    while {[llength $uncovered]} {
        set best ""
        foreach cube [dict get $::cubes $lane,$term] {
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
            error "overflow flag: lane $lane: nothing covers $uncovered of $term"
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

# every copy of the core reset
set reset_nets [buffered_nets [$block findNet u_reset_control.rst]]

# The flag's logic stands beside the lane's read register, where the decode terms are; only the drop
# comes from the record FIFO, across the lane.
set ::overflow_spares {}
foreach lane $lanes {
    set read_register [driver_of [lane_net $lane {register_rdata[3]}]]
    set site [centre $read_register]
    set record_write [lane_net $lane u_cluster.record_write]
    set fifo_full [lane_net $lane {u_fifo.row_count[4]}]

    # The flag's group is the one where the decode terms arrive with the least load past their drivers'
    # limits and in the fewest pieces, the nearest to the read register among equals.
    set home ""
    set home_score Inf
    foreach inst [dict get $spares_by_kind sdfxtp] {
        if {![spare_is_free $inst] || [distance [centre $inst] $site] > 400} continue
        set point [centre $inst]
        set score [expr {0.01 * [distance $point $site]}]
        foreach term {clear read} {
            lassign [cover_term $lane $term $point] pieces over
            set score [expr {$score + $over + 5 * [llength $pieces]}]
        }
        if {$score < $home_score} {
            set home $inst
            set home_score $score
        }
    }
    set flop $home
    set site [centre $flop]
    set flag [odb::dbNet_create $block [escaped "gen_lane\[$lane\].u_lane.overflow"]]
    dict set new_nets [$flag getName] 1
    spare_connect $flop Q $flag
    set gate [$block findInst [escaped "gen_lane\[$lane\].u_lane.u_gate_macro.u_cell"]]
    if {$gate eq "NULL"} {
        error "overflow flag: lane $lane has no macro branch gate"
    }
    set leaves {}
    foreach entry [buffered_nets [[$gate findITerm GCLK] getNet]] {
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
    set leaf [nearest_net $leaves [centre $flop]]
    if {$leaf eq ""} {
        error "overflow flag: lane $lane has no leaf net on its macro branch"
    }
    join_pin $flop CLK $leaf
    lappend ::overflow_spares [list $lane flop [$flop getName] [$flag getName]]

    # drop, beside the record FIFO
    set writer [centre [driver_of $record_write]]
    set counter [centre [driver_of $fifo_full]]
    set drop_place [list [expr {([lindex $writer 0] + [lindex $counter 0]) / 2}] [expr {([lindex $writer 1] + [lindex $counter 1]) / 2}]]
    lassign [and_pieces $lane drop [lindex [cover_term $lane drop $drop_place] 0] $drop_place] no_drop drop_form
    if {$drop_form eq "P"} {
        set no_drop [list [spare_gate $lane inv [list $no_drop] overflow_${lane}_no_drop $drop_place]]
    }

    # next state: not reset and (drop or (flag and not clear))
    # not clear is the OR of the pieces' NANDs: two ANDs merge in a NAND, and the last two NANDs meet the
    # flag in an OR-AND-invert
    set or_terms {}
    set ands {}
    foreach piece [lindex [cover_term $lane clear $site] 0] {
        lassign $piece copies form
        if {$form eq "N"} {
            lappend or_terms $copies
        } else {
            lappend ands $copies
        }
    }
    set count 0
    while {[llength $ands] >= 2} {
        set ands [lassign $ands first second]
        lappend or_terms [list [spare_gate $lane nand2 [list $first $second] overflow_${lane}_keep_[incr count] $site]]
    }
    if {[llength $ands]} {
        lappend or_terms [list [spare_gate $lane inv $ands overflow_${lane}_keep_[incr count] $site]]
    }
    while {[llength $or_terms] > 2} {
        set or_terms [lassign $or_terms first second]
        set both [spare_gate $lane nor2 [list $first $second] overflow_${lane}_keep_[incr count] $site]
        lappend or_terms [list [spare_gate $lane inv [list [list $both]] overflow_${lane}_keep_[incr count] $site]]
    }
    if {[llength $or_terms] == 2} {
        set no_hold [spare_gate $lane o21ai [concat $or_terms [list [list $flag]]] overflow_${lane}_no_hold $site]
    } else {
        set no_hold [spare_gate $lane nand2 [concat [list [list $flag]] $or_terms] overflow_${lane}_no_hold $site]
    }
    set resets [lmap entry $reset_nets {expr {[lindex $entry 1] ? [lindex $entry 0] : [continue]}}]
    set next [spare_gate $lane a21oi [list $no_drop [list $no_hold] $resets] overflow_${lane}_next [centre $flop]]
    join_pin $flop D $next

    # read bit 3: the flag where the access reads STATUS, since the old data is 0 there
    lassign [and_pieces $lane read [lindex [cover_term $lane read $site] 0] $site] select select_form
    set old_data [list [[$read_register findITerm D] getNet]]
    if {$select_form eq "P"} {
        set inputs [list $old_data [list $flag] $select]
    } else {
        set inputs [list [list $flag] $old_data $select]
    }
    set read_data [spare_gate $lane mux2 $inputs overflow_${lane}_read [centre $read_register]]
    join_pin $read_register D $read_data
    puts "overflow flag: lane $lane register [$flop getName] on [$leaf getName]"
}

set channel [open $build_dir/reports/overflow_spares.txt w]
puts $channel "lane function spare output"
foreach entry $::overflow_spares {
    puts $channel [join $entry " "]
}
close $channel
puts "overflow flag: [llength $::overflow_spares] spares in [llength $lanes] lanes, $overloads connections over a driver's limit"
