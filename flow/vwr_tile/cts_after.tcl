# later clocks for the registers of a late input (flow/common/capture_skew.tcl),
# then the port budgets again from the new mean arrival
source flow/common/capture_skew.tcl
capture_skew
read_constraints $flow_mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement
