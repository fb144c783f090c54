source flow/stage.tcl
read_views
read_db $build_dir/12_final.odb

# Routed length against the half perimeter of the pins' box, for every routed signal net.
set detours {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire in {"" NULL}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set length [microns [$wire getLength]]
    set extra [expr {$length - $span}]
    if {$extra > 200 && $length > 2 * $span} {
        lappend detours [list [$net getName] $length $span $extra [llength $xs] \
            [format "%.0f %.0f" [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::min {*}$ys]]]]
    }
}

set detours [lsort -real -decreasing -index 3 $detours]
file mkdir $build_dir/reports
set report [open $build_dir/reports/detours.txt w]
puts $report "nets routed over twice their span and 200 um longer: [llength $detours]"
puts $report [format "%-44s %9s %9s %9s %5s %s" net routed_um span_um extra_um pins "lower left (um)"]
foreach entry [lrange $detours 0 14] {
    lassign $entry name length span extra pins corner
    puts $report [format "%-44s %9.0f %9.0f %9.0f %5d %s" $name $length $span $extra $pins $corner]
}
close $report
