source flow/stage.tcl
source flow/scan.tcl
open_stage 6_global_place

set block [ord::get_db_block]
set band [dbu 20.0]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops in bands of height band, alternating direction, from the north down or from the south up.
proc serpentine {flops band downward} {
    set rows [dict create]
    foreach inst $flops {
        lassign [centre $inst] x y
        dict lappend rows [expr {$y / $band}] [list $x $inst]
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$downward} {
        set keys [lreverse $keys]
    }
    set ordered {}
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        foreach entry $row {
            lappend ordered [lindex $entry 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

# clock domains
set domains [dict create]
set core_flops {}
set command_flops {}
foreach inst [scan_flops] {
    set root [clock_root $inst]
    dict set domains $inst $root
    switch -- $root {
        clk { lappend core_flops $inst }
        cmd_clk { lappend command_flops $inst }
        default { error "scan: [$inst getName] has no clock from clk or cmd_clk" }
    }
}

# Core flops fill chains 0 to 6 in stripes from west to east. Each chain runs down the western
# half of its stripe and back up the eastern half, so both ends lie near the scan pins in the north.
set by_x [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [centre $inst] 0] $inst }]]
set stripes [expr {$scan_chains - 1}]
set chains [dict create]
for {set chain 0} {$chain < $stripes} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $stripes}]
    set last [expr {($chain + 1) * [llength $by_x] / $stripes - 1}]
    set stripe [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]
    set half [expr {[llength $stripe] / 2}]
    dict set chains $chain [concat [serpentine [lrange $stripe 0 $half-1] $band 1] [serpentine [lrange $stripe $half end] $band 0]]
}
dict set chains $command_chain [serpentine $command_flops $band 1]

# falling-edge flops last, and no chain ends on a first stage
dict for {chain flops} $chains {
    set rising {}
    set falling {}
    foreach inst $flops {
        if {[regexp {n_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set flops [concat $rising $falling]
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $flops $index] $domains]} break
    }
    if {$index < 0} {
        error "scan: chain $chain has only first stages"
    }
    set tail [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $tail]]
    dict set chains $chain $flops
}

# Scan data goes from the scan_in pin down the chain. The RTL drives scan_out through an AND
# with scan_mode, whose other input the last flop of the chain takes over.
set mode_net [$block findNet scan_mode]
dict for {chain flops} $chains {
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL" || $previous eq ""} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_q]
            $output connect $previous
        }
    }
    set gate [driver_iterm [[$block findBTerm scan_out\[$chain\]] getNet]]
    if {$gate eq ""} {
        error "scan: scan_out\[$chain\] has no driving gate"
    }
    set free {}
    set mode_found 0
    foreach iterm [input_iterms [$gate getInst]] {
        if {[source_net [$iterm getNet]] eq $mode_net} {
            set mode_found 1
        } else {
            lappend free $iterm
        }
    }
    if {!$mode_found || [llength $free] != 1} {
        error "scan: scan_out\[$chain\] is not driven by a two-input gate on scan_mode"
    }
    [lindex $free 0] disconnect
    [lindex $free 0] connect $previous
    puts "scan: chain $chain holds [llength $flops] flops of [dict get $domains [lindex $flops 0]]"
}

save_stage 7_stitch
