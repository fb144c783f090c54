source flow/settings.tcl
source flow/scan.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}
proc um {dbu} {
    return [expr {double($dbu) / $::units}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# utilization of the core by cells, taps and macros
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {[$master isBlock]} {
        lappend macros $inst
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
lassign $utilization_window least most
if {$utilization < $least || $utilization > $most} {
    fail [format "utilization %.3f outside %.2f to %.2f" $utilization $least $most]
}
if {[um [$die dx]] * [um [$die dy]] > $max_die_area_um2} {
    fail [format "die of %.0f um2 over %.0f" [expr {[um [$die dx]] * [um [$die dy]]}] $max_die_area_um2]
}
set ratio [expr {[um [$core dx]] / [um [$core dy]]}]
if {abs($ratio - $aspect_width) > 0.01} {
    fail [format "core ratio %.3f, not %.2f" $ratio $aspect_width]
}

# macros: orientation, status, core and halo
set halo [expr {round($macro_halo * $units)}]
set keepouts {}
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ne "R0"} {
        fail "$name in orientation [$inst getOrient], not N"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lappend keepouts [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
if {[llength $macros] != 2 * [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] lane_valid*]]} {
    fail "[llength $macros] macros for [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] lane_valid*]] lanes"
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] within the halo of $name"
            }
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            fail "row [$row getName] enters the halo of $name"
        }
    }
}
if {$intruders > 5} {
    fail "$intruders cells within macro halos in all"
}

# macro rows and channels
set row_spans {}
set rows_right 0
foreach inst $macros {
    set box [$inst getBBox]
    set rows_right [expr {max($rows_right, [$box xMax])}]
    if {[lsearch -exact -index 0 $row_spans [$box yMin]] < 0} {
        lappend row_spans [list [$box yMin] [$box yMax]]
    }
}
set row_spans [lsort -integer -index 0 $row_spans]

# pins by interface and edge
proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set die [[ord::get_db_block] getDieArea]
        set edge inside
        if {[$box xMin] <= [$die xMin]} { set edge west }
        if {[$box xMax] >= [$die xMax]} { set edge east }
        if {[$box yMin] <= [$die yMin]} { set edge south }
        if {[$box yMax] >= [$die yMax]} { set edge north }
        return [list $edge $x $y [$layer getName]]
    }
    return {unplaced 0 0 none}
}
set signal_top [lindex [split $signal_layers -] 1]
set signal_top_level [[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel]
set lane_spans [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_place $bterm] edge x y layer
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $signal_top_level} {
        fail "pin $name on $layer, above $signal_top"
    }
    switch -glob -- $name {
        lane_* {
            regexp {\[([0-9]+)\]} $name -> bit
            set lane [expr {[string match lane_valid* $name] || [string match lane_first* $name] ? $bit : $bit / 14}]
            set row [expr {$lane / 2}]
            set low [expr {$row == 0 ? [$core yMin] : [lindex $row_spans $row-1 1]}]
            set high [lindex $row_spans $row 0]
            if {$edge ne "west" || $y < $low || $y > $high} {
                fail "pin $name at $edge [um $x] [um $y], not on the west edge beside the channel of lane $lane"
            }
            dict lappend lane_spans $lane $y
        }
        up_* {
            if {$edge ne "east" || [um $y] > $uplink_span} {
                fail "pin $name at $edge [um $x] [um $y], not on the southern [format %.0f $uplink_span] um of the east edge"
            }
        }
        cmd_* {
            if {$edge ne "north" || $x < $rows_right} {
                fail "pin $name at $edge [um $x] [um $y], not on the north edge over the east strip"
            }
        }
        scan_* {
            if {$edge ne "north" || [um $x] > $north_split * $die_width} {
                fail "pin $name at $edge [um $x] [um $y], not on the western part of the north edge"
            }
        }
        clk - rst_n {
            if {$edge ne "north" || abs([um $x] - $die_width / 2) > 2 * $clock_pin_spacing} {
                fail "pin $name at $edge [um $x] [um $y], not at the north centre"
            }
        }
        default {
            fail "pin $name has no interface"
        }
    }
}

# Each lane's pins lie together, in order of lanes up the west edge.
set previous_top -1
foreach lane [lsort -integer [dict keys $lane_spans]] {
    set ys [lsort -integer [dict get $lane_spans $lane]]
    if {[lindex $ys 0] < $previous_top} {
        fail "pins of lane $lane interleave with the lane below"
    }
    set previous_top [lindex $ys end]
}

# routing layers
if {$signal_layers ne "met1-met4" || [lsort $supply_layers] ne {met4 met5}} {
    fail "flow settings route signals on $signal_layers and supplies on $supply_layers"
}
foreach net [$block getNets] {
    set special [$net isSpecial]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            # via stacks from met1 to met4 leave small met2 and met3 landings
            if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
            set layer [[$box getTechLayer] getName]
            if {$special && $layer ni [concat met1 $supply_layers]} {
                fail "supply [$net getName] has wiring on $layer"
                break
            }
        }
    }
    set wire [$net getWire]
    if {!$special && $wire ne "NULL" && $wire ne ""} {
        foreach {layer} [odb::dbWire_getLayers $wire] {
            if {[$layer getRoutingLevel] > $signal_top_level} {
                fail "signal [$net getName] is routed on [$layer getName]"
            }
        }
    }
}
foreach inst $macros {
    foreach pin {vccd1 vssd1} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || $net eq "" || ![$net isSpecial]} {
            fail "[$inst getName]/$pin is not on a supply net"
        }
    }
}

# spare cells
# Each group holds the whole mix and one tie cell, every spare input is on its group's tie net, and
# every register lies within the reach of a group's centre, counted along the axes as wires run.
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(g\\d+)_(\\w+)_\\d+\$" [$inst getName] -> group kind]} continue
    dict lappend groups $group $inst
}
set wanted_mix [dict create tie 1]
foreach {master number} $spare_mix {
    regexp {__([a-z0-9]+)_[0-9]+$} $master -> kind
    dict set wanted_mix $kind $number
}
set centres {}
dict for {group insts} $groups {
    set mix [dict create]
    set sum_x 0.0
    set sum_y 0.0
    set tie_net ""
    foreach inst $insts {
        regexp "^${spare_prefix}g\\d+_(\\w+)_\\d+\$" [$inst getName] -> kind
        dict incr mix $kind
        if {$kind eq "tie"} {
            set tie_net [[$inst findITerm LO] getNet]
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    if {[lsort -stride 2 $mix] ne [lsort -stride 2 $wanted_mix]} {
        fail "spare group $group holds $mix, not $wanted_mix"
    }
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ($tie_net in {"" NULL} || [$iterm getNet] ne $tie_net)} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not tied by its group"
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ni {"" NULL} && [$iterm getNet] ne $tie_net} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
            }
        }
    }
    lappend centres [list $group [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
if {![llength $centres]} {
    fail "no spare cell group"
}
set worst_reach 0.0
set worst_register ""
foreach inst [scan_flops] {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest Inf
    foreach centre $centres {
        lassign $centre group centre_x centre_y
        set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    if {$nearest > $worst_reach} {
        set worst_reach $nearest
        set worst_register [$inst getName]
    }
}
if {$worst_reach > $spare_reach} {
    fail [format "register %s lies %.1f um from the nearest spare group, over %.0f" $worst_register $worst_reach $spare_reach]
}
puts [format "spare cells: %d groups, farthest register %.1f um from a group (%s)" [llength $centres] $worst_reach $worst_register]

# No group stands in the gap between a lane's two macros, unless listed with its reason. A test clears
# the list through SPARE_GAP_EXCEPTIONS.
if {[info exists ::env(SPARE_GAP_EXCEPTIONS)]} {
    set spare_gap_exceptions $::env(SPARE_GAP_EXCEPTIONS)
}
set lane_gaps {}
foreach left $macros {
    foreach right $macros {
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        set width [expr {[$right_box xMin] - [$left_box xMax]}]
        if {[$left_box yMin] != [$right_box yMin] || $width <= 0 || [um $width] > $spare_keepout_gap} continue
        set gap "the gap east of [$left getName]"
        if {[regexp {lane\\?\[([0-9]+)\\?\]} [$left getName] -> lane]} {
            set gap "the lane $lane gap"
        }
        lappend lane_gaps [list $gap [$left_box xMax] [expr {min([$left_box yMin], [$right_box yMin])}] \
            [$right_box xMin] [expr {max([$left_box yMax], [$right_box yMax])}]]
    }
}
set gap_groups {}
dict for {group insts} $groups {
    foreach lane_gap $lane_gaps {
        lassign $lane_gap gap x0 y0 x1 y1
        set inside 0
        foreach inst $insts {
            set box [$inst getBBox]
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                incr inside
            }
        }
        if {!$inside} continue
        lappend gap_groups $group
        set text "spare group $group stands in $gap ($inside of [llength $insts] cells)"
        if {[dict exists $spare_gap_exceptions $group]} {
            puts "listed exception: $text, [dict get $spare_gap_exceptions $group]"
        } else {
            fail $text
        }
    }
}
dict for {group reason} $spare_gap_exceptions {
    if {$group ni $gap_groups} {
        puts "listed exception: spare group $group stands in no lane gap"
    }
}
puts "spare cells: lane gaps [llength $lane_gaps], groups in them [llength $gap_groups], listed exceptions [dict size $spare_gap_exceptions]"

# scan chains

# Repair puts buffers, inverter pairs and delay cells on scan paths; the shift simulation checks the
# polarity, so here they are only passed through.
proc is_repeater {inst} {
    return [regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_} [[$inst getMaster] getName]]
}

# Whether a net reaches scan_out[chain] through repeaters.
proc reaches_port {net chain} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ni {NULL ""} && [reaches_port [$out getNet] $chain]} {
                return 1
            }
        }
    }
    return 0
}

# The scan flops whose SCD a net reaches through repeaters, and whether it reaches scan_out[chain] through a gate.
proc scan_loads {net chain} {
    set flops {}
    set reaches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend flops $inst
            continue
        }
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL" || [$out getNet] eq ""} continue
            if {[reaches_port [$out getNet] $chain]} {
                set reaches 1
            }
            if {[is_repeater $inst]} {
                lassign [scan_loads [$out getNet] $chain] more further
                set flops [concat $flops $more]
                set reaches [expr {$reaches || $further}]
            }
        }
    }
    return [list $flops $reaches]
}

set domains [dict create]
foreach inst [scan_flops] {
    dict set domains $inst [clock_root $inst]
}
set chained [dict create]
set chains 0
for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL" && [$block findBTerm scan_in\[$chain\]] ne ""} {incr chain} {
    incr chains
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    while 1 {
        lassign [scan_loads $net $chain] next reaches
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            fail "chain $chain forks at [$net getName]"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $chained $inst]} {
            fail "chain $chain meets [$inst getName] a second time"
            break
        }
        dict set chained $inst $chain
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {!$reaches} {
        fail "chain $chain does not end at scan_out\[$chain\] through a gate"
    }
    if {![llength $flops]} {
        fail "chain $chain is empty"
        continue
    }
    set clocks [lsort -unique [lmap inst $flops { dict get $domains $inst }]]
    set expected [expr {$chain == $command_chain ? "cmd_clk" : "clk"}]
    if {$clocks ne $expected} {
        fail "chain $chain holds flops of $clocks, not only $expected"
    }
    if {[first_stage [lindex $flops end] $domains]} {
        fail "chain $chain ends on [[lindex $flops end] getName], which samples a port or another clock"
    }
    puts "chain $chain: [llength $flops] flops of $clocks"
}
if {$chains != $scan_chains} {
    fail "$chains scan chains, not $scan_chains"
}
set loose [expr {[dict size $domains] - [dict size $chained]}]
if {$loose} {
    fail "$loose scan flops are in no chain"
}

puts [format "utilization %.3f, %d macros, %d chains, %d scan flops" $utilization [llength $macros] $chains [dict size $chained]]
if {[llength $failures]} {
    error "floorplan check: [llength $failures] rules broken"
}
puts "floorplan check: every rule holds"
