source flow/common/setup.tcl
load_stage 5_1_grt.odb
set_routing_layers -signal $min_signal_layer-$max_routing_layer
if {[info exists route_thread_count]} {
  set_thread_count $route_thread_count
}

detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
  -droute_end_iter $route_iterations -or_seed 1 -verbose 1

save_stage 5_2_route.odb
