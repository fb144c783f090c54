source flow/corners.tcl
source flow/spares.tcl

# The revision after the uplink move keeps every setting of the base and only takes its own budgets.
set func_sdc constraints/eco/func.sdc
set uplink_ports up_*

proc uplink_bterms {} {
    global uplink_ports
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $uplink_ports [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}

# Clock network from the clock ports down to the registers: the cells in it (buffers, inverters and
# clock gates), its nets, and the pins that end it (register and macro clock pins, antenna diodes).
proc clock_network {} {
    set block [ord::get_db_block]
    set cells [dict create]
    set nets [dict create]
    set sinks [dict create]
    foreach root {clk cmd_clk} {
        set pending [list [[$block findBTerm $root] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {[dict exists $nets [$net getName]]} continue
            dict set nets [$net getName] $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set tree_cell [regexp {dlclkp|__(clk)?(buf|inv|bufinv|bufbuf|dlybuf4s[0-9]+|dlygate4sd[0-9])[a-z]*_[0-9]+$} $master]
                if {!$tree_cell || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                    dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
                    continue
                }
                dict set cells [$inst getName] $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ni {"" NULL}} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [dict create cells $cells nets $nets sinks $sinks]
}

# Every cell and net of the clock network, and every register or macro that it clocks, is kept from
# the repairs, because the tree of the base stays as it is.
proc hold_clock_network {} {
    set network [clock_network]
    dict for {name inst} [dict get $network cells] {
        $inst setDoNotTouch 1
    }
    dict for {name net} [dict get $network nets] {
        $net setDoNotTouch 1
    }
    dict for {name iterm} [dict get $network sinks] {
        [$iterm getInst] setDoNotTouch 1
    }
    puts [format "eco: clock network held, %d cells, %d nets, %d sinks" \
        [dict size [dict get $network cells]] [dict size [dict get $network nets]] [dict size [dict get $network sinks]]]
    return $network
}

# name, master, status and place of every cell
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
    }
    return $cells
}

# decap and fill cells out of the rows, with what puts each back
proc take_out_fill {} {
    set block [ord::get_db_block]
    set fill {}
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            set box [$inst getBBox]
            lappend fill [list [$inst getName] [$inst getMaster] [$inst getOrient] [$inst getLocation] \
                [$box xMin] [$box yMin] [$box xMax]]
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
    }
    return $fill
}

# Cells that are as they were in the snapshot are locked while the new, resized and moved ones are
# legalized, so that no other cell moves; each gets its own status back afterwards. Decap and fill cells
# are taken out meanwhile, with those taken out before, and each comes back with its name wherever no
# changed cell now stands.
proc place_changed {snapshot prefix {fill {}}} {
    global fill_masters
    set block [ord::get_db_block]
    set fill [concat $fill [take_out_fill]]

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name]} {
            lassign [dict get $snapshot $name] master status location
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
                $inst setPlacementStatus LOCKED
                continue
            }
        }
        lappend changed $inst
    }

    # A changed cell placed under a clock wire on met1 has pins that the router reaches only by moving
    # that wire, so the clock's met1 wires block placement while the changed cells are legalized.
    set blockages {}
    set shape [odb::dbShape]
    dict for {name net} [dict get [clock_network] nets] {
        set wire [$net getWire]
        if {$wire in {"" NULL}} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met1"} continue
            lappend blockages [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    detailed_placement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name]} {
            $inst setPlacementStatus [lindex [dict get $snapshot $name] 1]
        }
    }

    set taken [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set displaced 0
    foreach entry $fill {
        lassign $entry name master orient location x_min y_min x_max
        set free 1
        if {[dict exists $taken $y_min]} {
            foreach span [dict get $taken $y_min] {
                lassign $span left right
                if {$x_min < $right && $x_max > $left} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            incr displaced
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    filler_placement -prefix $prefix $fill_masters
    global_connect
    check_placement
    puts "eco: [llength $changed] cells placed clear of [llength $blockages] clock wires on met1, $displaced decap and fill cells displaced"
    return $changed
}

# The signal nets of the given cells lose their wires, so that the router lays them again.
proc unwire {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net in {"" NULL} || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ni {"" NULL}} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict size $nets]
}

# worst slack of each port group, in the form of the base's budget report
proc report_ports {stage} {
    global build_dir
    set groups [list \
        lane -from {lane_high[*] lane_low[*] lane_valid[*] lane_first[*]} \
        uplink_in -from up_ready \
        uplink_out -to {up_data[*] up_valid} \
        command_in -from {cmd_data[*] cmd_valid} \
        command_out -to cmd_ready]
    set report [open $build_dir/reports/${stage}_ports.txt w]
    puts $report [format "%-11s %-6s %-6s %s" ports corner check slack_ns]
    foreach {group direction ports} $groups {
        foreach corner {slow fast} kind {max min} {
            set paths [find_timing_paths $direction [get_ports $ports] -path_delay $kind -corner $corner]
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            set line [format "%-11s %-6s %-6s %s" $group $corner [expr {$kind eq "max" ? "setup" : "hold"}] $slack]
            puts $report $line
            puts "$stage: $line"
        }
    }
    close $report
}
