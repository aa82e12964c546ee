# Every isolation register holds 1, as between the power-off and power-on
# sequences, so the south tiles' outputs are clamped and their resets held.
# The case analysis comes before func's constraints: those pick the port
# budgets' reference pin by the clock's arrival, and a pin that the held
# isolation stops the clock at would leave the PHY ports untimed.
set isolation_registers [get_cells {u_power.column*.isolation_copy_reg u_power.column*.phy_copy_reg}]
if {[llength $isolation_registers] != 8} {
  error "expected the 8 isolation registers of the spine columns, found [llength $isolation_registers]"
}
set_case_analysis 1 [get_pins -of_objects $isolation_registers -filter "direction == output"]

source flow/vwr_top/vwr_top_func.sdc
