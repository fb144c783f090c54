source flow/corners.tcl
open_corners 11_detail_route

filler_placement $fill_masters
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

foreach corner {slow fast} rules [list $slow_rc_rules $fast_rc_rules] {
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/12_final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/12_final_$corner.spef
}
report_corners 12_final
