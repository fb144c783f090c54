source flow/settings.tcl

set handoff_dir $build_dir/handoff
set mode $::env(CHECK_MODE)
set role $::env(CHECK_ROLE)
set sdc $::env(CHECK_SDC)
set spef $::env(CHECK_SPEF)
set corner [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $role]

# The SDC must stand alone, so it may read no other file.
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
if {[regexp -line {^\s*source\s.*$} $sdc_text line]} {
    error "$sdc is not self-contained: $line"
}

# only the hand-off views and the kit's own Liberty
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $sram_source_dir/lib/${master}_TT_1p8V_25C.lib
}
read_verilog $handoff_dir/$design.v
link_design $design
read_spef $spef
read_sdc $sdc

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

set channel [open $::env(CHECK_RESULT) w]
puts $channel [format "%s %s %.4f %.4f" $mode $role $setup $hold]
close $channel
