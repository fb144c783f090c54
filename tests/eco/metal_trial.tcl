# A spare inverter pair goes into the data input of one register with over 7 ns of setup slack. The inverters
# come from the two groups nearest the register, and the function stays as it was.
set block [ord::get_db_block]
set register [$block findInst $::env(METAL_REGISTER)]
if {$register eq "NULL" || $register eq ""} {
    error "metal trial: no register $::env(METAL_REGISTER)"
}
set data [$register findITerm D]
set net [$data getNet]
set box [$register getBBox]
set x [microns [$box xMin]]
set y [microns [$box yMin]]

set first [spare_take inv $x $y]
spare_connect $first A $net
set middle [odb::dbNet_create $block metal_trial_net_0]
spare_connect $first Y $middle
set second [spare_take inv $x $y]
spare_connect $second A $middle
set output [odb::dbNet_create $block metal_trial_net_1]
spare_connect $second Y $output
spare_connect $register D $output
puts "metal trial: [$first getName] and [$second getName] into [$net getName] before [$register getName]/D"
