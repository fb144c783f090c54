source flow/corners.tcl

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
read_db $build_dir/12_final.odb

# abstract and netlist
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
write_verilog -remove_cells [concat $fill_masters $tap_master] $handoff_dir/$design.v

# The parasitics, one file a corner, are extracted from the final DEF as sign-off extracts them. The
# router's own extraction had read a lane's common-mode path 0.27 ns slower than sign-off did.
set typical_rc_rules $rc_rules_dir/rules.openrcx.sky130A.nom.calibre
set corners {}
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} rules [list $slow_rc_rules $typical_rc_rules $fast_rc_rules] {
    lappend corners $corner $rules $handoff_dir/${design}_$corner.spef
}
extract_def $build_dir/12_final.def $handoff_dir/logs extract $corners
