source flow/stage.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_views
read_verilog $build_dir/synth.v
link_design $design
read_sdc $func_sdc
source $rc_file

# area after scan replacement
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# core at the target utilization, snapped to whole sites and rows
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {round(sqrt($core_area / $aspect_width) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $aspect_width / $site_width) * $site_width}]
set margin_x [expr {ceil($die_margin / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_area [expr {$die_width * $die_height}]
puts [format "floorplan: cells %.0f um2 after scan replacement, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2)" \
    $core_width $core_height $die_width $die_height [expr {$die_area / 1e6}]]
if {$die_area > $max_die_area_um2} {
    error [format "floorplan: die of %.3f mm2 exceeds %.3f mm2" [expr {$die_area / 1e6}] [expr {$max_die_area_um2 / 1e6}]]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

save_stage 1_floorplan
