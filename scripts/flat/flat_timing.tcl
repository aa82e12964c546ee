# flat timing of the top with every tile copy as its own netlist and wires,
# one corner a session
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set tag [string toupper $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach name {TILE_NETLIST TILE_SPEF TOP_NETLIST TOP_SPEF} {
  if {![file exists $::env($name)]} {
    error "missing $name: $::env($name)"
  }
}

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt $tag library, found: $found"
    }
    read_liberty [lindex $found 0]
  }
}

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vwr_top

# wires of each copy under its instance, then the top's own
set tiles [get_cells -filter "ref_name == vwr_tile" *]
if {[llength $tiles] != 8} {
  error "expected 8 tile instances, found [llength $tiles]"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
read_spef $::env(TOP_SPEF)

set ::clock_tree_built 1
read_sdc flow/vwr_top/vwr_top_$mode.sdc
set_propagated_clock [all_clocks]

# unannotated nets would time as ideal wires
report_parasitic_annotation > $out/annotation_${mode}_$corner.txt

set report $out/timing_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set line [format "flat %s %s setup %.1f ps hold %.1f ps" $mode $corner [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
puts $line
set summary [open $out/summary_${mode}_$corner.txt w]
puts $summary $line
close $summary
