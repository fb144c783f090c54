source flow/stage.tcl

# Both corners share the typical SRAM views, whose delays the constraints derate.
proc open_corners {name {tree_built 1}} {
    global build_dir func_sdc rc_file dont_use_cells slow_lib fast_lib sram_libs
    define_corners slow fast
    foreach corner {slow fast} cell_lib [list $slow_lib $fast_lib] {
        read_liberty -corner $corner $cell_lib
        foreach lib $sram_libs {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/$name.odb
    set ::clock_tree_built $tree_built
    read_sdc $func_sdc
    source $rc_file
    set_dont_use $dont_use_cells
}

proc report_corners {stage} {
    global build_dir
    file mkdir $build_dir/reports
    set file $build_dir/reports/${stage}_timing.txt
    set report [open $file w]
    puts $report [format "%-6s %10s %10s %10s %10s" corner setup_ns setup_tns hold_ns hold_tns]
    foreach corner {slow fast} {
        set line [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
        puts $report $line
        puts "$stage: $line"
    }
    close $report
    report_checks -path_delay max -corner slow -sort_by_slack -format full_clock_expanded >> $file
    report_checks -path_delay min -corner fast -sort_by_slack -format full_clock_expanded >> $file
}

# The port budgets count from the mean clock arrival, so the constraints are read again once the
# extracted wires are in, and the wires once more because the constraints set the port loads.
proc read_extracted {stage} {
    global build_dir func_sdc
    foreach pass {wires budgets} {
        foreach corner {slow fast} {
            read_spef -corner $corner $build_dir/${stage}_$corner.spef
        }
        if {$pass eq "wires"} {
            read_sdc $func_sdc
        }
    }
}

proc extract_corners {stage} {
    global build_dir slow_rc_rules fast_rc_rules open_extraction
    if {$open_extraction} {
        extract_open $stage
    } else {
        foreach corner {slow fast} rules [list $slow_rc_rules $fast_rc_rules] {
            extract_parasitics -ext_model_file $rules
            write_spef $build_dir/${stage}_$corner.spef
        }
    }
    read_extracted $stage
}

# Sign-off extracts each corner in an open tool from the stage's DEF, with the via resistances of the
# kit's technology LEF, which the platform's LEF leaves at zero. It reads short nets about a quarter
# lighter and the long nets of the clock tree about a tenth heavier than the router's extraction.
proc extract_open {stage} {
    global build_dir slow_rc_rules fast_rc_rules
    extract_def $build_dir/$stage.def $build_dir/logs ${stage}_extract [list \
        slow $slow_rc_rules $build_dir/${stage}_slow.spef fast $fast_rc_rules $build_dir/${stage}_fast.spef]
}

# the open tool's extraction of a DEF, one job a corner: name, rules and SPEF of each
proc extract_def {def log_dir log_name corners} {
    global tech_lef cell_lef sram_lefs cell_lib_dir
    set cuts {}
    set layer ""
    set channel [open [file dirname $cell_lib_dir]/techlef/sky130_fd_sc_hd__nom.tlef]
    foreach line [split [read $channel] \n] {
        regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer
        if {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        }
    }
    close $channel

    file mkdir $log_dir
    set jobs {}
    foreach {corner rules spef} $corners {
        file delete $spef
        set script $log_dir/${log_name}_$corner.tcl
        set channel [open $script w]
        foreach lef [list $tech_lef $cell_lef {*}$sram_lefs] {
            puts $channel [list read_lef $lef]
        }
        puts $channel [list read_def $def]
        dict for {layer ohms} $cuts {
            puts $channel "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
        }
        puts $channel "define_process_corner -ext_model_index 0 $corner"
        puts $channel [list extract_parasitics -ext_model_file $rules]
        puts $channel [list write_spef $spef]
        close $channel
        lappend jobs $corner $spef [open "|openroad -no_splash -no_init -threads 1 -exit $script 2>@1"]
    }
    foreach {corner spef job} $jobs {
        set log $log_dir/${log_name}_$corner.log
        set channel [open $log w]
        puts -nonewline $channel [read $job]
        close $channel
        if {[catch {close $job}] || ![file exists $spef]} {
            error "extract_def: the $corner corner failed, see $log"
        }
    }
}
