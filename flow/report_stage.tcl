source flow/stage.tcl
set stage $::env(REPORT_STAGE)
open_stage $stage

set_routing_layers -signal $signal_layers
estimate_parasitics -placement
set report $build_dir/reports/$stage.timing.txt
file mkdir [file dirname $report]

# summary
set out [open $report w]
puts $out "stage $stage, func mode, slow corner, placement parasitics"
puts $out "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $out "total negative setup slack [format %.3f [sta::total_negative_slack -max]] ns"
puts $out "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
close $out

report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
