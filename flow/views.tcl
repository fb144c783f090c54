source flow/settings.tcl

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
read_db $build_dir/12_final.odb

# abstract and netlist
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
write_verilog -remove_cells [concat $fill_masters $tap_master] $handoff_dir/$design.v

# parasitics, one file a corner
set typical_rc_rules $rc_rules_dir/rules.openrcx.sky130A.nom.calibre
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} rules [list $slow_rc_rules $typical_rc_rules $fast_rc_rules] {
    extract_parasitics -ext_model_file $rules
    write_spef $handoff_dir/${design}_$corner.spef
}
