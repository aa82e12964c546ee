source flow/common/setup.tcl
load_stage 3_5_place_dp.odb
read_constraints $flow_mode
set_routing_rc

# The platform takes clock wires at the signal layers' mean; the tree runs
# on M5, whose resistance is well under that.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# A level can place its own root and trunk first and name the nets below
# them, which the builder then treats as its roots.
set clock_nets {}
run_hook cts

set cts_args [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets]
if {[llength $clock_nets]} {
  lappend cts_args -clk_nets $clock_nets
}
clock_tree_synthesis {*}$cts_args
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, which is only
# known now, so the constraints are read again with the tree in.
set ::clock_tree_built 1
read_constraints $flow_mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a level's own steps on the built tree, before repair
run_hook cts_after

# setup first, then hold with a margin for the flat timing of the copies
detailed_placement
estimate_parasitics -placement
if {[info exists cts_repair_limits]} {
  set repair_limits $cts_repair_limits
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$repair_limits
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set report $build/reports/4_1_cts.txt
utl::redirectFileBegin $report
report_clock_skew
report_clock_latency
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes ss -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes ff -digits 1
report_design_area
utl::redirectFileEnd

save_stage 4_1_cts.odb
