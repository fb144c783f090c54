source flow/eco.tcl
open_corners eco_pins
read_extracted eco_pins

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Repairs may size and buffer the uplink's paths between its pins and registers, and nothing else:
# they neither rebuild logic nor touch the clock network or any other path.
set snapshot [cell_snapshot]
set block [ord::get_db_block]
set cone [dict create]
foreach cell [concat [get_fanout -from [get_ports up_ready] -flat -only_cells] \
        [get_fanin -to [get_ports {up_data[*] up_valid}] -flat -only_cells]] {
    dict set cone [get_full_name $cell] 1
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch [expr {![dict exists $cone [$inst getName]]}]
}
foreach net [$block getNets] {
    set free 0
    foreach iterm [$net getITerms] {
        if {[dict exists $cone [[$iterm getInst] getName]]} {
            set free 1
            break
        }
    }
    $net setDoNotTouch [expr {!$free}]
}
puts "eco repair: [dict size $cone] cells on the uplink's paths"
set network [hold_clock_network]
set_opt_config -keep_logic 1
global_route -start_incremental

repair_design -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_last_gasp

set changed [place_changed $snapshot]
set unwired [unwire $changed]
global_route -end_incremental
puts "eco repair: [llength $changed] cells added, resized or moved, $unwired nets to route again"

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
save_stage eco_repair
