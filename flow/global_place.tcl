source flow/stage.tcl
open_stage 5_scan

set_routing_layers -signal $signal_layers

# uplink registers
set block [ord::get_db_block]
if {[llength $uplink_region]} {
    set units [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block uplink_registers]
    odb::dbBox_create $region {*}[lmap value $uplink_region { expr {round($value * $units)} }]
    set group [odb::dbGroup_create $region uplink_registers]
    foreach inst [$block getInsts] {
        if {[regexp $uplink_registers [$inst getName]]} {
            $group addInst $inst
        }
    }
    if {[llength [$group getInsts]] == 0} {
        error "global place: no register matches $uplink_registers"
    }
    puts "global place: [llength [$group getInsts]] uplink registers held in the south-east corner"
}

global_placement -timing_driven -density $place_density -random_seed $place_seed

# The region steers global placement only. Legalization keeps other cells out of a region, which left
# the logic of the uplink's enables and an ECO's input cells outside the corner.
if {[llength $uplink_region]} {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

save_stage 6_global_place
