# Functional mode of the 125 MHz speed grade: the base revision's constraints at a core period of 8.0 ns,
# with the base's port budgets as shares of that period.
set core_period 8.0
set command_period 50.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cmd_clk -period $command_period [get_ports cmd_clk]
set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode: scan mode and scan enable held low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# The grade takes the base's slot and needs no later uplink move, so its port paths are closed at the
# specification's budgets themselves: lane inputs 45% of the period (3.6 ns), uplink 55% (4.4 ns).
set lane_budget 0.45
set uplink_budget 0.55

# lane inputs, west edge
set core_arrival [at_mean_arrival clk]
set lane_inputs [get_ports {lane_high[*] lane_low[*] lane_valid[*] lane_first[*]}]
set_input_delay {*}$core_arrival -max [expr {$lane_budget * $core_period}] $lane_inputs
set_input_delay {*}$core_arrival -min 0.0 $lane_inputs

# uplink, east edge
set_input_delay {*}$core_arrival -max [expr {$uplink_budget * $core_period}] [get_ports up_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports up_ready]
set_output_delay {*}$core_arrival -max [expr {$uplink_budget * $core_period}] [get_ports {up_data[*] up_valid}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {up_data[*] up_valid}]

# command, north edge
set command_arrival [at_mean_arrival cmd_clk]
set_input_delay {*}$command_arrival -max [expr {0.40 * $command_period}] [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$command_arrival -min 0.0 [get_ports {cmd_data[*] cmd_valid}]
set_output_delay {*}$command_arrival -max [expr {0.40 * $command_period}] [get_ports cmd_ready]
set_output_delay {*}$command_arrival -min 0.0 [get_ports cmd_ready]

# scan ports, north edge
# The scan inputs reach only the scan pins of the first flops, which scan enable shuts off here, so
# they are static inputs bounded by the 20 ns of the north-edge budget. The scan outputs are held low
# by scan mode.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# Each reset enters a two-stage synchronizer in both clock domains straight from its pin.
# Its path to the first stage is bounded to one core period, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n cmd_rst_n}]
set_false_path -hold -from [get_ports {rst_n cmd_rst_n}]

# The command FIFO is the only crossing. Gray pointers pass through two-stage synchronizers, and the
# words they guard are read only after the pointer has settled, so every path between the clocks is
# bounded to one core period to hold the pointer bits within one capture edge of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cmd_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cmd_clk]
set_false_path -hold -from [get_clocks cmd_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cmd_clk]
