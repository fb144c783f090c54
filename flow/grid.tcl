source flow/stage.tcl
open_stage 3_pins

# taps, with rows cut around the macros and their halos
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# met1 rails, met4 straps between the macros, met5 straps over the whole die
# met5 is the top metal, so the top level cannot cross the block and joins its met5 straps only at the
# west and east edges. The straps therefore run out to the die's edge.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_strap_pitch -offset [expr {$met4_strap_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_strap_pitch -offset [expr {$met5_strap_pitch / 2}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAM supply pins are upright met4 bars at both sides of each macro. The met5 straps that
# cross a macro join them there.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

save_stage 4_grid
