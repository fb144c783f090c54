source flow/eco.tcl
open_corners eco_pins
read_extracted eco_pins

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Only the given cells and their nets may change. The clock network and the registers that it clocks
# are held in any case.
proc free_only {cells} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch [expr {![dict exists $cells [$inst getName]]}]
    }
    foreach net [$block getNets] {
        set free 0
        foreach iterm [$net getITerms] {
            if {[dict exists $cells [[$iterm getInst] getName]]} {
                set free 1
                break
            }
        }
        $net setDoNotTouch [expr {!$free}]
    }
    hold_clock_network
}

proc cells_of {found} {
    set cells [dict create]
    foreach cell $found {
        dict set cells [get_full_name $cell] 1
    }
    return $cells
}

set snapshot [cell_snapshot]
set output_paths [cells_of [get_fanin -to [get_ports {up_data[*] up_valid}] -flat -only_cells]]
set uplink_paths [dict merge [cells_of [get_fanout -from [get_ports up_ready] -flat -only_cells]] $output_paths]
puts "eco repair: [dict size $uplink_paths] cells on the uplink's paths, [dict size $output_paths] to its outputs"

# The router's own options keep the repair to sizing and buffering, where it has them.
set hold_options {}
set hook tools/hooks/eco_repair.tcl
if {[file exists $hook]} {
    source $hook
}

# The repair legalizes what it sizes and adds as it goes, and with the fill in the rows that failed
# and its estimate parted from full timing, so the fill stays out until the changed cells are placed.
set fill [take_out_fill]
global_route -start_incremental

# The wires from and to the new pins are the longest on these paths, and sign-off's extraction read up
# to 17% more slew than the router's on a long net, so the uplink's paths keep 0.1 ns of setup in hand.
# With no margin the input paths were left at +0.006 ns.
set uplink_margin 0.1

# slew, load and timing of the uplink's paths between its pins and registers
free_only $uplink_paths
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin
repair_timing -setup -setup_margin $uplink_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

# The buffers that the first repair added are on the output paths too, so the paths are found again.
set output_paths [cells_of [get_fanin -to [get_ports {up_data[*] up_valid}] -flat -only_cells]]
free_only $output_paths
repair_timing -setup -setup_margin $uplink_margin -skip_last_gasp

set changed [place_changed $snapshot ECO_REPAIR_ $fill]
set unwired [unwire $changed]
global_route -end_incremental
puts "eco repair: [llength $changed] cells added, resized or moved, $unwired nets to route again"

# The spares stay held, as the base leaves them.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    $inst setDoNotTouch [expr {[is_spare $inst] && ![regexp {__s?df} [[$inst getMaster] getName]]}]
}
foreach net [$block getNets] {
    $net setDoNotTouch [string match ${spare_prefix}*_tie_lo [$net getName]]
}
save_stage eco_repair
