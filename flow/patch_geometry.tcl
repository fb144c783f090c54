# Geometry of a metal-only patch: cell centres, and the way between two points around the macros.

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The way between two points, in um: the rectilinear distance, and around each macro that lies across
# every such path between them (the macros block the signal layers), by its nearer side.
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set ways [dict create]

proc distance {a b} {
    set key "$a $b"
    if {[dict exists $::ways $key]} {
        return [dict get $::ways $key]
    }
    lassign $a ax ay
    lassign $b bx by
    set x0 [expr {min($ax, $bx)}]
    set x1 [expr {max($ax, $bx)}]
    set y0 [expr {min($ay, $by)}]
    set y1 [expr {max($ay, $by)}]
    set way [expr {$x1 - $x0 + $y1 - $y0}]
    foreach box $::macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$mx0 <= $x0 && $mx1 >= $x1 && $my0 > $y0 && $my1 < $y1} {
            set way [expr {$way + 2 * min($x0 - $mx0, $mx1 - $x1)}]
        } elseif {$my0 <= $y0 && $my1 >= $y1 && $mx0 > $x0 && $mx1 < $x1} {
            set way [expr {$way + 2 * min($y0 - $my0, $my1 - $y1)}]
        }
    }
    dict set ::ways $key $way
    return $way
}
