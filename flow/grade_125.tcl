# The 125 MHz speed grade: the base revision's outline, pins and settings at a core period of 8.0 ns.
# Only what differs from flow/settings.tcl stands here.
set func_sdc constraints/grade_125/func.sdc

# pins
# The grade takes the base revision's slot, so its pins are the base's, as placed in release 1.1.
set pin_places flow/plans/pins_base.txt

# clock tree
set sram_clock_buffers 1

# timing repair
# Hold from the lane inputs at the fast corner came out at +0.02 ns after routing with the base's
# margin of 0.05 ns, so repair keeps more in hand.
set hold_margin 0.1
# the last timing of each stage from sign-off's extraction (runs/correlation_125.rst)
set open_extraction 1

# global route
# Two SRAM address pins of lane 5 read 0.54 ns of slew at sign-off (limit 0.5) after repair on global
# routes with a margin of 20%.
set routed_slew_margin 30

# spare cells
set spare_move_macro_sites 1
set spare_gap_exceptions {}
