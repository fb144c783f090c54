set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
    error "finish: check_wiring found $wiring_faults faults"
}
