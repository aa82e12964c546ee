set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/design.tcl
source flow/$level/physical.tcl
file mkdir $build/reports

# Fixed so that two runs of a stage give the same database. A level may set
# its own count.
if {![info exists thread_count]} {
  set thread_count 8
}
set_thread_count $thread_count

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# corners: slow for setup, fast for hold, typical for power
# The kit's Liberty has output pins with timing groups, which STA-1212 reports
# once per pin and which are harmless.
suppress_message STA 1212
define_corners ss tt ff
foreach corner {ss tt ff} tag {SS TT FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
      if {[llength $found] != 1} {
        error "expected one $group $vt $tag library, found: $found"
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
}

# hardened blocks of the level, an abstract and a view for each corner
if {[info exists macro_views]} {
  foreach {lef views} $macro_views {
    read_lef $lef
    foreach {corner lib} $views {
      read_liberty -corner $corner $lib
    }
  }
}

# A level may bound the setup repair after the tree, which otherwise runs for
# hours on a design that misses by far.
if {![info exists repair_limits]} {
  set repair_limits {}
}

# detailed routing passes; a level that does not converge in them leaves its
# markers in the stage's report
if {![info exists route_iterations]} {
  set route_iterations 64
}

# cells that repair may not use
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG*DC* DHL* DLL*}

proc load_stage {name} {
  global build dont_use
  read_db $build/$name
  set_dont_use $dont_use
}

proc save_stage {name} {
  global build
  write_db $build/$name
  puts "saved $build/$name"
}

# Any warning while an SDC is read fails the stage, so that a constraint which
# names nothing can never pass unnoticed.
proc read_constraints {mode} {
  global sdc_files
  set file [dict get $sdc_files $mode]
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $file failed: $message"
  }
  set warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\]} $log]
  if {$warnings > 0} {
    error "reading $file gave $warnings warnings"
  }
  flow_input_margins $mode
}

# A level may have the flow time some inputs later, and require some outputs
# earlier, than its SDC does (flow_input_margins and flow_output_margins:
# mode, clock, then port pattern and max delay in ps pairs), where sign-off
# has read them worse than the flow's own timing. Only the flow's stages read
# these; sign-off reads the SDC alone.
proc flow_input_margins {mode} {
  flow_port_margins $mode flow_input_margins set_input_delay
  flow_port_margins $mode flow_output_margins set_output_delay
}

proc flow_port_margins {mode variable command} {
  upvar #0 $variable margins
  if {![info exists margins] || ![dict exists $margins $mode]} {
    return
  }
  lassign [dict get $margins $mode] clock pairs
  set reference [at_mean_arrival $clock]
  foreach {pattern max_delay} $pairs {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      error "flow port margin: no port matches $pattern"
    }
    $command {*}$reference -max $max_delay $ports
    puts "flow port margin: $command $pattern at $max_delay ps ($mode)"
  }
}

proc set_routing_rc {} {
  global platform min_signal_layer max_routing_layer
  source $platform/setRC.tcl
  set_routing_layers -signal $min_signal_layer-$max_routing_layer
}

# Steps that a level adds to a stage are named in its hooks. Returns 1 if the
# level has a step for this stage.
proc run_hook {stage} {
  global hooks
  if {![info exists hooks] || ![dict exists $hooks $stage]} {
    return 0
  }
  uplevel #0 [list source [dict get $hooks $stage]]
  return 1
}
