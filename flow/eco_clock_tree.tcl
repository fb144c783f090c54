source flow/eco.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(CLOCK_DEF)

# Every cell and sink pin of the clock network with its master, place and orientation, the pins that
# each clock net connects and the net's wire as the database encodes it, one line each and sorted, so
# that two layouts compare by diff.
proc placed {inst} {
    lassign [$inst getLocation] x y
    return "[[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}
set network [clock_network]
set lines {}
dict for {name inst} [dict get $network cells] {
    lappend lines "cell $name [placed $inst]"
}
dict for {name iterm} [dict get $network sinks] {
    lappend lines "sink $name [placed [$iterm getInst]]"
}
dict for {name net} [dict get $network nets] {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    lappend lines "net $name [lsort [concat $ports $pins]]"
    set wire [$net getWire]
    set codes none
    if {$wire ni {"" NULL}} {
        set codes {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            lappend codes [$wire getOpcode $index]:[$wire getData $index]
        }
    }
    lappend lines "wire $name $codes"
}
foreach kind {cells nets sinks} {
    if {[dict size [dict get $network $kind]] == 0} {
        error "clock tree: no clock $kind in $::env(CLOCK_DEF)"
    }
}

set channel [open $::env(CLOCK_DUMP) w]
puts $channel [join [lsort $lines] \n]
close $channel
puts [format "clock tree: %d cells, %d nets, %d sinks in %s" [dict size [dict get $network cells]] \
    [dict size [dict get $network nets]] [dict size [dict get $network sinks]] $::env(CLOCK_DEF)]
