# The 125 MHz speed grade: the base revision's outline, pins and settings at a core period of 8.0 ns.
# Only what differs from flow/settings.tcl stands here.
set func_sdc constraints/grade_125/func.sdc

# clock tree
set sram_clock_buffers 1

# spare cells
set spare_move_macro_sites 1
set spare_gap_exceptions {}
