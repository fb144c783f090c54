source flow/stage.tcl
open_stage 4_grid

# Each flop is rebuilt as its scan twin under the same name, and its scan enable joins scan_en.
# Scan data stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set replaced 0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm SCE] connect $scan_enable
    incr replaced
}
puts "scan: $replaced flops replaced"

save_stage 5_scan
