source flow/settings.tcl
source tests/scan/trace.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(SCAN_DEF)

set block [ord::get_db_block]
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_out\[*}]]
if {$chains == 0} {
    error "no scan_out ports"
}

# trace every chain
set lengths {}
set delays {}
set inversions {}
set clocks {}
set owners [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $chain] flops inverted
    if {[llength $flops] == 0} {
        error "chain $chain holds no flop"
    }
    set roots {}
    set edges {}
    foreach inst $flops {
        if {[dict exists $owners $inst]} {
            error "[$inst getName] lies on chains [dict get $owners $inst] and $chain"
        }
        dict set owners $inst $chain
        lassign [clock_edge $inst] root falling
        if {$root eq ""} {
            error "chain $chain: [$inst getName] has no clock from a port"
        }
        if {$root ni $roots} {
            lappend roots $root
        }
        lappend edges $falling
    }
    if {[llength $roots] != 1} {
        error "chain $chain mixes the clocks $roots"
    }
    lappend lengths [llength $flops]
    lappend delays [shift_delay $edges]
    lappend inversions $inverted
    lappend clocks [lindex $roots 0]
    puts [format "chain %d: %d flops on %s, %d falling-edge, shift delay %d, %s" $chain [llength $flops] \
        [lindex $roots 0] [llength [lsearch -all $edges 1]] [lindex $delays end] [expr {$inverted ? "inverted" : "not inverted"}]]
}

set total [llength [scan_flops]]
if {[dict size $owners] != $total} {
    error "[expr {$total - [dict size $owners]}] of $total scan flops lie on no chain"
}
puts "all $total scan flops lie on the $chains chains"

# parameters of the bench
foreach clock $clocks {
    if {$clock ni {clk cmd_clk}} {
        error "a chain is clocked from $clock"
    }
}
set out [open $::env(SCAN_CHAINS) w]
puts $out "localparam int CHAINS = $chains;"
puts $out "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "localparam int CHAIN_DELAY \[CHAINS\] = '{[join $delays {, }]};"
puts $out "localparam bit CHAIN_INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
puts $out "localparam bit CHAIN_ON_CMD_CLK \[CHAINS\] = '{[join [lmap clock $clocks { expr {$clock eq "cmd_clk"} }] {, }]};"
close $out

if {[info exists ::env(SCAN_NETLIST)]} {
    write_verilog -remove_cells $tap_master $::env(SCAN_NETLIST)
}
