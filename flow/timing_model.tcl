source flow/settings.tcl

set handoff_dir $build_dir/handoff
set corner $::env(VIEW_CORNER)

# One corner a session, because with several loaded every view takes the slow clock-to-output.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $build_dir/12_final.odb
read_spef $handoff_dir/${design}_$corner.spef

# The model would count the driving cells of the ports into every arc, so they are left out.
set channel [open $handoff_dir/${design}_func.sdc]
set sdc_text [read $channel]
close $channel

set channel [file tempfile model_sdc .sdc]
puts $channel [regsub -all -line {^\s*set_driving_cell\M.*$} $sdc_text ""]
close $channel

read_sdc $model_sdc
file delete $model_sdc

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
