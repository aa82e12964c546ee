# core clock, which reaches the tiles and the spine through the clock mux
create_clock -name core_clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The mux passes clk and scan_clk stops at it, because scan_mode is 0 in
# every functional mode.
set_case_analysis 0 [get_ports scan_mode]

# Scan shift is off, so every scan flop takes D and every clock gate follows
# its own enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y \
  [get_ports -filter "direction == input" {phy* rst_n pwr_* scan_mode scan_en scan_in[*]}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# phy ports
set phy_inputs [get_ports {phy*_rx_data[*] phy*_rx_valid phy*_tx_ready}]
set phy_outputs [get_ports {phy*_tx_data[*] phy*_tx_valid phy*_rx_ready}]
set_input_delay {*}$outside -max 612 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max 612 $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# reset and power requests, registered in the power controller
set control_inputs [get_ports {rst_n pwr_south_iso pwr_south_rst_n}]
set_input_delay {*}$outside -max 470 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# scan chain ends
# scan_in takes 40% of the cycle outside, as in shift.
set_input_delay {*}$outside -max 376 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 47 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The tester reads scan_out only while the chains shift at scan_clk, which
# the shift mode times. In these modes the pin follows the last flop of a
# tile's chain, up to the die's width from the west edge, and nothing samples
# it, so its paths are false.
set_false_path -to [get_ports {scan_out[*]}]
