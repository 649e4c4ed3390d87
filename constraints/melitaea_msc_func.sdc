# melitaea_msc functional mode

# Core clock
create_clock -name clk -period 7.272 [get_ports clk]

# RPC clock
create_clock -name rpc_clk -period 24.95 [get_ports rpc_clk]

# Uncertainty
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# The flow sets MSC_TEST_FREE to leave both free, so that it also times and
# repairs the scan shift paths. Sign-off holds them as below.
if {![info exists ::env(MSC_TEST_FREE)]} {
  # The chip ties test_mode low in operation, which keeps the reset synchronizers in use.
  set_case_analysis 0 [get_ports test_mode]
  # The chip holds scan_en low in operation, so no flop loads its scan input.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set rpc_arrival [at_mean_arrival rpc_clk]

# Link stream, west
set link_inputs [get_ports {link_valid link_config link_data[*]}]
set_input_delay {*}$core_arrival -max 2.9 $link_inputs
set_input_delay {*}$core_arrival -min 0.0 $link_inputs

# RPC map, west
set rpc_inputs [get_ports {rpc_in_valid rpc_in_tag[*] rpc_in_hits[*]}]
set_input_delay {*}$rpc_arrival -max 11.2 $rpc_inputs
set_input_delay {*}$rpc_arrival -min 0.0 $rpc_inputs

# Candidates and status, east
set core_outputs [get_ports {cand_* stat_*}]
set_output_delay {*}$core_arrival -max 3.3 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# Scan ports, south
# Chains 0 to 6 run on clk and chain 7 on rpc_clk. A budget of 1 ns against
# the core period holds the scan_en tree and the chain ends in the flow well
# inside the tester's 10 ns at the 50 ns shift clock.
set core_scan_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_arrival -max 1.0 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
set_input_delay {*}$rpc_arrival -max 1.0 [get_ports {scan_in[7]}]
set_input_delay {*}$rpc_arrival -min 0.0 [get_ports {scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -max 1.0 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs
set_output_delay {*}$rpc_arrival -max 1.0 [get_ports {scan_out[7]}]
set_output_delay {*}$rpc_arrival -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk and rpc_clk
# The two clocks are asynchronous. Every path between them ends on a
# synchronizer's first stage, or on a map buffer entry that loads a FIFO word
# only after a synchronized Gray pointer shows it written. Bound each path by
# one core period, so that the bits of a pointer settle within one clk cycle
# of each other and a word is stable before its pointer is seen.
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rpc_clk]
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks rpc_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks rpc_clk]
set_false_path -hold -from [get_clocks rpc_clk] -to [get_clocks clk]

# Asynchronous reset inputs
# In operation rst_n and rpc_rst_n reach only the two-stage reset
# synchronizers. Bound them by one core period, so that a reset reaches every
# first stage in the same cycle. The zero input delay gives the bound a start.
set_input_delay {*}$core_arrival 0.0 [get_ports {rst_n rpc_rst_n}]
set_max_delay 7.272 -ignore_clock_latency -from [get_ports {rst_n rpc_rst_n}]
# The resets are asynchronous, so they have no hold requirement against either clock.
set_false_path -hold -from [get_ports {rst_n rpc_rst_n}]
