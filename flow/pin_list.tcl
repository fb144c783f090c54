source flow/settings.tcl

set handoff_dir $build_dir/handoff
set mode_sdc $handoff_dir/${design}_func.sdc

read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $build_dir/12_final.odb
read_sdc $mode_sdc

# port constraints as the timer holds them
# The timer writes them back one port a command, with every value resolved, and a scratch
# interpreter records the commands of interest from that file and skips the rest.
set written [file tempfile written_sdc .sdc]
close $written
write_sdc $written_sdc

set recorder [interp create -safe]
$recorder eval {
    set clocks {}
    set ports {}

    proc get_ports {args} { lmap name [lindex $args end] { string cat port: $name } }
    proc get_clocks {args} { lmap name [lindex $args end] { string cat clock: $name } }
    proc get_pins {args} { lmap name [lindex $args end] { string cat pin: $name } }
    proc unknown {args} {}

    # options with a value, the flags and the last argument
    proc parse {arguments} {
        set options {}
        foreach {option} [lrange $arguments 0 end-1] {
            if {[info exists key]} {
                dict set options $key $option
                unset key
            } elseif {$option in {-name -period -clock -reference_pin -from -to -through}} {
                set key $option
            } else {
                dict set options $option {}
            }
        }
        dict set options last [lindex $arguments end]
        return $options
    }

    proc port_names {objects} {
        lmap object [concat {*}$objects] {
            if {![string match port:* $object]} continue
            string range $object 5 end
        }
    }

    proc create_clock {args} {
        set options [parse $args]
        dict set ::clocks [dict get $options -name] [dict get $options -period]
        foreach port [port_names [dict get $options last]] {
            dict set ::ports $port [list clock [dict get $options -name] {}]
        }
    }

    proc port_delay {kind value args} {
        set options [parse $args]
        if {[dict exists $options -min]} {
            return
        }
        set clock [string range [dict get $options -clock] 6 end]
        foreach port [port_names [dict get $options last]] {
            dict set ::ports $port [list $kind $clock $value]
        }
    }
    proc set_input_delay {args} { port_delay "input delay" {*}$args }
    proc set_output_delay {args} { port_delay "output delay" {*}$args }

    proc set_max_delay {args} {
        set options [parse $args]
        if {[dict exists $options -from]} {
            foreach port [port_names [dict get $options -from]] {
                dict set ::ports $port [list "max delay" {} [dict get $options last]]
            }
        }
    }

    proc set_case_analysis {value objects} {
        foreach port [port_names $objects] {
            dict set ::ports $port [list "constant $value" {} {}]
        }
    }
}

set channel [open $written_sdc]
set written_text [read $channel]
close $channel
file delete $written_sdc
$recorder eval [string map [list "\\\n" " "] $written_text]
set clocks [$recorder eval { set clocks }]
set port_timing [$recorder eval { set ports }]
interp delete $recorder

# signal pins, clockwise from the north-west corner
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "$name has [llength $boxes] pin shapes, where the list takes exactly one"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box yMax] == [$die yMax]} {
        set edge north
        set order [list 0 $x]
        set width [$box getDX]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set order [list 1 [expr {-$y}]]
        set width [$box getDY]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set order [list 2 [expr {-$x}]]
        set width [$box getDX]
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set order [list 3 $y]
        set width [$box getDY]
    } else {
        error "$name lies on no edge of the die"
    }

    lassign {{} unconstrained {}} clock timing budget
    set percent {}
    if {[dict exists $port_timing $name]} {
        lassign [dict get $port_timing $name] timing clock budget
    }
    if {$budget ne {}} {
        set budget [format %.3f $budget]
        if {$clock ne {}} {
            set percent [format %.1f [expr {100.0 * $budget / [dict get $clocks $clock]}]]
        }
    }

    set direction [string tolower [$bterm getIoType]]
    set layer [[$box getTechLayer] getName]
    lappend rows [list $order [list $name $direction $edge $layer \
        [format %.3f [expr {$x / $unit}]] [format %.3f [expr {$y / $unit}]] \
        [format %.3f [expr {double($width) / $unit}]] $clock $timing $budget $percent]]
}
set rows [lmap row [lsort -index 0 -command {apply {{a b} {
    expr {[lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] :
        [lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}
}}} $rows] { lindex $row 1 }]

# CSV and reStructuredText
set columns {pin direction edge layer x_um y_um width_um clock timing budget_ns budget_pct}
set note "generated by flow/pin_list.tcl (make handoff) from the final layout and the hand-off SDC of the functional mode"

set channel [open $handoff_dir/${design}_pins.csv.new w]
puts $channel "# $note"
puts $channel [join $columns ,]
foreach row $rows {
    puts $channel [join $row ,]
}
close $channel

set channel [open $handoff_dir/${design}_pins.rst.new w]
puts $channel ".. $note"
puts $channel ""
set title $::env(PIN_LIST_TITLE)
puts $channel $title
puts $channel [string repeat = [string length $title]]
puts $channel ""
puts $channel "The signal pins of the block are listed clockwise from the north-west corner. Positions are the"
puts $channel "centres of the pin shapes in um from the lower left corner of the die, and the width is the"
puts $channel "shape's extent along its edge. Budgets are the functional mode's maximum input or output delay,"
puts $channel "counted from the mean clock arrival at the registers, or the bound of an unclocked port."
puts $channel ""
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel ""
foreach row [linsert [lmap row $rows { lreplace $row 0 0 "``[lindex $row 0]``" }] 0 \
    {pin direction edge layer {x (um)} {y (um)} {width (um)} clock timing {budget (ns)} {budget (%)}}] {
    set prefix "   * -"
    foreach cell $row {
        puts $channel [string trimright "$prefix $cell"]
        set prefix "     -"
    }
}
close $channel

file rename -force $handoff_dir/${design}_pins.csv.new $handoff_dir/${design}_pins.csv
file rename -force $handoff_dir/${design}_pins.rst.new $handoff_dir/${design}_pins.rst
puts "pins: [llength $rows]"
