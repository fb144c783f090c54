source flow/settings.tcl
set_thread_count $::env(THREADS)

read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
set_dont_use $dont_use_cells

read_rtl -top $design {*}$::env(SYNTH_SOURCES)

# Registers keep their names and their own cells, so that the RTL check pairs them and
# the outline is sized from what the layout will hold.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $func_sdc

# The estimate of the layout read 0.5 ns better than the first placed runs, so synthesis aims at
# 0.4 ns less than the period; only this run sees the extra uncertainty.
set_clock_uncertainty -setup [expr {0.27 + $synthesis_margin}] [get_clocks clk]

set reports $::env(SYNTH_REPORTS)
synthesize -stages $reports/stages
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
write_netlist $::env(SYNTH_NETLIST)
