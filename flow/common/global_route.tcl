source flow/common/setup.tcl
load_stage 4_1_cts.odb
set ::clock_tree_built 1
read_constraints $flow_mode
set_propagated_clock [all_clocks]
set_routing_rc
set_wire_rc -clock -layer M5

# Lower layers are crowded by pin access and the rails, so they keep more
# of their tracks back from the global router than the upper ones.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -clock $clock_min_layer-$max_routing_layer

# The tree's nets carry the builder's double-spacing rule, with which the
# maze router stopped on a gated clock net (GRT-0183), so they are routed at
# the default width and spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "non-default rules taken off $cleared nets"

# A congested route stops the stage, with the map in the reports, unless the
# level lets the detailed router meet what overflow is left.
if {![info exists route_congestion_iterations]} {
  set route_congestion_iterations 100
}
set congestion_args {}
if {[info exists route_allow_congestion] && $route_allow_congestion} {
  lappend congestion_args -allow_congestion
}
global_route -congestion_report_file $build/reports/congestion.rpt \
  -congestion_iterations $route_congestion_iterations {*}$congestion_args -verbose

# guides over hardened blocks
# A level may name a layer (lift_guides_over_blocks) to which guides that run
# straight across a hardened block on a layer the block uses are moved. The
# global router has led nets from the top's spine to its south channel down
# through the south tiles on M3 and M5, which the tiles block, although M7
# over them was free, and the detailed router then shorted those wires to
# the tiles' supply pins. A guide is moved when it crosses a block and both
# of its end cells lie outside every block; the end cells get guides on each
# layer between, for the vias. Guides that reach into a block only as far
# as the cell of a pin at its edge are the nets' ways to the block's pins and
# stay; a first version of this step also moved those, 2,499 guides on
# 2,469 nets of the top, most of them tile pins' nets. Crossing guides with
# an end inside a block are counted and left to the detailed router.
proc inside_block {box blocks} {
  foreach block_box $blocks {
    lassign $block_box x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}

proc centre_inside {x y blocks} {
  foreach block_box $blocks {
    lassign $block_box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc lift_guides {target_name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set target [$tech findLayer $target_name]
  set top_level [$target getRoutingLevel]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set layers [$layer getRoutingLevel] $layer
    }
  }
  set lifted 0
  set nets {}
  set left 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getRoutingLevel] >= $top_level} {
        continue
      }
      set box [$guide getBox]
      if {![inside_block $box $blocks]} {
        continue
      }
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set vertical [expr {$height > $width}]
      set cell [expr {$vertical ? $width : $height}]
      if {$vertical} {
        set ends [list [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $cell}]] \
          [list [$box xMin] [expr {[$box yMax] - $cell}] [$box xMax] [$box yMax]]]
      } else {
        set ends [list [list [$box xMin] [$box yMin] [expr {[$box xMin] + $cell}] [$box yMax]] \
          [list [expr {[$box xMax] - $cell}] [$box yMin] [$box xMax] [$box yMax]]]
      }
      set outside 1
      foreach end $ends {
        lassign $end x0 y0 x1 y1
        if {[centre_inside [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $blocks]} {
          set outside 0
        }
      }
      # A guide that only reaches the cell of a block's pin at its edge is
      # the net's way to that pin, and stays: only one whose run inside a
      # block is longer than two cells crosses it.
      set crossing 0
      foreach block_box $blocks {
        lassign $block_box bx0 by0 bx1 by1
        if {$vertical} {
          set run [expr {min([$box yMax], $by1) - max([$box yMin], $by0)}]
          set across [expr {[$box xMax] > $bx0 && [$box xMin] < $bx1}]
        } else {
          set run [expr {min([$box xMax], $bx1) - max([$box xMin], $bx0)}]
          set across [expr {[$box yMax] > $by0 && [$box yMin] < $by1}]
        }
        if {$across && $run > 2 * $cell} {
          set crossing 1
        }
      }
      if {!$crossing} {
        continue
      }
      if {!$outside || [$target getDirection] ne [expr {$vertical ? "VERTICAL" : "HORIZONTAL"}]} {
        incr left
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $target $target $rect 0
      foreach end $ends {
        lassign $end x0 y0 x1 y1
        for {set level [$layer getRoutingLevel]} {$level < $top_level} {incr level} {
          set cell_rect [odb::Rect]
          $cell_rect init $x0 $y0 $x1 $y1
          odb::dbGuide_create $net [dict get $layers $level] [dict get $layers [expr {$level + 1}]] $cell_rect 0
        }
      }
      incr lifted
      dict incr nets [$net getName]
    }
  }
  puts "guides across blocks moved to $target_name: $lifted on [dict size $nets] nets ([join [lrange [dict keys $nets] 0 49] {, }]); $left guides that cross a block are left, since an end lies inside it or the layer's direction differs"
}

if {[info exists lift_guides_over_blocks]} {
  lift_guides $lift_guides_over_blocks
}

# ASAP7's technology LEF carries no antenna rules, so there is nothing for
# repair_antennas to do; check_antennas still runs in the reports.
estimate_parasitics -global_routing

# repair against the routed estimate, with the routes kept up to date,
# unless the level leaves it out
if {![info exists grt_repair] || $grt_repair} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$repair_limits
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_final.rpt \
    {*}$congestion_args
  global_connect
}

# reports
estimate_parasitics -global_routing
set report $build/reports/5_1_grt.txt
utl::redirectFileBegin $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew
report_checks -path_delay max -scenes ss -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes ff -digits 1
report_design_area
utl::redirectFileEnd

save_stage 5_1_grt.odb
write_guides $build/5_1_grt.guide
