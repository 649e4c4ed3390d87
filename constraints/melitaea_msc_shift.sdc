# melitaea_msc scan shift mode

# Core clock
create_clock -name clk -period 50.0 [get_ports clk]

# RPC clock
create_clock -name rpc_clk -period 50.0 [get_ports rpc_clk]

# Uncertainty
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift mode bypasses the reset synchronizers, so the tester drives the internal resets.
set_case_analysis 1 [get_ports test_mode]
# Shift mode loads every flop from its scan data input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set rpc_arrival [at_mean_arrival rpc_clk]

# Core clock ports
set core_inputs [get_ports {link_valid link_config link_data[*] test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_arrival -max 10.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set core_outputs [get_ports {cand_* stat_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -max 10.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# RPC clock ports
set rpc_inputs [get_ports {rpc_in_valid rpc_in_tag[*] rpc_in_hits[*] scan_in[7]}]
set_input_delay {*}$rpc_arrival -max 10.0 $rpc_inputs
set_input_delay {*}$rpc_arrival -min 0.0 $rpc_inputs
set_output_delay {*}$rpc_arrival -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$rpc_arrival -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk and rpc_clk
# The tester's two clocks have no fixed phase. Chains never cross domains,
# so the paths between the clocks are the functional ones through the
# synchronizers and the FIFO, which the timer still traces in this mode.
# Bound each path by one core period as in functional mode.
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rpc_clk]
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks rpc_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks rpc_clk]
set_false_path -hold -from [get_clocks rpc_clk] -to [get_clocks clk]

# Asynchronous reset inputs
# With the synchronizers bypassed, rst_n and rpc_rst_n reach the reset pins
# of the flops directly. Bound them by one core period as in functional mode.
# The zero input delay gives the bound a start.
set_input_delay {*}$core_arrival 0.0 [get_ports {rst_n rpc_rst_n}]
set_max_delay 7.272 -ignore_clock_latency -from [get_ports {rst_n rpc_rst_n}]
# In test mode the tester changes rst_n and rpc_rst_n only while both clocks
# are stopped, so they have no hold requirement against either clock.
set_false_path -hold -from [get_ports {rst_n rpc_rst_n}]
