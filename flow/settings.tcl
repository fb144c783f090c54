set design concentrator
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/$design"}]

# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_file $platform_dir/setRC.tcl
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set slow_rc_rules $rc_rules_dir/rules.openrcx.sky130A.max.calibre
set fast_rc_rules $rc_rules_dir/rules.openrcx.sky130A.min.calibre
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# cells kept out of the netlist
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
}

# SRAM macros, as run-time copies made by the flow
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set sram_source_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_view_dir $build_dir/macros
set sram_lefs [lmap master $sram_masters { string cat $sram_view_dir/$master.lef }]
set sram_libs [lmap master $sram_masters { string cat $sram_view_dir/${master}_TT_1p8V_25C.lib }]

# constraints
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc

# synthesis
set synthesis_margin 0.4

# floorplan
set target_utilization 0.55
set aspect_width 1.6
set die_margin 10.0
set max_die_area_um2 7.0e6

# macro rows
# The gap between the lane pairs holds the record FIFO heads and the event builder, where the six record
# interfaces meet. The east strip keeps only the uplink and command logic.
set macro_halo 10.0
set west_strip_width 200.0
set lane_gap 80.0
set pair_gap 440.0
set channel_heights {150.0 250.0 250.0}
set min_north_channel 100.0
set min_east_strip 150.0

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set uplink_span 300.0
set north_split 0.4
set clock_pin_spacing 20.0
# the ECO revision's uplink pins, where the top level has them
set eco_pin_list doc/pins_eco.csv
# The pins are those of release 1.1's base layout, which the top level holds, as listed by
# flow/pin_places.py, in place of the pin placer's.
set pin_places flow/plans/pins_base.txt

# power grid
set rail_width 0.48
set strap_width 1.6
set met4_strap_pitch 27.14
set met5_strap_pitch 27.2

# routing layers
set signal_layers met1-met4
set supply_layers {met4 met5}

# placement
set place_density 0.62
set place_seed 1
set place_setup_margin 0.0
set port_buffer_cell sky130_fd_sc_hd__buf_2
# The uplink's registers are placed within this box (um), the south-east corner, where the uplink pins of
# both revisions stand. Beside the event builder, 1.2 mm away, they left the ECO revision's uplink paths
# 0.04 to 0.07 ns short of its budgets of 65% of the period.
set uplink_region {3000.0 10.0 3290.0 400.0}
set uplink_registers {^u_event_builder\.(up_data|up_valid|skid_data|skid_valid)\M}

# spare cells
# Groups follow the placed logic, and more are added until every register lies within the reach. Each
# holds the netlist's function mix at drive 2, with the design's scan flop.
set spare_prefix spare_
set spare_logic_groups 56
set spare_reach 300.0
set spare_legalization_margin 20.0
set spare_keepout_gap 150.0
set spare_keepout_margin 20.0
# A site inside a macro moves to the nearest place outside macros, halos and lane gaps that still reaches
# the register the group was added for, since the legalizer put two groups into lane gaps (0 leaves it there).
set spare_move_macro_sites 1
set spare_tie sky130_fd_sc_hd__conb_1
set spare_mix {
    sky130_fd_sc_hd__inv_2 1
    sky130_fd_sc_hd__nand2_2 2
    sky130_fd_sc_hd__nor2_2 1
    sky130_fd_sc_hd__a21oi_2 1
    sky130_fd_sc_hd__o21ai_2 1
    sky130_fd_sc_hd__xor2_2 1
    sky130_fd_sc_hd__xnor2_2 1
    sky130_fd_sc_hd__mux2_2 1
    sky130_fd_sc_hd__buf_4 1
    sky130_fd_sc_hd__sdfxtp_1 3
}

# scan
set scan_chains 8
set command_chain 7

# clock tree
# The clock pins may see 150 ps of slew at the typical corner. The tree is built at the slow one,
# where an SRAM clock pin sees about 1.5 times its typical slew.
# Given a skew limit, the tree builder spends it on timing and pads the branches to registers that
# gain from a late clock, port registers among them, which cost 0.5 ns of insertion delay. A limit of
# 0 builds the tree without skew on purpose, and timing repair then leaves it alone.
set tree_max_skew 0
set tree_max_sink_slew 0.18
set padded_masters sky130_fd_sc_hd__conb_1
# Each SRAM clock pin gets a buffer of its own before the tree is built, and a trim after it
# (flow/sram_clocks.tcl), since the builder alone left 0.648 ns of skew on the 125 MHz grade.
set sram_clock_buffers 1
# The trim keeps an SRAM clock pin to the design's transition limit of 0.5 ns less the routed margin.
set sram_clock_max_slew 0.35

# timing repair
set setup_margin 0.0
# Hold from the lane inputs at the fast corner came out at +0.02 ns after routing with a margin of
# 0.05 ns, so repair keeps more in hand.
set hold_margin 0.1
# The stages' last timing, after the layout is saved, reads wires that an open tool extracts from the
# DEF as sign-off does (flow/corners.tcl), while repair keeps the router's own extraction.
set open_extraction 1

# global route
# Two SRAM address pins read 0.54 ns of slew at sign-off (limit 0.5) after repair on global routes with
# a margin of 20%.
set routed_slew_margin 30
# The gap between the lane pairs binds. With larger reserves the router led nets around it by
# millimetres, and repair then buffered wires that detailed routing never laid.
set layer_adjustments {met1 0.20 met2 0.20 met3 0.20 met4 0.20}
set clock_layers met3-met4
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30

# fill
# Decoupling cells go wherever one fits, the largest first, and plain fill only into gaps of one or two
# sites. They are placed before detailed routing.
set fill_masters {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# floorplan check
set utilization_window {0.53 0.60}
# spare groups passed in a lane gap, with the reason
set spare_gap_exceptions {}

# clock check
set max_insertion_delay 4.5
set max_clock_skew 0.6
set max_port_register_offset 0.25
set max_clock_gates 1

# A speed grade builds in a folder of its own, named by its clock (build/concentrator_125, or with a
# suffix for a trial), and changes some of these settings in a file of its own, read last
# (flow/grade_125.tcl).
if {[regexp {^build/concentrator_([0-9]+)(_[a-z0-9]+)?$} $build_dir -> grade]} {
    source flow/grade_$grade.tcl
}
