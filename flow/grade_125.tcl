# The 125 MHz speed grade: the base revision's outline, pins and settings at a core period of 8.0 ns.
# Only what differs from flow/settings.tcl stands here.
set func_sdc constraints/grade_125/func.sdc
