source flow/eco.tcl
open_corners eco_route

filler_placement $fill_masters
global_connect
check_placement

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
    error "eco finish: $markers router DRC violations in $drc_report"
}

set antenna_report $build_dir/reports/final_antennas.txt
set antenna_nets [check_antennas -report_file $antenna_report]
if {$antenna_nets > 0} {
    error "eco finish: $antenna_nets nets break the antenna rules, see $antenna_report"
}

# Extraction drops the router's patches, so the database and DEF are written first.
save_stage 12_final
extract_corners 12_final
report_corners 12_final
report_ports 12_final
