# core clock
create_clock -name core_clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift is off in the functional mode, which also closes the test enable of every clock gate
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# phy receive and transmit
set phy_inputs [get_ports {phy_rx_data[*] phy_rx_valid phy_tx_ready}]
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_valid phy_rx_ready}]
set_input_delay {*}$outside -max 675 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max 700 $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# crossbar links
# The inbound word crosses the spine from its source's sent register through
# the output's select in the same cycle; the absent flags and the outbound
# credit come from registers of the tile's own spine column.
set inbound_word [get_ports {xbar_in_data[*] xbar_in_valid xbar_in_src[*]}]
set link_inputs [get_ports {xbar_in_absent[*] xbar_out_credit}]
set link_outputs [get_ports {xbar_out_data[*] xbar_out_valid xbar_out_cfg}]
set_input_delay {*}$outside -max 600 $inbound_word
set_input_delay {*}$outside -min 0 $inbound_word
set_input_delay {*}$outside -max 250 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 700 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# returned credits leave the release logic without a register, and the
# crossbar's counter in the tile's own spine column registers them
set credit_outputs [get_ports {xbar_in_credit_valid xbar_in_credit_src[*]}]
set_output_delay {*}$outside -max 350 $credit_outputs
set_output_delay {*}$outside -min 0 $credit_outputs

# configuration bus and reset
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] rst_n}]
set config_outputs [get_ports {cfg_rvalid cfg_rdata[*]}]
set_input_delay {*}$outside -max 500 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 700 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# scan chain ends
set_input_delay {*}$outside -max 250 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
