set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cmd_clk -period $shift_period [get_ports cmd_clk]
set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode: scan mode and scan enable held high
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

set port_delay 20.0
set core_arrival [at_mean_arrival clk]
set command_arrival [at_mean_arrival cmd_clk]

# core domain ports
set core_inputs [get_ports {lane_high[*] lane_low[*] lane_valid[*] lane_first[*] up_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {up_data[*] up_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max $port_delay $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max $port_delay $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# command domain ports, scan chain 7 included
set command_inputs [get_ports {cmd_data[*] cmd_valid scan_in[7]}]
set command_outputs [get_ports {cmd_ready scan_out[7]}]
set_input_delay {*}$command_arrival -max $port_delay $command_inputs
set_input_delay {*}$command_arrival -min 0.0 $command_inputs
set_output_delay {*}$command_arrival -max $port_delay $command_outputs
set_output_delay {*}$command_arrival -min 0.0 $command_outputs

# The reset pins reach both clock domains, through bypassed synchronizers here, so each is bounded by
# the 20 ns port budget instead of timed against one clock, and hold is not checked.
set_max_delay $port_delay -ignore_clock_latency -from [get_ports {rst_n cmd_rst_n}]
set_false_path -hold -from [get_ports {rst_n cmd_rst_n}]

# The chains never cross clocks, but the functional crossings (command FIFO, reset hand-over) still
# join the two clocks, whose trees differ by about 3 ns. They are bounded by one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks cmd_clk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cmd_clk]
set_false_path -hold -from [get_clocks cmd_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cmd_clk]
