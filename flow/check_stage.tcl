source flow/stage.tcl
set stage $::env(CHECK_STAGE)
open_stage $stage
set_routing_layers -signal $signal_layers
if {[string match *route* $stage] || [string match *final* $stage]} {
    estimate_parasitics -global_routing
} else {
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
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
verdict [expr {$unconnected == 0}] supply_pins "$unconnected supply pins on no net"

# setup slack against the pending list
set worst [sta::worst_slack -max]
set allowed [dict exists $pending setup_slack_$stage]
verdict [expr {$worst >= 0 || $allowed}] setup_slack_$stage [format "worst setup slack %.3f ns%s" $worst [expr {$allowed ? " (listed as pending)" : ""}]]

set worst_hold [sta::worst_slack -min]
set allowed [dict exists $pending hold_slack_$stage]
verdict [expr {$worst_hold >= 0 || $allowed}] hold_slack_$stage [format "worst hold slack %.3f ns%s" $worst_hold [expr {$allowed ? " (listed as pending)" : ""}]]

if {$failures > 0} {
    puts "stage check: $failures failed"
    exit 1
}
puts "stage check: every rule holds"
