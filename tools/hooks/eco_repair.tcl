# The repair may size and buffer, but not rebuild cones of logic. Hold repair pads only the ends that
# miss the margin: by default it also pads ends that meet hold narrowly, all over the die.
set_opt_config -keep_logic 1
set hold_options {-hold_missed_only -skip_cell_moves}
