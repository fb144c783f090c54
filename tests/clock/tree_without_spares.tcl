source flow/corners.tcl
open_corners 8_place 0

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# Taking the spare groups out leaves every logic cell where the placed layout has it.
set block [ord::get_db_block]
if {[info exists ::env(REMOVE_SPARES)]} {
    set ties {}
    foreach net [$block getNets] {
        if {[string match ${spare_prefix}*_tie_lo [$net getName]]} {
            $net setDoNotTouch 0
            lappend ties $net
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match ${spare_prefix}* [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    foreach net $ties {
        odb::dbNet_destroy $net
    }
    puts "removed $removed spare cells"
}

clock_tree_synthesis -max_skew $tree_max_skew -max_sink_slew $tree_max_sink_slew
set ::clock_tree_built 1
read_sdc $func_sdc
write_db $build_dir/$::env(TRIAL_STAGE).odb
