# The lane overflow flag (STATUS bit 3) in spare cells, for the metal-only change stage. Every net is
# found by a query: registers by name, terms by their function, the reset and the clock leaves by
# tracing. The flags and their logic are built in the nearest free spares and then placed again, with
# repeaters where a driver cannot take its load, by flow/patch_place.py.
set block [ord::get_db_block]
set patch_input_slew 0.4
set patch_slew_limit 0.48
set patch_design_slew_limit 0.52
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
    nand2 {{nand2 {A 0 B 1} Y 0} {o21ai {A1 0 B1 1} Y 10} {a21oi {A1 0 A2 1} Y 30}}
    nor2 {{nor2 {A 0 B 1} Y 0} {a21oi {A1 0 A2 0 B1 1} Y 30}}
    local_nand2 {{o21ai {A1 0 B1 1} Y 0} {a21oi {A1 0 A2 1} Y 10} {nand2 {A 0 B 1} Y 20}}
    inv {{inv {A 0} Y 0} {nand2 {A 0 B 0} Y 10} {xnor2 {A 0} Y 30} {nor2 {A 0} Y 30}}
    mux2 {{mux2 {A0 0 A1 1 S 2} X 0}}
    and2 {{mux2 {A1 0 S 1} X 0}}
    andn {{mux2 {A0 0 S 1} X 0}}
    a21oi {{a21oi {A1 0 A2 1 B1 2} Y 0}}
    o21ai {{o21ai {A1 0 A2 1 B1 2} Y 0}}
    xnor2 {{xnor2 {A 0 B 1} Y 0}}
}

# every function's spares and the pins of each input, for placing the patch again
# A flop that takes the AND of two signals through its scan multiplexer: the select (SCE) takes one, the
# scan data (SCD) the other, and D stays tied low. The patch's flops are on no scan chain.
set role_functions [dict create buffer {{buf {A 0} X} {mux2 {A0 0} X}} flop {{sdfxtp {D 0} Q}} \
    flop_and {{sdfxtp {SCD 0 SCE 1} Q}}]
dict for {function options} $spare_functions {
    dict set role_functions $function [lmap option $options {lrange $option 0 2}]
}
dict set role_functions local_nand2 [dict get $role_functions nand2]

proc role_option {function kind} {
    foreach option [dict get $::role_functions $function] {
        if {[lindex $option 0] eq $kind} {
            return $option
        }
    }
    error "overflow flag: no $kind gives $function"
}

# Spares held for one part of the patch (a lane's flag, the answer), by instance.
set reserved [dict create]

proc usable {inst owner} {
    if {![spare_is_free $inst]} {
        return 0
    }
    set name [$inst getName]
    return [expr {![dict exists $::reserved $name] || [dict get $::reserved $name] eq $owner}]
}

# holds free spares of the kinds listed in a group for an owner
proc reserve {group kinds owner} {
    foreach kind $kinds {
        foreach inst [dict get $::spares_by_kind $kind] {
            if {[string match "${::spare_prefix}g${group}_*" [$inst getName]] && [usable $inst $owner]
                    && ![dict exists $::reserved [$inst getName]]} {
                dict set ::reserved [$inst getName] $owner
                break
            }
        }
    }
}

set spares_by_kind [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}g\\d+_(\[a-z0-9\]+)_\\d+\$" [$inst getName] -> kind]} {
        dict lappend spares_by_kind $kind $inst
    }
}

# Loads, in fF: what each net carries now (its pins and its extracted wire at the slow corner), what the
# change adds, and what its driver takes before its output transition passes the limit, less a margin.
set wire_ff_per_um 0.2
# A tap on the design's own net cannot be repeated after routing, so its wire counts more.
set tap_ff_per_um 0.2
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
# A tap on the design's own net is short, and its transition reads below the model's at sign-off.
set design_limits [dict create]
foreach line [split [string trim [exec python3 flow/drive_limits.py $slow_lib {*}$masters \
        --slew $patch_input_slew --limit $patch_design_slew_limit]] \n] {
    dict set design_limits {*}$line
}
set added_load [dict create]

proc net_load {net} {
    set name [$net getName]
    set load [expr {[dict exists $::added_load $name] ? [dict get $::added_load $name] : 0.0}]
    if {[dict exists $::base_cap $name]} {
        set load [expr {$load + [dict get $::base_cap $name]}]
    } elseif {![dict exists $::new_nets $name]} {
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
    set driver [driver_of $net]
    set master [[$driver getMaster] getName]
    if {![dict exists $::drive_limits $master]} {
        error "overflow flag: no load limit for $master, the driver of [$net getName]"
    }
    set limit [dict get [expr {[is_spare $driver] ? $::drive_limits : $::design_limits}] $master]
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
    set added [expr {$per_um * [wire_to $net $point] + $::pin_ff}]
    if {![dict exists $::new_nets [$net getName]] && ![dict exists $::base_cap [$net getName]]} {
        dict set ::base_cap [$net getName] [expr {1000 * [get_property [get_nets [$net getName]] capacitance]}]
    }
    dict set ::added_load [$net getName] [expr {[net_load_added $net] + $added}]
    dict set ::joined_nets [$net getName] $net
    dict lappend ::joined [$net getName] [list $inst $pin $added]
    spare_connect $inst $pin $net
}
# joins a pin to the copy of a signal with the most room there, the others kept for the placement
proc join_copies {owner inst pin copies name} {
    set point [centre $inst]
    set brought [bring $owner $copies $point $name]
    set net [lindex [best_copy $brought $point] 0]
    join_pin $inst $pin $net
    dict set ::pin_copies "[$inst getName] $pin" [concat [list $net] [lmap copy $brought {expr {$copy eq $net ? [continue] : $copy}}]]
}
set joined [dict create]
set joined_nets [dict create]
set pin_copies [dict create]
set base_cap [dict create]

proc net_load_added {net} {
    return [expr {[dict exists $::added_load [$net getName]] ? [dict get $::added_load [$net getName]] : 0.0}]
}

# Spares that repeat a signal, by the pins that take it, the output, whether they invert and what a hop
# costs in um of wire: a buffer, in pairs an inverter or a NAND, and a multiplexer whose select and
# second input stay tied low, which is the slowest.
set hop_kinds {
    buf {{A} X 0 150}
    inv {{A} Y 1 150}
    nand2 {{A B} Y 1 150}
    mux2 {{A0} X 0 400}
}

# The copies of a signal, the one with the most room at the point first. Connections past their driver's
# load are mended later, by placement and repeaters planned for all of them together (place_patch).
proc bring {lane copies point name} {
    return [lsort -command [list compare_excess $point] $copies]
}

proc compare_excess {point a b} {
    set first [excess $a $point]
    set second [excess $b $point]
    return [expr {$first < $second ? -1 : $first > $second}]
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
        set copies [lindex $brought $index]
        set net [lindex [best_copy $copies $point] 0]
        join_pin $inst $pin $net
        dict set ::pin_copies "[$inst getName] $pin" [concat [list $net] [lmap copy $copies {expr {$copy eq $net ? [continue] : $copy}}]]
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
    # each piece's gates from the inputs; the two shallowest pieces of one form join first, so that the
    # tree stays balanced
    set depths [lmap piece $pieces {expr 0}]
    while {[llength $pieces] > 1} {
        set best ""
        for {set i 0} {$i < [llength $pieces]} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $pieces]} {incr j} {
                if {[lindex $pieces $i 1] ne [lindex $pieces $j 1]} continue
                set a [lindex $depths $i]
                set b [lindex $depths $j]
                set key [list [expr {max($a, $b)}] [expr {$a + $b}]]
                if {$best eq "" || [lindex $key 0] < [lindex $best 0 0]
                        || ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
                    set best [list $key $i $j]
                }
            }
        }
        if {$best eq ""} {
            set first [lsearch [lmap piece $pieces {lindex $piece 1}] N]
            lassign [lindex $pieces $first] net
            set inverted [spare_gate $lane inv [list $net] "overflow_${lane}_${name}_[incr count]" $place]
            set pieces [lreplace $pieces $first $first [list [list $inverted] P]]
            lset depths $first [expr {[lindex $depths $first] + 1}]
            continue
        }
        lassign $best key first second
        lassign [lindex $pieces $first] first_net first_form
        lassign [lindex $pieces $second] second_net
        set function [expr {$first_form eq "P" ? "nand2" : "nor2"}]
        set output [spare_gate $lane $function [list $first_net $second_net] "overflow_${lane}_${name}_[incr count]" $place]
        set depth [expr {[lindex $key 0] + 1}]
        set pieces [lreplace [lreplace $pieces $second $second] $first $first \
            [list [list $output] [expr {$first_form eq "P" ? "N" : "P"}]]]
        set depths [lreplace [lreplace $depths $second $second] $first $first $depth]
    }
    return [lindex $pieces 0]
}

# The AND of pieces needs an inverter only where the sum of their forms' weights (1 for an AND, 2 for a
# NAND) is a multiple of three: two ANDs make a NAND (1 + 1 = 2) and two NANDs an AND (2 + 2 = 4, 1 modulo
# three), so the sum modulo three never changes, and the result is an AND where it is 1, a NAND where 2.
# Pieces that the netlist has in both forms (a register and its complement) take the other form where that
# gives the wanted result (P, N or any) with no inverter. Returns the pieces, or nothing where no choice
# of at most two pieces does.
proc form_sum {pieces} {
    return [expr {[tcl::mathop::+ 0 {*}[lmap piece $pieces {expr {[lindex $piece 1] eq "P" ? 1 : 2}}]] % 3}]
}

proc settle_forms {group term pieces want} {
    set targets [dict get {P {1} N {2} any {1 2}} $want]
    if {[form_sum $pieces] in $targets} {
        return $pieces
    }
    set options {}
    set index 0
    foreach piece $pieces {
        lassign $piece copies form literals
        if {[llength $literals] && [dict exists $::cubes $group,$term]} {
            foreach cube [dict get $::cubes $group,$term] {
                lassign $cube cube_form cube_literals cube_copies
                if {$cube_form ne $form && [lsort $cube_literals] eq [lsort $literals]} {
                    lappend options [list $index [list $cube_copies $cube_form $cube_literals]]
                    break
                }
            }
        }
        incr index
    }
    foreach first $options {
        set tried [lreplace $pieces [lindex $first 0] [lindex $first 0] [lindex $first 1]]
        if {[form_sum $tried] in $targets} {
            return $tried
        }
    }
    foreach first $options {
        foreach second $options {
            if {[lindex $second 0] <= [lindex $first 0]} continue
            set tried [lreplace $pieces [lindex $first 0] [lindex $first 0] [lindex $first 1]]
            set tried [lreplace $tried [lindex $second 0] [lindex $second 0] [lindex $second 1]]
            if {[form_sum $tried] in $targets} {
                return $tried
            }
        }
    }
    return {}
}

# the settled pieces, or the pieces as they are (with an inverter) where none settle
proc settled {group term pieces want} {
    set result [settle_forms $group $term $pieces $want]
    return [expr {[llength $result] ? $result : $pieces}]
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
        lappend pieces [list $copies $form $literals]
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

# The terms, as in the patched RTL: a cluster dropped at a full record FIFO in each lane, and the command
# decoder's select of each lane by its lane code. The FIFO's write (a record written while the FIFO is not
# full) is looked for too: the drop is the record write XOR that write.
set terms [dict create drop {u_cluster.record_write u_fifo.row_count[4]} \
    write {u_cluster.record_write !u_fifo.row_count[4]}]
set cubes [dict create]
set dump_file $build_dir/reports/overflow_cone.txt
set dump [open $dump_file w]
foreach lane $lanes {
    set seeds {}
    foreach register [dict get $terms drop] {
        lappend seeds $register [lane_net $lane $register]
    }
    dump_cone $dump $lane $seeds
}
close $dump
find_cubes $dump_file $terms

set decoder_terms [dict create \
    status {!cfg_sram !cfg_addr[0] !cfg_addr[1] cfg_addr[2] !cfg_addr[3] !cfg_addr[4] !cfg_addr[5] !cfg_addr[6] !cfg_addr[7] !cfg_addr[8]} \
    control {cfg_write !cfg_sram !cfg_addr[0] !cfg_addr[1] !cfg_addr[2] !cfg_addr[3] !cfg_addr[4] !cfg_addr[5] !cfg_addr[6] !cfg_addr[7] !cfg_addr[8]} \
    access {!cfg_sram !cfg_addr[0] !cfg_addr[1] !cfg_addr[3] !cfg_addr[4] !cfg_addr[5] !cfg_addr[6] !cfg_addr[7] !cfg_addr[8]} \
    status_rest {cfg_addr[2]} \
    control_rest {cfg_write !cfg_addr[2]}]
foreach lane $lanes {
    dict set decoder_terms select$lane [lmap bit {0 1 2} {
        expr {($lane >> $bit) & 1 ? "lane_code\[$bit\]" : "!lane_code\[$bit\]"}
    }]
}
set seeds {}
foreach register {cfg_write cfg_sram cfg_addr[0] cfg_addr[1] cfg_addr[2] cfg_addr[3] cfg_addr[4] cfg_addr[5] cfg_addr[6]
        cfg_addr[7] cfg_addr[8] lane_code[0] lane_code[1] lane_code[2]} {
    set net [$block findNet [escaped "u_command_decoder.$register"]]
    if {$net eq "NULL"} {
        error "overflow flag: the command decoder has no net $register"
    }
    lappend seeds $register $net
}
set dump_file $build_dir/reports/overflow_decoder_cone.txt
set dump [open $dump_file w]
dump_cone $dump decoder $seeds
close $dump
find_cubes $dump_file $decoder_terms
set terms [dict merge $terms $decoder_terms]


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

# The copies of a signal that run out to the lanes start no chain: those within reach of the point, or all.
proc near_copies {copies point} {
    set near [lmap net $copies {expr {[wire_to $net $point] <= $::near_reach ? $net : [continue]}}]
    return [expr {[llength $near] ? $near : $copies}]
}
set near_reach 300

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
proc strong_copy {lane piece name {want any}} {
    lassign $piece copies form
    set driver [driver_of [lindex $copies 0]]
    if {[dict get $::drive_limits [[$driver getMaster] getName]] >= $::strong_ff && $want in [list any $form]} {
        return $piece
    }
    set best ""
    foreach {kind pins} $::hop_kinds {
        # a wanted form takes only the driver that gives it
        if {$want ne "any" && ([lindex $pins 2] ? ($form eq "P" ? "N" : "P") : $form) ne $want} continue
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
# decoder's own registers do, but none that clocks a register on a port's path: its offset from the mean
# arrival is held to a limit.
proc port_flops {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
            dict set found [get_full_name [get_nets -of_objects $clock_pin]] 1
        }
    }
    return [dict keys $found]
}
set port_leaves [concat \
    [port_flops [get_fanout -from [get_ports {lane_high[*] lane_low[*] lane_valid[*] lane_first[*] up_ready}] \
        -endpoints_only -flat -trace_arcs all]] \
    [port_flops [get_fanin -to [get_ports {up_data[*] up_valid}] -startpoints_only -flat -trace_arcs all]]]
set clock_leaves [lmap entry [clock_leaves [$block findNet clk]] {
    expr {[[lindex $entry 0] getName] in $port_leaves ? [continue] : $entry}
}]

# A spare flop of the group, the free one nearest the place, as the decoder's register of the name.
proc decoder_register {owner name group place {function flop}} {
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
    lappend ::overflow_spares [list $owner $function [$flop getName] [$net getName]]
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

# A term's pieces at a point: one net for the whole term where a copy reaches, else the cover.
proc term_pieces {group term point} {
    foreach form {P N} {
        foreach cube [dict get $::cubes $group,$term] {
            lassign $cube cube_form literals copies
            if {$cube_form eq $form && [llength $literals] == [llength [dict get $::terms $term]]
                    && [lindex [best_copy $copies $point] 1] <= 0} {
                return [list [list $copies $form $literals]]
            }
        }
    }
    return [lindex [cover_term $group $term $point] 0]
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
# spare multiplexer (the data where the flop is low, else 1).
set answer_register [$block findInst [escaped {u_command_decoder.lane_rdata[3]$_DFF_P_}]]
if {$answer_register eq "NULL"} {
    error "overflow flag: the decoder has no answer register for bit 3"
}
set answer_site [centre $answer_register]
lassign [group_place {sdfxtp mux2} $answer_site answer] answer_group answer_place
reserve $answer_group {sdfxtp mux2} answer
lassign [decoder_register answer overflow_answer $answer_group $answer_place] held_flop answer_held
join_pin $held_flop CLK [[$answer_register findITerm CLK] getNet]
set old_answer [list [[$answer_register findITerm D] getNet]]
set answer_data [spare_gate answer mux2 [list $old_answer [list $answer_held] [list $answer_held]] overflow_answer_data $answer_place]
join_pin $answer_register D $answer_data

set fifo_places [dict create]
foreach lane $lanes {
    set writer [centre [driver_of [lane_net $lane u_cluster.record_write]]]
    set counter [centre [driver_of [lane_net $lane {u_fifo.row_count[4]}]]]
    dict set fifo_places $lane [list [expr {([lindex $writer 0] + [lindex $counter 0]) / 2}] \
        [expr {([lindex $writer 1] + [lindex $counter 1]) / 2}]]
}

# The decodes of a CONTROL write and of a STATUS read, from the access bus, which the decoder buffers
# across the core; the STATUS read is registered. The two share every literal but the address's bit 2 and
# the write (a lane register, not an SRAM, at address 0x000 or 0x004): that part is made once, as an AND,
# since spares are fewest beside the decoder. The STATUS read's flop takes the AND of it and bit 2 in its
# scan multiplexer; the CONTROL write is the NAND of it and the NAND of the write and the complement of
# bit 2, an AND, with no inverter.
lassign [group_place {sdfxtp nand2 nand2 nor2 inv} $bus_place bus] group place
set access [and_pieces bus access [settled decoder access [lindex [cover_term decoder access $place] 0] P] $place]
set bit [settle_forms decoder status_rest [lindex [cover_term decoder status_rest $place] 0] P]
if {[lindex $access 1] eq "P" && [llength $bit] == 1} {
    lassign [decoder_register bus status_read $group $place flop_and] flop registered
    join_copies bus $flop SCD [lindex $access 0] overflow_bus_status_read_in
    join_copies bus $flop SCE [lindex $bit 0 0] overflow_bus_status_read_bit
} else {
    set piece [and_pieces bus status [settled decoder status_rest \
        [concat [list $access] [lindex [cover_term decoder status_rest $place] 0]] P] $place]
    if {[lindex $piece 1] eq "N"} {
        set piece [list [list [spare_gate bus inv [list [lindex $piece 0]] overflow_bus_status_read_d $place]] P]
    }
    lassign [decoder_register bus status_read $group $place] flop registered
    join_pin $flop D [lindex [bring bus [lindex $piece 0] [centre $flop] overflow_bus_status_read_in] 0]
}
name_signal status_read [strong_copy bus [list [list $registered] P] overflow_bus_status_read]
set piece [and_pieces bus control [settled decoder control_rest \
    [concat [list $access] [lindex [cover_term decoder control_rest $place] 0]] P] $place]
# The write's tree carries it as an AND, so that each lane's clear is one NAND with its request.
name_signal control_write [strong_copy bus $piece overflow_bus_control_write P]

# groups within the way of the point, left to the decode and the answer
proc core_groups {point reach} {
    set groups {}
    foreach inst [dict get $::spares_by_kind sdfxtp] {
        if {[distance [centre $inst] $point] <= $reach && [regexp {_g(\d+)_} [$inst getName] -> group]} {
            lappend groups $group
        }
    }
    return [lsort -unique $groups]
}
set core_um 120

# Each lane's flag and clear register take a group on the core clock beside the lane's record FIFO: the
# drop there, the clear (keep, the NAND of the lane's request and the CONTROL write's decode, low at
# stage 0 of the write) and the next state, not reset and (drop or (flag and keep)). The flag leaves
# through a strong driver for the answer.
set home_kinds {sdfxtp sdfxtp nand2 a21oi o21ai}
set homes [dict create]
set core_groups [core_groups $answer_site $core_um]
foreach lane $lanes {
    lassign [group_place $home_kinds [dict get $fifo_places $lane] $lane $core_groups] group place
    reserve $group $home_kinds $lane
    dict set homes $lane [list $group $place]
}
distribute bus control_write [carriers control_write] [lmap lane $lanes {list $lane [lindex [dict get $homes $lane] 1]}] \
    overflow_bus_control_write_tree

set resets [lmap entry $reset_nets {expr {[lindex $entry 1] ? [lindex $entry 0] : [continue]}}]
set flags [dict create]
foreach lane $lanes {
    lassign [dict get $homes $lane] group place
    lassign [decoder_register $lane overflow\[$lane\] $group $place] flop flag
    lassign [decoder_register $lane overflow_keep\[$lane\] $group $place] keep_flop keep
    set site [centre $flop]

    # Where a piece of the drop cannot reach the flag's group, the complement of the drop is the XNOR of
    # the record write and the FIFO's write, whose nets drive more.
    lassign [cover_term $lane drop $site] pieces over
    set piece ""
    if {$over > 0 && [dict exists $::cubes $lane,write]} {
        set writes [lmap cube [dict get $::cubes $lane,write] {
            expr {[lindex $cube 0] eq "P" && [llength [lindex $cube 1]] == 2 ? [lindex $cube 2] : [continue]}
        }]
        set records [lmap cube [dict get $::cubes $lane,drop] {
            expr {[lindex $cube 0] eq "P" && [lindex $cube 1] eq "u_cluster.record_write" ? [lindex $cube 2] : [continue]}
        }]
        if {[llength $writes] && [llength $records]} {
            set piece [list [list [spare_gate $lane xnor2 [list [lindex $records 0] [lindex $writes 0]] \
                overflow_${lane}_no_drop $site]] N]
            puts "overflow flag: lane $lane drop from the FIFO's write ([[lindex $writes 0 0] getName])"
        }
    }
    if {$piece eq ""} {
        set piece [and_pieces $lane drop [settled $lane drop $pieces N] $site]
    }
    if {[lindex $piece 1] eq "P"} {
        set piece [list [list [spare_gate $lane inv [list [lindex $piece 0]] overflow_${lane}_no_drop $site]] N]
    }
    set no_hold [spare_gate $lane local_nand2 [list [list $flag] [list $keep]] overflow_${lane}_no_hold $site]
    set next [spare_gate $lane a21oi [list [lindex $piece 0] [list $no_hold] $resets] overflow_${lane}_next $site]
    join_pin $flop D $next

    set request [list [decoder_copies cfg_request\[$lane\] 1] P]
    lassign [and_pieces $lane keep [list $request [signal_piece control_write]] $site] keep_next keep_form
    if {$keep_form eq "P"} {
        set keep_next [list [spare_gate $lane inv [list $keep_next] overflow_${lane}_keep_in $site]]
    }
    join_pin $keep_flop D [lindex [bring $lane $keep_next [centre $keep_flop] overflow_${lane}_keep_d] 0]

    dict set flags $lane [strong_copy $lane [list [list $flag] P] overflow_${lane}_flag_out]
}

# Beside the answer register: each flag where the decoder selects its lane, no lane read with its flag
# set, complemented, and that from a STATUS read into the answer's flop. The reads take the forms that
# need no inverter and leave "no lane read" a NAND, so that "some lane read" is an AND, and the STATUS
# read joins it in a spare multiplexer as an AND gate.
set choices {}
foreach lane $lanes {
    set pieces [list [dict get $flags $lane] {*}[term_pieces decoder select$lane $answer_place]]
    set options [dict create]
    foreach want {P N} {
        set settled_pieces [settle_forms decoder select$lane $pieces $want]
        if {[llength $settled_pieces]} {
            dict set options $want $settled_pieces
        }
    }
    if {![dict size $options]} {
        dict set options [expr {[form_sum $pieces] == 1 ? "P" : "N"}] $pieces
    }
    lappend choices $options
}
# each read's form as a piece of "no lane read" is the other one (weight 2 for a read made as an AND)
set best_forms ""
foreach options $choices {
    set next {}
    foreach forms [expr {[llength $best_forms] ? $best_forms : [list {}]}] {
        foreach want [dict keys $options] {
            lappend next [concat $forms $want]
        }
    }
    set best_forms $next
}
set chosen [lindex $best_forms 0]
foreach forms $best_forms {
    if {[tcl::mathop::+ 0 {*}[lmap form $forms {expr {$form eq "P" ? 2 : 1}}]] % 3 == 2} {
        set chosen $forms
        break
    }
}
set reads {}
foreach lane $lanes options $choices want $chosen {
    lassign [and_pieces answer read$lane [dict get $options $want] $answer_place] read read_form
    lappend reads [list $read [expr {$read_form eq "P" ? "N" : "P"}]]
}
lassign [and_pieces answer none $reads $answer_place] none none_form
set any [list $none [expr {$none_form eq "P" ? "N" : "P"}]]
if {[lindex $any 1] eq "P"} {
    # the answer's flop takes the AND of some lane read and the STATUS read in its scan multiplexer
    set held ""
} else {
    lassign [and_pieces answer held [list $any [signal_piece status_read]] $answer_place] held held_form
    if {$held_form eq "N"} {
        set held [list [spare_gate answer inv [list $held] overflow_answer_held_in $answer_place]]
    }
}
if {$held eq ""} {
    set ::overflow_spares [lmap entry $::overflow_spares {
        expr {[lindex $entry 2] eq [$held_flop getName] ? [lreplace $entry 1 1 flop_and] : $entry}
    }]
    join_copies answer $held_flop SCD [lindex $any 0] overflow_answer_flop_in
    join_copies answer $held_flop SCE [lindex [signal_piece status_read] 0] overflow_answer_flop_read
} else {
    join_pin $held_flop D [lindex [bring answer $held [centre $held_flop] overflow_answer_flop_in] 0]
}

# The patch's spares are placed again by flow/patch_place.py, over the same load model, and the
# connections still past their driver's load move behind repeaters.
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_point {point} {
    return [format {[%.2f, %.2f]} {*}$point]
}

proc place_patch {fixed} {
    global build_dir
    set block [ord::get_db_block]
    set cells [dict create]
    foreach entry $::overflow_spares {
        dict set cells [lindex $entry 2] 1
    }
    set spares {}
    foreach kind {buf mux2 inv nand2 nor2 a21oi o21ai xor2 xnor2 sdfxtp} {
        foreach inst [dict get $::spares_by_kind $kind] {
            if {![spare_is_free $inst] && ![dict exists $cells [$inst getName]]} continue
            set limit [dict get $::drive_limits [[$inst getMaster] getName]]
            set fields [list "\"name\": [json_string [$inst getName]]" "\"kind\": \"$kind\"" \
                "\"at\": [json_point [centre $inst]]" [format {"limit": %.2f} $limit]]
            if {[dict exists $::hop_kinds $kind] && $limit >= $::strong_ff} {
                lassign [dict get $::hop_kinds $kind] inputs output inverts hop
                lappend fields "\"repeater\": 1" [format {"pin_ff": %.2f} [expr {$::pin_ff * [llength $inputs]}]] \
                    "\"inverts\": $inverts" "\"hop\": $hop"
            }
            lappend spares "{[join $fields {, }]}"
        }
    }
    set nets [dict create]
    set cell_lines {}
    set functions [dict create]
    foreach entry $::overflow_spares {
        dict set functions [lindex $entry 2] [expr {[lindex $entry 1] eq "local_nand2" ? "nand2" : [lindex $entry 1]}]
    }
    dict for {name flag} $cells {
        set inst [$block findInst $name]
        regexp {_g\d+_([a-z0-9]+)_\d+$} $name -> kind
        set function [dict get $functions $name]
        lassign [role_option $function $kind] kind pinmap output
        set out [[$inst findITerm $output] getNet]
        set out [expr {$out in {"" NULL} ? "" : [$out getName]}]
        if {$out ne ""} {
            dict set nets $out [$block findNet $out]
        }
        set roles [dict create]
        foreach {pin role} $pinmap {
            dict set roles $role $pin
        }
        set input_lines {}
        dict for {role pin} $roles {
            set net [[$inst findITerm $pin] getNet]
            set copies [expr {[dict exists $::pin_copies "$name $pin"] ? [dict get $::pin_copies "$name $pin"] : [list $net]}]
            foreach copy $copies {
                dict set nets [$copy getName] $copy
            }
            lappend input_lines [format {{"role": %d, "copies": [%s]}} $role \
                [join [lmap copy $copies {json_string [$copy getName]}] ", "]]
        }
        lappend cell_lines [format {{"name": %s, "function": "%s", "fixed": %d, "out": %s, "inputs": [%s]}} \
            [json_string $name] $function [expr {$name in $fixed}] [json_string $out] [join $input_lines ", "]]
    }
    set function_lines {}
    dict for {function options} $::role_functions {
        set option_lines [lmap option $options {
            lassign $option kind pinmap output
            set roles [dict create]
            foreach {pin role} $pinmap {
                dict lappend roles $role [json_string $pin]
            }
            format {{"kind": "%s", "out": "%s", "roles": {%s}}} $kind $output \
                [join [lmap {role pins} $roles {format {"%d": [%s]} $role [join $pins ", "]}] ", "]
        }]
        lappend function_lines [format {"%s": [%s]} $function [join $option_lines ", "]]
    }
    set net_lines {}
    dict for {name net} $nets {
        set new [dict exists $::new_nets $name]
        set pins {}
        set driver_at null
        set limit 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $cells [$inst getName]]} continue
            if {[$iterm isOutputSignal]} {
                set driver_at [json_point [centre $inst]]
                set limit [dict get $::design_limits [[$inst getMaster] getName]]
            } else {
                lappend pins [json_point [centre $inst]]
            }
        }
        set cap [expr {$new ? 0.0 : [dict exists $::base_cap $name] ? [dict get $::base_cap $name]
            : 1000 * [get_property [get_nets $name] capacitance]}]
        lappend net_lines [format {%s: {"new": %d, "cap": %.2f, "limit": %.2f, "driver_at": %s, "pins": [%s]}} \
            [json_string $name] $new $cap $limit $driver_at [join $pins ", "]]
    }
    set macros [lmap box $::macro_boxes {format {[%s]} [join $box ", "]}]
    set leaf_points {}
    foreach entry $::clock_leaves {
        lassign $entry net positive points
        if {$positive} {
            lappend leaf_points {*}[lmap point $points {json_point $point}]
        }
    }
    set problem $build_dir/reports/overflow_place.json
    set channel [open $problem w]
    puts $channel [format {{"wire_ff_per_um": %s, "tap_ff_per_um": %s, "pin_ff": %s, "tap_ff": %s, "strong_ff": %s, "reserve_ff": %s, "cluster_um": %s,
"fill": %s, "congestion_um": %s, "macros": [%s], "leaf_points": [%s],
"spares": [%s],
"functions": {%s},
"cells": [%s],
"nets": {%s}}} $::wire_ff_per_um $::tap_ff_per_um $::pin_ff $::plan_tap_ff $::strong_ff $::plan_reserve_ff $::plan_cluster_um $::hop_fill \
        $::plan_congestion_um [join $macros ", "] [join $leaf_points ", "] [join $spares ",\n"] [join $function_lines ",\n"] [join $cell_lines ",\n"] [join $net_lines ",\n"]]
    close $channel
    # The search takes minutes, so a plan found before for the same problem is taken from flow/plans.
    set plan $build_dir/reports/overflow_place.txt
    set digest [lindex [exec sha256sum $problem] 0]
    set kept flow/plans/[file tail $build_dir].txt
    set header ""
    if {[file exists $kept]} {
        set channel [open $kept]
        gets $channel header
        close $channel
    }
    if {[string match "*sha256 $digest:*" $header]} {
        file copy -force $kept $plan
        puts "overflow flag: placement from $kept"
    } else {
        puts [exec python3 flow/patch_place.py $problem $plan]
    }

    # moves: every old spare is set free before the new ones take its connections
    set channel [open $plan]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set functions [dict create]
    foreach entry $::overflow_spares {
        dict set functions [lindex $entry 2] [expr {[lindex $entry 1] eq "local_nand2" ? "nand2" : [lindex $entry 1]}]
    }
    set moves {}
    foreach line $lines {
        set fields [split $line " "]
        if {[lindex $fields 0] ne "move"} continue
        lassign $fields word old new
        set inst [$block findInst $old]
        regexp {_g\d+_([a-z0-9]+)_\d+$} $old -> kind
        set function [dict get $functions $old]
        lassign [role_option $function $kind] kind pinmap output
        set role_nets [dict create]
        foreach {pin role} $pinmap {
            dict set role_nets $role [[$inst findITerm $pin] getNet]
        }
        set clock [expr {[string match flop* $function] ? [[$inst findITerm CLK] getNet] : ""}]
        lappend moves [list $old $new $function $role_nets [[$inst findITerm $output] getNet] $clock]
    }
    set renamed [dict create]
    foreach move $moves {
        spare_release [$block findInst [lindex $move 0]]
        dict set renamed [lindex $move 0] [lindex $move 1]
    }
    foreach move $moves {
        lassign $move old new function role_nets out clock
        set inst [$block findInst $new]
        regexp {_g\d+_([a-z0-9]+)_\d+$} $new -> kind
        lassign [role_option $function $kind] kind pinmap output
        foreach {pin role} $pinmap {
            spare_connect $inst $pin [dict get $role_nets $role]
        }
        spare_connect $inst $output $out
        if {$clock ne ""} {
            if {[lsearch -index 0 $::clock_leaves $clock] >= 0} {
                set clock [nearest_net $::clock_leaves [centre $inst]]
            }
            spare_connect $inst CLK $clock
        }
    }
    set ::overflow_spares [lmap entry $::overflow_spares {
        expr {[dict exists $renamed [lindex $entry 2]] ? [lreplace $entry 2 2 [dict get $renamed [lindex $entry 2]]] : $entry}
    }]

    set renamed_back [dict create]
    dict for {old new} $renamed {
        dict set renamed_back $new $old
    }
    set count 0
    foreach line $lines {
        set fields [split $line " "]
        switch [lindex $fields 0] {
            copy {
                lassign $fields word name role net
                regexp {_g\d+_([a-z0-9]+)_\d+$} $name -> kind
                set function [dict get $functions [expr {[dict exists $renamed_back $name] ? [dict get $renamed_back $name] : $name}]]
                foreach {pin index} [lindex [role_option $function $kind] 1] {
                    if {$index == $role} {
                        spare_connect [$block findInst $name] $pin [$block findNet $net]
                    }
                }
            }
            chain {
                set signal [$block findNet [lindex $fields 1]]
                set step 0
                incr count
                foreach name [lrange $fields 3 end] {
                    set inst [$block findInst $name]
                    regexp {_g\d+_([a-z0-9]+)_\d+$} $name -> kind
                    lassign [dict get $::hop_kinds $kind] inputs output inverts
                    foreach pin $inputs {
                        spare_connect $inst $pin $signal
                    }
                    set signal [new_net overflow_repeat_${count}_[incr step]]
                    spare_connect $inst $output $signal
                    lappend ::overflow_spares [list repeat [expr {$inverts ? "inv" : "buffer"}] $name [$signal getName]]
                }
                foreach member [split [lindex $fields 2] ,] {
                    lassign [split $member :] name pin
                    spare_connect [$block findInst $name] $pin $signal
                }
            }
            failed {
                puts "overflow flag: [lindex $fields 1] keeps [llength [split [lindex $fields 2] ,]] sinks past its driver's load"
                incr ::overloads
            }
        }
    }
}
set plan_reserve_ff 12.0
set plan_tap_ff 10.0
set plan_cluster_um 250
set plan_congestion_um 300
place_patch {}

# Each flag register then joins the nearest leaf whose driver keeps its transition within 0.24 ns at
# the slow corner with the register's way to it added (0.2 fF a um of new wire and 3 fF for the pin):
# sign-off holds a clock pin to 150 ps at the typical corner, which the leaves reach at about 0.25 ns at
# the slow one, and a leaf of a small buffer cannot take a register from far away. Registers of one group
# share their way, so each is counted alone. Where no leaf keeps that, the one least past it.
set leaf_masters [lsort -unique [lmap entry $clock_leaves {
    expr {[llength [lindex $entry 2]] ? [[[driver_of [lindex $entry 0]] getMaster] getName] : [continue]}
}]]
set leaf_limits [dict create]
foreach line [split [string trim [exec python3 flow/drive_limits.py $slow_lib {*}$leaf_masters \
        --slew 0.2 --limit 0.24]] \n] {
    dict set leaf_limits {*}$line
}
foreach entry $::overflow_spares {
    if {![string match flop* [lindex $entry 1]]} continue
    set inst [$block findInst [lindex $entry 2]]
    set clock [[$inst findITerm CLK] getNet]
    if {[lsearch -index 0 $clock_leaves $clock] < 0} continue
    set point [centre $inst]
    set best ""
    foreach leaf $clock_leaves {
        lassign $leaf net positive points
        if {!$positive || ![llength $points]} continue
        set way [tcl::mathfunc::min {*}[lmap other $points {distance $point $other}]]
        set name [$net getName]
        set added [expr {$wire_ff_per_um * $way + $pin_ff}]
        set load [expr {1000 * [get_property [get_nets $name] capacitance] + $added}]
        set past [expr {max(0.0, $load / [dict get $leaf_limits [[[driver_of $net] getMaster] getName]] - 1.0)}]
        if {$best eq "" || $past < [lindex $best 3] || ($past == [lindex $best 3] && $way < [lindex $best 1])} {
            set best [list $net $way $added $past]
        }
    }
    lassign $best net way added past
    if {$past > 0} {
        puts [format "overflow flag: %s joins %s, %.0f%% past its leaf's load" [$inst getName] [$net getName] [expr {100 * $past}]]
    }
    if {$net ne $clock} {
        spare_connect $inst CLK $net
        puts "overflow flag: [$inst getName] joins [$net getName] in place of [$clock getName]"
    }
}

set channel [open $build_dir/reports/overflow_spares.txt w]
puts $channel "lane function spare output"
foreach entry $::overflow_spares {
    puts $channel [join $entry " "]
}
close $channel
puts "overflow flag: [llength $::overflow_spares] spares in [llength $lanes] lanes and the decode, $overloads connections over a driver's limit"
