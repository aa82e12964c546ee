set settings $::env(IR_SETTINGS)
set database $::env(IR_DB)
set out_dir $::env(IR_OUT)
set activity_file $::env(IR_ACTIVITY)
source $settings
file mkdir $out_dir

foreach file [list $database $activity_file $sdc] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
set_thread_count $::env(IR_THREADS)

# typical corner
# Only the TT libraries are read, so the one corner of the session is TT.
suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt TT library, found: $found"
    }
    read_liberty [lindex $found 0]
  }
}
if {[info exists tile_master]} {
  set tile_lib $::env(IR_TILE_LIB)
  if {![file exists $tile_lib]} {
    error "missing $tile_lib"
  }
  read_liberty $tile_lib
}

read_db $database
set block [ord::get_db_block]
read_sdc $sdc

# parasitics
source $platform/setRC.tcl
if {[info exists layer_resistance]} {
  foreach {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
set spef $::env(IR_SPEF)
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "missing $spef"
  }
  read_spef $spef
  set wires "extracted, $spef"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# workload activity
# Every register output and input port takes the toggle rate and duty of
# its bit in the workload window, and STA carries them through the logic.
# Synthesis names the net that carries a register's own value after its
# bit, so a QN output on any other net takes the inverse duty.
set rates [dict create]
set file [open $activity_file]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line bit activity duty
  dict set rates $bit [list $activity $duty]
}
close $file

set ports_set 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[dict exists $rates $name]} {
    lassign [dict get $rates $name] activity duty
    set_power_activity -input_ports $port -activity $activity -duty $duty
    incr ports_set
  }
}

set registers 0
set matched 0
foreach cell [all_registers -cells] {
  incr registers
  set name [get_full_name $cell]
  if {![regsub {_reg$} $name {} bit] || ![dict exists $rates $bit]} {
    continue
  }
  incr matched
  lassign [dict get $rates $bit] activity duty
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    set inverted [expr {[get_property $pin lib_pin_name] eq "QN" && ($net eq "" || [get_full_name $net] ne $bit)}]
    set_power_activity -pins $pin -activity $activity -duty [expr {$inverted ? 1.0 - $duty : $duty}]
  }
}

# Outputs of a hardened block take the rates of its own ports.
set tiles {}
if {[info exists tile_master]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      lappend tiles $inst
    }
  }
  if {[llength $tiles] == 0} {
    error "$database has no $tile_master"
  }
}
set block_pins 0
foreach inst $tiles {
  set inst_name [$inst getName]
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set bit "$inst_name.[get_property $pin lib_pin_name]"
    if {[dict exists $rates $bit]} {
      lassign [dict get $rates $bit] activity duty
      set_power_activity -pins $pin -activity $activity -duty $duty
      incr block_pins
    }
  }
}

set share [expr {$registers ? double($matched) / $registers : 0.0}]
puts [format "activity: %d of %d registers (%.1f%%), %d input ports, %d block outputs" \
  $matched $registers [expr {100 * $share}] $ports_set $block_pins]
if {$share < $min_matched} {
  error [format "only %.1f%% of the registers found their bit in %s" [expr {100 * $share}] $activity_file]
}

# glitch-free activity
# Transition densities carried through XOR trees (the CRC units) come out
# at several toggles a cycle, which a glitch-free circuit never reaches.
# Every propagated net is held to max_toggles a cycle, as the sign-off power
# counts no glitches. A net below a held one is only recomputed, so one or
# two passes settle.
set period [get_property [lindex [all_clocks] 0] period]
set cap [expr {$max_toggles / [sta::time_ui_sta $period]}]
set drivers [get_pins -hierarchical * -filter "direction == output"]
set raw_power [lindex [sta::design_power [sta::cmd_scene]] 3]
set held 0
for {set pass 0} {$pass < 5} {incr pass} {
  # Setting an activity drops every propagated one, so the pins are all
  # read before any is set.
  set found {}
  foreach pin $drivers {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "propagated" && $density > $cap} {
      lappend found $pin $duty
    }
  }
  if {[llength $found] == 0} {
    break
  }
  foreach {pin duty} $found {
    set_power_activity -pins $pin -activity $max_toggles -duty $duty
  }
  incr held [expr {[llength $found] / 2}]
}
if {[llength $found] != 0} {
  error "activity still above $max_toggles toggles a cycle after $pass passes"
}
puts [format "activity: %d nets held to %g toggles a cycle, cell power %.2f mW before" \
  $held $max_toggles [expr {1e3 * $raw_power}]]

# power
report_power
set cells_power [lindex [sta::design_power [sta::cmd_scene]] 3]
set file [open $out_dir/power.txt w]
puts $file "total_w $cells_power"
close $file
puts [format "cell power at TT: %.2f mW (wires %s)" [expr {1e3 * $cells_power}] $wires]
if {[info exists ::env(IR_POWER_ONLY)] && $::env(IR_POWER_ONLY)} {
  exit
}

# hardened blocks
# Each copy of a hardened block draws its own run's power. By default it is
# drawn in equal parts at the vias through which the top reaches the copy's
# supply pins, and the copy's pins leave the network, so the result is the
# drop from the bumps to those vias. With tile_load pins PSM puts the whole
# current on the instance, which it joins to the middle of each pin shape.
set blocks_power 0.0
set load_points 0
if {[llength $tiles] > 0} {
  set power_file $::env(IR_TILE_POWER)
  if {![file exists $power_file]} {
    error "missing $power_file"
  }
  set file [open $power_file]
  set tile_power [lindex [read $file] 1]
  close $file
  if {![string is double -strict $tile_power] || $tile_power <= 0} {
    error "no power in $power_file"
  }

  # Masters made with odb after the database is read are unknown to STA,
  # which then crashes on their instances, so the load cells come in as LEF.
  source scripts/ir/feed_points.tcl
  set pin_side [[[ord::get_db_tech] findLayer M6] getWidth]
  set side [ord::dbu_to_microns $pin_side]
  set file [open $out_dir/loads.lef w]
  puts $file "# generated by scripts/ir/ir.tcl\nVERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach pin {VDD VSS} use {POWER GROUND} {
    puts $file "MACRO ir_load_$pin\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
    puts $file "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    puts $file "        RECT 0 0 $side $side ;\n    END\n  END $pin\nEND ir_load_$pin"
  }
  puts $file "END LIBRARY"
  close $file
  read_lef $out_dir/loads.lef

  foreach inst $tiles {
    set inst_name [$inst getName]
    set blocks_power [expr {$blocks_power + $tile_power}]
    if {$tile_load eq "pins"} {
      set_pdnsim_inst_power -inst $inst_name -power $tile_power
      continue
    }
    foreach pin {VDD VSS} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      set points [tile_feed_points $inst $net]
      if {[llength $points] == 0} {
        error "no vias reach $inst_name $pin"
      }
      $iterm disconnect
      set master [[ord::get_db] findMaster ir_load_$pin]
      set index 0
      foreach point $points {
        lassign $point x y
        set load [odb::dbInst_create $block $master ir_load_${inst_name}_${pin}_$index]
        $load setLocation [expr {$x - $pin_side / 2}] [expr {$y - $pin_side / 2}]
        $load setPlacementStatus FIRM
        [$load findITerm $pin] connect $net
        set_pdnsim_inst_power -inst [$load getName] -power [expr {$tile_power / [llength $points]}]
        incr index
      }
      incr load_points $index
    }
  }
  puts [format "hardened blocks: %.2f mW each, %.2f mW in all, drawn at %s" [expr {1e3 * $tile_power}] \
    [expr {1e3 * $blocks_power}] [expr {$tile_load eq "pins" ? "their pins" : "$load_points vias"}]]
}

# sources
# At the top each bump pin of a net is a source. A pin that is a strap's
# piece under a pad takes the pad's current along its whole length, so it
# gives one source a strap width along it. The limit counts pins, taken from
# the lowest row westward (three pins are one bump).
# A tile is fed where the top's vias land on its M6 pins.
proc write_bump_sources {net_name voltage limit path} {
  global block
  set pins {}
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $box]
        }
      }
    }
  }
  set pins [lsort -integer -index 1 [lsort -integer -index 0 $pins]]
  if {$limit > 0} {
    set pins [lrange $pins 0 [expr {$limit - 1}]]
  }
  if {[llength $pins] == 0} {
    error "$net_name has no bump on M9"
  }
  set lines {}
  foreach pin $pins {
    set box [lindex $pin 2]
    set width [expr {min([$box getDX], [$box getDY])}]
    set size [ord::dbu_to_microns $width]
    if {[$box getDY] >= [$box getDX]} {
      set x [ord::dbu_to_microns [lindex $pin 0]]
      for {set at [expr {[$box yMin] + $width / 2}]} {$at + $width / 2 <= [$box yMax]} {incr at $width} {
        lappend lines [list $x [ord::dbu_to_microns $at] $size]
      }
    } else {
      set y [ord::dbu_to_microns [lindex $pin 1]]
      for {set at [expr {[$box xMin] + $width / 2}]} {$at + $width / 2 <= [$box xMax]} {incr at $width} {
        lappend lines [list [ord::dbu_to_microns $at] $y $size]
      }
    }
  }
  set file [open $path w]
  foreach line $lines {
    puts $file [format "%.4f,%.4f,%.4f,%.3f" {*}$line $voltage]
  }
  close $file
  return [llength $pins]
}

# outlines of the hardened blocks for the maps
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set boxes_file $out_dir/blocks.txt
set file [open $boxes_file w]
foreach inst $tiles {
  set box [$inst getBBox]
  puts $file [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
}
close $file

set python [expr {[info exists ::env(PYTHON_EXE)] && $::env(PYTHON_EXE) ne "" ? $::env(PYTHON_EXE) : "python3"}]
set failed 0
set results {}
foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "$database has no net $net_name"
  }
  set ground [expr {[$net getSigType] eq "GROUND"}]
  set voltage [expr {$ground ? 0.0 : $supply}]
  set_pdnsim_net_voltage -net $net_name -voltage $voltage

  set sources $out_dir/sources_$net_name.csv
  if {$feed eq "bumps"} {
    set count [write_bump_sources $net_name $voltage $bump_limit $sources]
    set fed "$count bump pins"
  } else {
    set feed_file $out_dir/feed_$net_name.csv
    if {![file exists $feed_file]} {
      error "missing $feed_file"
    }
    set file [open $feed_file]
    set points [split [string trim [read $file]] \n]
    close $file
    set file [open $sources w]
    foreach point $points {
      puts $file [format "%s,%.3f" $point $voltage]
    }
    close $file
    set fed "[llength $points] vias from the top"
  }

  # analysis
  set voltage_file $out_dir/voltage_$net_name.csv
  set start [clock seconds]
  utl::teeStringBegin
  set crashed [catch {
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltage_file \
      -error_file $out_dir/error_$net_name.txt
  } message]
  set log [utl::teeStringEnd]
  if {$crashed} {
    error "analyze_power_grid on $net_name failed: $message"
  }
  if {![regexp -line {^Worstcase IR drop:\s+(\S+) V} $log -> drop] ||
      ![regexp -line {^Total power\s+:\s+(\S+) W} $log -> net_power]} {
    error "no IR report for $net_name"
  }
  set seconds [expr {[clock seconds] - $start}]

  set drop_mv [expr {1e3 * $drop}]
  set drop_pct [expr {100.0 * $drop / $supply}]
  set verdict [expr {$drop_pct <= $target_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  set line [format "%s %s worst drop %.3g mV, %.3f%% of %.2f V, target %.2f%% (%s, %.2f mW, %d s)" \
    $verdict $net_name $drop_mv $drop_pct $supply $target_pct $fed [expr {1e3 * $net_power}] $seconds]
  puts $line
  lappend results $line

  # map
  set picture $out_dir/drop_$net_name.png
  if {[catch {
    exec $python scripts/ir/drop_map.py $voltage_file $picture --die $die_width $die_height \
      --supply $voltage --reference $supply --target $target_pct --scale $map_scale --bin $map_bin \
      --label "$design $net_name" --sources $sources --boxes $boxes_file
  } message]} {
    error "map of $net_name failed: $message"
  }
  puts $message
}

set file [open $out_dir/summary.txt w]
puts $file "database $database"
puts $file "wires $wires"
puts $file [format "activity %d of %d registers, %d input ports, %d block outputs, %d nets held to %g toggles a cycle" \
  $matched $registers $ports_set $block_pins $held $max_toggles]
puts $file [format "cell power %.3f mW (%.3f mW before holding), hardened blocks %.3f mW at %d points" \
  [expr {1e3 * $cells_power}] [expr {1e3 * $raw_power}] [expr {1e3 * $blocks_power}] $load_points]
puts $file [join $results \n]
close $file

if {$failed} {
  puts "IR drop target missed"
  exit 1
}
