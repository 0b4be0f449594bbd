# Port timing for the comparison of the block's timing model with flat timing

set lanes {0 1 2 3 4 5 6 7}

# Clocks at their functional periods
create_clock -name core_clk -period 888.889 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
foreach lane $lanes {
  create_clock -name rx_clk_$lane -period 1000 [get_ports rx_clk_$lane]
  create_clock -name tx_clk_$lane -period 1000 [get_ports tx_clk_$lane]
}

# Scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Output loads as in the modes
set_load 4 [all_outputs]

# On-chip variation as in the modes
# The model holds these derates in its setup and hold tables but not in its delay tables, so
# the model side takes them here as the chip's constraints would give them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Zero delays from each port's own clock at the pin
# The model's arcs count from the clock pin without uncertainty, so both sides are timed
# without it and every port budget is zero.
foreach lane $lanes {
  set_input_delay -clock rx_clk_$lane 0 [get_ports "rx_data_${lane}\[*\]"]
  set_output_delay -clock tx_clk_$lane 0 [get_ports "tx_data_${lane}\[*\] tx_idle_$lane"]
}
set_input_delay -clock core_clk 0 [get_ports {peer_in_0[*] peer_in_1[*] peer_in_2[*]}]
set_output_delay -clock core_clk 0 [get_ports {peer_out[*]}]
set_input_delay -clock reg_clk 0 [get_ports {mgmt_req mgmt_write mgmt_addr[*] mgmt_wdata[*]}]
set_output_delay -clock reg_clk 0 [get_ports {mgmt_ack mgmt_rdata[*]}]
