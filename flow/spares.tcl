# spare-cell groups

proc is_spare {inst} {
    return [string match ${::spare_prefix}* [$inst getName]]
}

proc spare_group_sites {} {
    global build_dir spare_logic_groups spare_reach spare_legalization_margin spare_keepout_gap spare_keepout_margin
    global spare_move_macro_sites macro_halo
    set block [ord::get_db_block]
    set cells_file $build_dir/reports/spare_cells.txt
    set sites_file $build_dir/reports/spare_sites.txt
    set channel [open $cells_file w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [is_spare $inst]} continue
        if {[regexp {__(tap|fill|decap|diode)} [$master getName]]} continue
        set box [$inst getBBox]
        set register [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCD] ne ""}]
        puts $channel [format "%.3f %.3f %d" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $register]
    }
    close $channel
    set west Inf
    set east 0
    set boxes {}
    foreach inst [sram_instances] {
        set box [$inst getBBox]
        set west [expr {min($west, [microns [$box xMin]])}]
        set east [expr {max($east, [microns [$box xMax]])}]
        lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }

    # No group goes into the narrow gap between a lane's two macros, where their pins crowd the wires.
    set keepouts {}
    foreach left $boxes {
        foreach right $boxes {
            lassign $left left_x0 left_y0 left_x1 left_y1
            lassign $right right_x0 right_y0 right_x1 right_y1
            if {$left_y0 != $right_y0 || $right_x0 <= $left_x1 || $right_x0 - $left_x1 > $spare_keepout_gap} continue
            lappend keepouts --keepout $left_x1 [expr {$left_y0 - $spare_keepout_margin}] $right_x0 \
                [expr {max($left_y1, $right_y1) + $spare_keepout_margin}]
        }
    }

    # A site inside a macro or its halo is otherwise left to the legalizer, which can take the group into a
    # lane gap.
    set blocked {}
    if {$spare_move_macro_sites} {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            lappend blocked --blocked [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
        }
        set core [$block getCoreArea]
        lappend blocked --core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]
    }
    exec python3 flow/spare_sites.py $cells_file $sites_file --groups $spare_logic_groups \
        --reach [expr {$spare_reach - $spare_legalization_margin}] --strips $west $east {*}$keepouts {*}$blocked \
        >@ stdout 2>@ stderr
    set sites {}
    set channel [open $sites_file]
    foreach line [split [string trim [read $channel]] \n] {
        lappend sites $line
    }
    close $channel
    return $sites
}

# Every input of a spare is tied low by the group's tie cell, through metal only, so that a metal
# change can free it. The flops' clock pins are tied too: they stay off the clock tree, which every
# ECO here keeps as it is.
proc insert_spares {} {
    global spare_prefix spare_mix spare_tie
    set block [ord::get_db_block]
    set sites [spare_group_sites]
    set count 0
    set group 0
    foreach site $sites {
        lassign $site x y
        set name [format "%sg%02d" $spare_prefix $group]
        set location [list [dbu $x] [dbu $y]]
        set tie [odb::dbInst_create $block [find_master $spare_tie] ${name}_tie_0]
        set low [odb::dbNet_create $block ${name}_tie_lo]
        odb::dbITerm_connect [$tie findITerm LO] $low
        set spares [list $tie]
        foreach {master_name number} $spare_mix {
            regexp {__([a-z0-9]+)_[0-9]+$} $master_name -> kind
            for {set index 0} {$index < $number} {incr index} {
                set inst [odb::dbInst_create $block [find_master $master_name] ${name}_${kind}_$index]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        odb::dbITerm_connect $iterm $low
                    }
                }
                lappend spares $inst
            }
        }
        foreach inst $spares {
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            incr count
        }
        $low setDoNotTouch 1
        incr group
    }
    global_connect
    puts "spares: $count cells in $group groups"
}

# Spares are kept from repair and sizing. Spare flops are left free, since a held flop stops the tree builder.
proc hold_spares {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst] && ![regexp {__s?df} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# metal-only changes

# A spare of the given kind that is still tied, from the group nearest to the point (um).
proc spare_take {kind x y} {
    global spare_prefix
    set best ""
    set best_distance Inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^${spare_prefix}g\\d+_${kind}_\\d+\$" [$inst getName]] || ![spare_is_free $inst]} continue
        set box [$inst getBBox]
        set distance [expr {abs([microns [$box xMin]] - $x) + abs([microns [$box yMin]] - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "spares: no free $kind left"
    }
    return $best
}

proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net in {"" NULL} || ![string match *_tie_lo [$net getName]])} {
            return 0
        }
        if {[$iterm isOutputSignal] && $net ni {"" NULL}} {
            return 0
        }
    }
    return 1
}

# Moves a pin onto a net, and marks the nets on both sides for routing. The hold that keeps spares and
# their ties from repair is lifted for the move only.
# a spare in use back on its group's tie, with its output open
proc spare_release {inst} {
    regexp "^(${::spare_prefix}g\\d+)_" [$inst getName] -> group
    set low [[ord::get_db_block] findNet ${group}_tie_lo]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            spare_connect $inst [[$iterm getMTerm] getName] $low
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ni {"" NULL}} {
            set net [$iterm getNet]
            dict set ::metal_nets [$net getName] $net
            set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            odb::dbITerm_disconnect $iterm
            $inst setDoNotTouch [lindex $held 0]
            $net setDoNotTouch [lindex $held 1]
        }
    }
}

proc spare_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ni {"" NULL}} {
        dict set ::metal_nets [$old getName] $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        odb::dbITerm_disconnect $iterm
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    odb::dbITerm_connect $iterm $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    dict set ::metal_nets [$net getName] $net
}
