# One detailed route of the ECO stage (flow/common/eco.tcl), in a session of
# its own: it routes the nets of the edited database that have no wires,
# on their guides, and keeps every other wire. A route that stops leaves no
# database, and the stage's session reads why from the route's log.
source flow/common/setup.tcl
source flow/common/extraction.tcl
load_stage 5_3_eco_edited.odb
set_routing_layers -signal $min_signal_layer-$max_routing_layer
if {[info exists route_thread_count]} {
  set_thread_count $route_thread_count
}
# A level may give the ECO route more passes than the full route, since its
# later passes see only the few markers left around the changed cells.
if {[info exists eco_route_iterations]} {
  set route_iterations $eco_route_iterations
}

set attempt_log $build/reports/5_3_eco_route.log
utl::redirectFileBegin $attempt_log
set failed [catch {
  detailed_route -output_drc $build/reports/5_3_eco_drc.rpt \
    -droute_end_iter $route_iterations -or_seed 1 -verbose 1
} message]
utl::redirectFileEnd
set handle [open $attempt_log]
puts [read $handle]
close $handle
if {$failed} {
  puts "eco route: stopped: $message"
  exit 1
}
save_stage 5_3_eco.odb

# slack on the new wires
set ::clock_tree_built 1
read_constraints $flow_mode
set_propagated_clock [all_clocks]
extract_corners $build/5_3_eco.spef {ss tt ff}
set report $build/reports/5_3_eco.txt
utl::redirectFileAppendBegin $report
puts "after the route"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
utl::redirectFileEnd
