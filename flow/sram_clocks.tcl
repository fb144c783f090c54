# SRAM clock pins
# The tree builder gives the SRAM clock pins a macro tree of their own, balanced against the registers
# only coarsely, so their arrivals spread by 0.2 to 0.65 ns from one build to the next. Before the tree
# is built, each pin gets a clock buffer of its own beside it, which the builder balances as a register
# sink with the buffer's delay as its insertion delay. The pins that still come out off their gate's
# registers are trimmed after the tree.

proc buffer_sram_clocks {{master_name sky130_fd_sc_hd__clkbuf_4}} {
    set block [ord::get_db_block]
    set master [find_master $master_name]
    set ::sram_clock_pins {}
    foreach inst [sram_instances] {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin ni {clk0 clk1}} continue
            set net [$iterm getNet]
            if {$net in {"" NULL}} {
                error "sram clocks: [$inst getName]/$pin is not connected"
            }
            lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
            regsub -all {[^A-Za-z0-9]+} "[$inst getName]_$pin" _ tag
            set buffer [odb::dbInst_create $block $master sram_clock_buffer_$tag]
            $buffer setLocation {*}[buffer_site $inst $iterm]
            $buffer setPlacementStatus PLACED
            set pin_net [odb::dbNet_create $block sram_clock_net_$tag]
            $pin_net setSigType CLOCK
            $iterm disconnect
            $iterm connect $pin_net
            [$buffer findITerm X] connect $pin_net
            [$buffer findITerm A] connect $net
        }
    }
    puts "sram clocks: [llength $::sram_clock_pins] pins buffered"
}

proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "sram clocks: no rising clock arrival at $pin"
    }
    return $late
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of a gate's branch with their driver, those behind an odd number of inverters left out.
proc branch_nets {root} {
    set found {}
    set queue [list [list $root 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        set driver ""
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential]} {
                lappend registers $iterm
                continue
            }
            set name [$master getName]
            if {![regexp {__(clk)?(buf|inv|bufinv)_[0-9]+$} $name]} continue
            set flip [regexp {inv_[0-9]+$} $name]
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ni {"" NULL}} {
                    lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
                }
            }
        }
        if {!$inverted && $driver ne ""} {
            lappend found [list $net $driver $registers]
        }
    }
    return $found
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# the buffer's site: beside the pin, outside the macro and its halo
proc buffer_site {inst iterm} {
    global macro_halo
    set box [$inst getBBox]
    lassign [iterm_center $iterm] x y
    set gap [dbu [expr {$macro_halo + 2.0}]]
    set sides [list \
        [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right \
        [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
    switch $nearest {
        left { set x [expr {[$box xMin] - $gap - [dbu 5.0]}] }
        right { set x [expr {[$box xMax] + $gap}] }
        bottom { set y [expr {[$box yMin] - $gap - [dbu 3.0]}] }
        top { set y [expr {[$box yMax] + $gap}] }
    }
    return [list $x $y]
}

# each pin against the mean arrival of its gate's registers
proc report_sram_clocks {} {
    set block [ord::get_db_block]
    foreach entry $::sram_clock_pins {
        lassign $entry inst_name pin root_name
        set target [register_mean [$block findNet $root_name]]
        set actual [clock_arrival [get_pins "$inst_name/$pin"]]
        puts [format "sram clocks: %-46s %-4s registers %.3f pin %.3f" $inst_name $pin $target $actual]
    }
}

# A pin that comes in more than 0.1 ns off its gate's registers is hung again, through its own buffer, on
# the trunk net of its branch that brings it nearest. The buffer moves beside that net's driver and takes
# the strongest size, and each try is one pass over all such pins. A pin keeps its place when no trunk net
# does better. A trunk net whose wire to the pin gives more slew than the limit is not taken: from trunk
# drivers up to 1.4 mm away, routed pins read up to 0.54 ns at sign-off.
proc trim_sram_clocks {{off_limit 0.1} {master_name sky130_fd_sc_hd__clkbuf_16}} {
    global sram_clock_max_slew
    set block [ord::get_db_block]
    set master [find_master $master_name]
    set pins {}
    foreach entry $::sram_clock_pins {
        lassign $entry inst_name pin root_name
        regsub -all {[^A-Za-z0-9]+} "${inst_name}_$pin" _ tag
        set buffer [$block findInst sram_clock_buffer_$tag]
        set target [register_mean [$block findNet $root_name]]
        set actual [clock_arrival [get_pins "$inst_name/$pin"]]
        if {abs($actual - $target) <= $off_limit} continue
        set input [$buffer findITerm A]
        set box [$buffer getBBox]
        set options [list [list [$input getNet] [$box xMin] [$box yMin] [$buffer getMaster]]]
        foreach found [branch_nets [$block findNet $root_name]] {
            lassign $found branch_net driver registers
            if {[llength $registers] > 0 || $branch_net eq [$input getNet]} continue
            lappend options [list $branch_net {*}[iterm_center $driver] $master]
        }
        lappend pins [list $inst_name $pin $buffer $target $options]
    }

    set tries [tcl::mathfunc::max 0 {*}[lmap entry $pins { llength [lindex $entry 4] }]]
    set results [lrepeat [llength $pins] {}]
    for {set try 0} {$try < $tries} {incr try} {
        set moves {}
        foreach entry $pins {
            lassign $entry inst_name pin buffer target options
            lappend moves $buffer [lindex $options [expr {min($try, [llength $options] - 1)}]]
        }
        hang_buffers $moves
        set index 0
        foreach entry $pins {
            lassign $entry inst_name pin buffer target options
            set option [lindex $options [expr {min($try, [llength $options] - 1)}]]
            set off [expr {abs([clock_arrival [get_pins "$inst_name/$pin"]] - $target)}]
            if {$try == 0 || [get_property [get_pins "$inst_name/$pin"] slew_max] <= $sram_clock_max_slew} {
                lset results $index [concat [lindex $results $index] [list [list $option $off]]]
            }
            incr index
        }
    }

    set index 0
    set moves {}
    foreach entry $pins {
        lassign $entry inst_name pin buffer
        lappend moves $buffer [lindex [lsort -real -index 1 [lindex $results $index]] 0 0]
        incr index
    }
    hang_buffers $moves
    puts "sram clocks: [llength $pins] pins hung again"
}

proc hang_buffer {buffer option} {
    lassign $option net x y master
    set input [$buffer findITerm A]
    $input disconnect
    $buffer swapMaster $master
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $input connect $net
}

proc hang_buffers {moves} {
    foreach {buffer option} $moves {
        hang_buffer $buffer $option
    }
    estimate_parasitics -placement
}

proc register_mean {root} {
    set sum 0.0
    set count 0
    foreach found [branch_nets $root] {
        lassign $found branch_net driver registers
        foreach register $registers {
            if {[[[$register getInst] getMaster] getName] in $::sram_masters} continue
            set sum [expr {$sum + [clock_arrival [sta_pin $register]]}]
            incr count
            break
        }
    }
    if {$count == 0} {
        error "sram clocks: no register behind [$root getName]"
    }
    return [expr {$sum / $count}]
}
