source flow/settings.tcl
source tests/scan/trace.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(SCAN_DEF)

# Swaps the scan inputs of the middle flops of chains 0 and 1, so that each chain continues in
# the other from there on.
set swapped {}
foreach chain {0 1} {
    lassign [trace_chain $chain] flops
    lappend swapped [[lindex $flops [expr {[llength $flops] / 2}]] findITerm SCD]
}
lassign $swapped first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped the scan inputs of [[$first getInst] getName] and [[$second getInst] getName]"

write_verilog -remove_cells $tap_master $::env(BROKEN_NETLIST)
