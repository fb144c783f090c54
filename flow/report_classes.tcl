source flow/corners.tcl
set stage $::env(REPORT_STAGE)
set placed [expr {[lsearch {5_scan 6_global_place 7_stitch 8_place} $stage] >= 0}]
open_corners $stage [expr {!$placed}]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage eq "12_final"} {
    read_extracted $stage
} else {
    estimate_parasitics -placement
}

# every endpoint within a nanosecond of failing, one path each, for flow/path_classes.py
file mkdir $build_dir/reports
set summary $build_dir/reports/${stage}_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 1.0 -format summary -digits 3 > $summary
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $build_dir/reports/${stage}_paths.txt
puts "$stage: worst setup [format %.3f [worst_slack -max -corner slow]] ns"
