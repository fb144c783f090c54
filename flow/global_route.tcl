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
# Scan enable and scan mode are left free for the design repair, as at placement, so that their trees
# are held to the slew limit on routed wires too; the margin covers the step to extracted wires.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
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
