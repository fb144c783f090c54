source flow/corners.tcl
set start 11_detail_route
if {[info exists ::env(FINISH_START)]} {
    set start $::env(FINISH_START)
}
set uplink_move [info exists ::env(FINISH_UPLINK_MOVE)]
if {$uplink_move} {
    source flow/eco.tcl
}
open_corners $start

# The decaps went in before routing, so this fills only gaps that later repairs left.
filler_placement -prefix FINISH_ $fill_masters
global_connect
check_placement

# The router's own checks, where it has commands for them.
set hook tools/hooks/finish.tcl
if {[file exists $hook]} {
    source $hook
}

set drc_report $build_dir/reports/final_drc.txt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$markers > 0} {
    error "finish: $markers router DRC violations in $drc_report"
}

set antenna_report $build_dir/reports/final_antennas.txt
set antenna_nets [check_antennas -report_file $antenna_report]
if {$antenna_nets > 0} {
    error "finish: $antenna_nets nets break the antenna rules, see $antenna_report"
}

# Extraction drops the router's patches, so the database and DEF are written first.
save_stage 12_final
extract_corners 12_final
report_corners 12_final
if {$uplink_move} {
    report_ports 12_final
}
