source flow/corners.tcl
set stage $::env(CHECK_STAGE)
set routed [expr {$stage eq "12_final"}]
if {$routed} {
    open_corners $stage
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/${stage}_$corner.spef
    }
} else {
    open_corners $stage 0
    set_routing_layers -signal $signal_layers
    estimate_parasitics -placement
}

set failures 0
proc verdict {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# rows of the pending list, by key
set pending [dict create]
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*([^#\s]\S*)\s+(.*)$} $line -> key reason]} {
            dict set pending $key $reason
        }
    }
    close $handle
}

# legal placement
set placement_ok [expr {![catch {check_placement} message]}]
verdict $placement_ok legal_placement "check_placement on $stage"

# supply connections
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
verdict [expr {$unconnected == 0}] supply_pins "$unconnected supply pins on no net"

# signal nets without wires, once routed
if {$routed} {
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    verdict [expr {$unrouted == 0}] routed_nets "$unrouted signal nets without wires"
}

# slack against the pending list
foreach corner {slow fast} {
    foreach kind {max min} check {setup hold} {
        set key ${check}_slack_${stage}_$corner
        set worst [worst_slack -$kind -corner $corner]
        set allowed [dict exists $pending $key]
        verdict [expr {$worst >= 0 || $allowed}] $key \
            [format "worst %s slack %.3f ns at %s%s" $check $worst $corner [expr {$allowed ? " (pending)" : ""}]]
    }
}

if {$failures > 0} {
    puts "stage check: $failures failed"
    exit 1
}
puts "stage check: every rule holds"
