source flow/settings.tcl

proc read_views {} {
    global slow_lib sram_libs
    read_liberty $slow_lib
    foreach lib $sram_libs {
        read_liberty $lib
    }
}

proc open_stage {name} {
    global build_dir func_sdc rc_file dont_use_cells
    read_views
    read_db $build_dir/$name.odb
    read_sdc $func_sdc
    source $rc_file
    set_dont_use $dont_use_cells
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ni {"" NULL}} {
            return $master
        }
    }
    return ""
}

# The scan twin of a flop master (sky130_fd_sc_hd__dfxtp_1 becomes sky130_fd_sc_hd__sdfxtp_1), or "".
proc scan_twin {master} {
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> prefix flop]} {
        return ""
    }
    return [find_master ${prefix}s$flop]
}

proc sram_instances {} {
    global sram_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $sram_masters} {
            lappend found $inst
        }
    }
    return $found
}

proc is_fill {inst} {
    return [regexp {__(fill|decap)_[0-9]+$} [[$inst getMaster] getName]]
}

