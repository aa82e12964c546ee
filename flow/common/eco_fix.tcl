# Edits of the ECO stage on the routed database, against the extracted wires
# of every corner (flow/common/eco.tcl reads them first):
#  1. drivers of the nets over Liberty's slew limit become their SLVT twin
#     (with eco_slew_vt_first) or get a stronger cell of the same function
#     (eco_slew.tcl);
#  2. the cells of the worst setup paths whose stage is slow for its load get
#     a stronger cell of the same function, a few rounds;
#  3. each register input that misses hold gets a buffer ahead of it, up to
#     three in a row.
# Cells keep their place where they fit; the stage legalizes what changed and
# routes again only the nets whose pins changed.

# 2. setup: stages slower than eco_setup_stage_delay on the worst paths
# With vt_first, an LVT cell on such a path becomes SLVT before any cell is
# sized up, as long as the SLVT share stays under slvt_share_limit.
proc vt_twin_allowed {name} {
  global dont_use slvt_share_limit
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  if {[[ord::get_db] findMaster $name] eq "NULL" || ![llength [get_lib_cells -quiet */$name]]} {
    return 0
  }
  global slvt_count core_count
  return [expr {double($slvt_count + 1) / $core_count <= $slvt_share_limit}]
}

# share of standard cells (taps, fill and blocks aside) that are SLVT, and
# their count
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list [expr {$total ? double($slvt) / $total : 0.0}] $slvt $total]
}

# The slew edits run first, once the threshold voltage swaps above are
# defined, since they may use them (eco_slew_vt_first).
source flow/common/eco_slew.tcl

set vt_swaps 0
proc eco_setup_paths {rounds path_count stage_delay {vt_first 0} {margin 0.0}} {
  global vt_swaps slvt_count core_count
  lassign [slvt_share] share slvt_count core_count
  puts [format "SLVT share before the setup edits: %.2f%% (%d of %d cells)" [expr {100 * $share}] $slvt_count $core_count]
  set sized 0
  set rejected [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count $path_count \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    if {![llength $paths]} {
      puts "setup sizing, round $round: no path within the margin of $margin ps"
      break
    }
    set chosen [dict create]
    foreach path $paths {
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          set previous $point
          continue
        }
        if {$previous eq ""} {
          continue
        }
        set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
        set previous $point
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_hierarchical] || $delay < $stage_delay} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isSequential] || [$inst isBlock] || [$inst isDoNotTouch]} {
          continue
        }
        dict set chosen [$inst getName] $inst
      }
    }
    # Each change is kept only if it leaves neither the worst slack nor the
    # total worse. A larger cell loads its own driver more: on the routed
    # tile, rounds of unchecked changes that sized the same buffers up again
    # took the worst slack from -19.6 to -41.7 ps.
    set count 0
    dict for {name inst} $chosen {
      if {[dict exists $rejected $name]} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      set drive [drive_strength $master_name]
      set choices {}
      # An LVT cell first becomes its SLVT twin, which has the same
      # footprint and pins, so its wires stay; a larger drive comes next.
      if {$vt_first && [regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin] &&
          [vt_twin_allowed $twin]} {
        lappend choices $twin
      }
      foreach variant [drive_variants $master_name] {
        lassign $variant variant_name variant_drive
        if {$variant_drive > $drive} {
          lappend choices $variant_name
          break
        }
      }
      set kept 0
      foreach choice $choices {
        set worst_before [sta::worst_slack -max]
        set total_before [sta::total_negative_slack -max]
        $inst swapMaster [[ord::get_db] findMaster $choice]
        set worst_after [sta::worst_slack -max]
        set total_after [sta::total_negative_slack -max]
        if {$worst_after >= $worst_before - 0.1 && $total_after >= $total_before - 0.5} {
          if {[string match *_SL $choice] && ![string match *_SL $master_name]} {
            incr vt_swaps
            incr slvt_count
          }
          incr count
          set kept 1
          puts [format "setup sizing: %s %s to %s, worst %.1f ps, total %.1f ps" $name $master_name $choice $worst_after $total_after]
          break
        }
        $inst swapMaster [[ord::get_db] findMaster $master_name]
      }
      if {!$kept} {
        dict set rejected $name 1
      }
    }
    incr sized $count
    puts "setup sizing, round $round: [llength $paths] paths, $count cells changed, [dict size $rejected] left as they were, worst [format %.1f [sta::worst_slack -max]] ps"
    if {$count == 0} {
      break
    }
  }
  return $sized
}

# 3. hold: a buffer ahead of each register input that misses, placed on the
# register; new nets have no extracted wire, which reads their delay short
set eco_hold_count 0
proc eco_hold_buffers {rounds margin buffer_name {setup_guard 25.0}} {
  global eco_hold_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  if {$master eq "NULL"} {
    error "hold buffers: no master $buffer_name"
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin]
    # the endpoints first, since a slack query below retimes the design and
    # leaves the path objects stale
    set endpoints {}
    foreach path $paths {
      lappend endpoints [get_property $path endpoint]
    }
    set count 0
    set kept 0
    set ports 0
    set untouchable 0
    foreach pin $endpoints {
      # an output port's hold is the budget's, and is left to the level
      # above; the endpoint object is then a port, not a pin
      if {[$pin is_top_level_port]} {
        incr ports
        continue
      }
      # a buffer delays the setup path as well
      if {[get_property $pin slack_max] < $setup_guard} {
        incr kept
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      if {$iterm eq "NULL"} {
        error "hold buffers: endpoint [get_full_name $pin] is not a cell's input"
      }
      set net [$iterm getNet]
      # a net that the level keeps as it is (a south tile's output into its
      # clamp) gets no buffer
      if {[$net isDoNotTouch]} {
        incr untouchable
        continue
      }
      incr eco_hold_count
      set buffer [odb::dbInst_create $block $master eco_hold_$eco_hold_count]
      set new_net [odb::dbNet_create $block eco_hold_net_$eco_hold_count]
      $iterm disconnect
      $iterm connect $new_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      # beside a register, on it; beside a hardened block's input, at the
      # pin on the block's edge, from where legalization takes it to the
      # nearest free site outside the block
      if {[$inst isBlock]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [$inst getLocation] x y
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
    puts "hold buffers, round $round: $count inputs buffered, $kept left for their setup slack under $setup_guard ps, $ports output ports and $untouchable kept nets left, worst [format %.1f [sta::worst_slack -min]] ps"
    if {$count == 0} {
      break
    }
  }
  global_connect
  return $eco_hold_count
}
