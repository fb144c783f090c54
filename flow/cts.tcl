source flow/corners.tcl
open_corners 8_place 0

set_routing_layers -signal $signal_layers -clock $clock_layers

# A tie cell that abuts some cells breaks npc.2, so legalization keeps a site free beside it.
set_placement_padding -masters $padded_masters -left 1 -right 1

if {$sram_clock_buffers} {
    source flow/sram_clocks.tcl
    buffer_sram_clocks
}
clock_tree_synthesis -max_skew $tree_max_skew -max_sink_slew $tree_max_sink_slew
file mkdir $build_dir/reports
report_cts -out_file $build_dir/reports/cts.txt

# Port delays count from the mean clock arrival at the registers, so the constraints are read
# again on the built tree before any repair.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
if {$sram_clock_buffers} {
    trim_sram_clocks
    report_sram_clocks
}
report_corners 9_cts_unrepaired

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_corners 9_cts
save_stage 9_cts
