# drivers of the nets over the slew limit
# The resizer cannot run on the routed database (eco.tcl), so each net that
# breaks Liberty's slew limit on the extracted wires gets its driver's SLVT
# twin where the level asks for it (eco_slew_vt_first) and the driver is LVT,
# else a driver of the same
# function with at least twice the drive, or, where its driver is already the
# strongest of its kind or its loads see more than twice the driver's own
# slew, a buffer placed among the loads over the limit that drives them alone
# (the wire's resistance, not the driver, then sets their slew).
proc drive_variants {master_name} {
  global dont_use
  if {![regexp {^(.*x)\d+(p\d+)?f?(_ASAP7_75t_.+)$} $master_name -> stem fraction tail]} {
    return {}
  }
  set variants {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[string first $stem $name] != 0 || [string range $name end-[expr {[string length $tail] - 1}] end] ne $tail} {
        continue
      }
      if {![regexp {^x\d+(p\d+)?f?$} [string range $name [string length $stem]-1 end-[string length $tail]]]} {
        continue
      }
      set banned 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set banned 1
        }
      }
      if {!$banned && [llength [get_lib_cells -quiet */$name]]} {
        lappend variants [list $name [drive_strength $name]]
      }
    }
  }
  return [lsort -real -index 1 $variants]
}

proc drive_strength {master_name} {
  regexp {x(\d+)(p\d+)?f?_ASAP7} $master_name -> whole fraction
  return [expr {$whole + ($fraction eq "" ? 0 : 0.5)}]
}

# centre of a list of instance pins, in microns
proc pin_centroid {pins} {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set n [llength $pins]
  return [list [format %.3f [ord::dbu_to_microns [expr {round($sx / $n)}]]] \
    [format %.3f [ord::dbu_to_microns [expr {round($sy / $n)}]]]]
}

# Slews are read on the extracted wires of the old nets, so a driver that
# is still over after its swap is sized again, up to four rounds.
set block [ord::get_db_block]
set buffered 0
set sized 0
set twinned 0
set slew_vt_first [expr {[info exists eco_slew_vt_first] && $eco_slew_vt_first}]
if {$slew_vt_first} {
  if {![llength [info procs vt_twin_allowed]]} {
    error "slew repair: eco_slew_vt_first needs the threshold voltage swaps of eco_fix.tcl"
  }
  lassign [slvt_share] share slvt_count core_count
}
for {set round 1} {$round <= 4} {incr round} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set slew_report [utl::redirectStringEnd]
  set drivers [dict create]
  set slow_loads [dict create]
  set port_driven [dict create]
  set block_driven [dict create]
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    # a port's own slew is set by the constraints or by its driver's net,
    # which is listed under that net's pins
    if {![llength $pin] && [llength [get_ports -quiet $pin_name]]} {
      dict set port_driven $pin_name 1
      continue
    }
    if {![llength $pin]} {
      error "slew repair: $pin_name is not an instance pin"
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    # a net driven from a port takes the transition that the constraints
    # give the port, which no edit here changes
    if {![llength $driver] && [llength [get_ports -quiet -of_objects $net]]} {
      dict set port_driven [get_full_name $net] 1
      continue
    }
    if {[llength $driver] != 1} {
      error "slew repair: net [get_full_name $net] has no single driving pin"
    }
    # a hardened block's output cannot be sized here, and a net that the
    # level keeps as it is (a south tile's output into its clamp) gets no
    # buffer; both are listed and left
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[$driver_inst isBlock] || [[sta::sta_to_db_net $net] isDoNotTouch]} {
      dict set block_driven [get_full_name $net] 1
      continue
    }
    dict set drivers [get_full_name $driver] [get_full_name $net]
    dict lappend slow_loads [get_full_name $driver] $pin
  }
  puts "slew repair, round $round: [dict size $drivers] driving pins, [dict size $port_driven] ports and nets driven from ports and [dict size $block_driven] nets driven by blocks or kept left as they are"
  if {![dict size $drivers]} {
    break
  }

  dict for {driver_name net_name} $drivers {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver_name]]]
    set master_name [[$inst getMaster] getName]
    # Where the worst load over the limit sees more than twice the driver's
    # own slew, the wire's resistance sets it, and neither a twin nor a
    # stronger driver brings it under: the net gets a buffer among those
    # loads. On the tenth pass's top, two allocator nets went from INVx1 to
    # an SLVT INVx8 in four rounds, and their far loads stayed at 0.73 ns.
    # With this rule, on the same routed database, the pins over the limit
    # after the edits fell from 14 (worst 736 ps) to 3 (339 ps), with 37
    # buffers in place of 13, on the wires of the old nets and the estimates
    # of the new ones; its route was not run to its end.
    set driver_slew [get_property [get_pins $driver_name] slew_max]
    set load_slew 0.0
    foreach pin [dict get $slow_loads $driver_name] {
      set value [get_property $pin slew_max]
      if {$value > $load_slew} {
        set load_slew $value
      }
    }
    set wire_bound [expr {$load_slew > 2.0 * $driver_slew}]
    # A cell that the level keeps (a clamp) cannot change its master, and the
    # database refuses the swap, so its net is buffered instead.
    if {[$inst isDoNotTouch]} {
      set wire_bound 1
    }
    # An LVT driver first becomes its SLVT twin, which has the same footprint
    # and pins, so that it keeps its place and its wires. A driver sized up
    # instead moves on legalization, and its net is routed again: on the
    # eighth pass's tile the scan enable buffers that were sized so came out
    # of the new route at up to 0.379 ns on their loads.
    if {!$wire_bound && $slew_vt_first && [regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin] &&
        [vt_twin_allowed $twin]} {
      $inst swapMaster [[ord::get_db] findMaster $twin]
      incr slvt_count
      incr twinned
      puts "slew repair: [$inst getName] $master_name to $twin"
      continue
    }
    set drive [drive_strength $master_name]
    set choice ""
    foreach variant [expr {$wire_bound ? {} : [drive_variants $master_name]}] {
      lassign $variant name variant_drive
      if {$variant_drive > $drive} {
        set choice $variant
        if {$variant_drive >= 2 * $drive} {
          break
        }
      }
    }
    if {$choice ne ""} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $choice 0]]
      incr sized
      puts "slew repair: [$inst getName] $master_name to [lindex $choice 0]"
    } else {
      set loads {}
      foreach pin [dict get $slow_loads $driver_name] {
        if {[get_property $pin direction] eq "input"} {
          lappend loads $pin
        }
      }
      if {![llength $loads]} {
        set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
      }
      incr buffered
      lassign [pin_centroid $loads] x y
      insert_buffer -buffer_cell $slew_buffer -net [get_nets $net_name] -load_pins $loads \
        -location [list $x $y] -buffer_name slew_buffer_$buffered -net_name slew_buffer_net_$buffered
      puts [format "slew repair: %s buffered at (%s, %s) for %d loads, its driver %s is %s (%.1f ps at the driver, %.1f ps at the worst load)" \
        $net_name $x $y [llength $loads] [$inst getName] $master_name $driver_slew $load_slew]
    }
  }
}

utl::redirectFileAppendBegin $report
puts "slew repair: $twinned drivers to SLVT, $sized drivers sized, $buffered buffers"
report_check_types -max_slew -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::redirectFileEnd
