source flow/eco.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(GOOD_DEF)

# Moves one clock-network cell, one spare cell, or the first MOVE_CELLS logic cells, by one site to
# the east, for the revision's own checks to refuse.
set block [ord::get_db_block]
set step [[[lindex [$block getRows] 0] getSite] getWidth]
if {$::env(MOVE_CELLS) eq "clock"} {
    set cells [lrange [dict values [dict get [clock_network] cells]] 0 0]
} elseif {$::env(MOVE_CELLS) eq "spare"} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match ${spare_prefix}* [$inst getName]]} {
            lappend cells $inst
            break
        }
    }
} else {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && ![is_fill $inst] && ![is_spare $inst]} {
            lappend cells $inst
        }
        if {[llength $cells] >= $::env(MOVE_CELLS)} break
    }
}
foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
}
puts "moved [llength $cells] cells by [microns $step] um, such as [[lindex $cells 0] getName]"
write_def $::env(BAD_DEF)
