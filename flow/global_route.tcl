source flow/corners.tcl
open_corners 9_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# The placer reads layer adjustments too and would spread the cells for them, so they are set here only.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_corners 10_global_route_unrepaired

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
check_antennas -report_file $build_dir/reports/global_route_antennas.txt
check_placement

estimate_parasitics -global_routing
report_corners 10_global_route
save_stage 10_global_route
