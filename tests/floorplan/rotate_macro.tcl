source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(GOOD_DEF)

# Turns the first SRAM by 180 degrees in place, for the floorplan check to refuse.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
        puts "turned [$inst getName]"
        break
    }
}
write_def $::env(BAD_DEF)
