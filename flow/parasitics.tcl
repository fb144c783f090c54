# Extracted wires where the stage is routed, else estimated from placement; the SPEF of each corner
# goes to the build folder under the prefix.
proc stage_parasitics {prefix} {
    global build_dir slow_rc_rules fast_rc_rules
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ni {"" NULL}} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        estimate_parasitics -placement
        return
    }
    foreach corner {slow fast} rules [list $slow_rc_rules $fast_rc_rules] {
        extract_parasitics -ext_model_file $rules
        write_spef $build_dir/${prefix}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/${prefix}_$corner.spef
    }
}
