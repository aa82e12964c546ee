# Splits the top's setup misses between the clock tree and the data paths.
#
# Reads the layout, parasitics and cell views of one corner of a finished
# sign-off run (the paths that run's own timing session names), then the
# mode's constraints, and reports the setup misses between two spine
# registers three times: with the propagated clock and the constraints'
# derates, as sign-off times them; with the propagated clock and no derate;
# and with ideal clocks and the derates. Paths that start or end at a tile
# or a port are left out, since an ideal clock leaves the tile's own latency
# inside its view and the ports' budgets count from the propagated tree.
#
# SPLIT_RUN    sign-off output folder, such as build/signoff/vwr_top
# SPLIT_MODE   func, func_iso or shift (default func)
# SPLIT_CORNER SS, TT or FF (default SS)
# SPLIT_SDC    the mode's constraints (default flow/vwr_top/vwr_top_MODE.sdc)

proc need_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "timing split: $name is not set"
  }
  return $default
}

set run [need_env SPLIT_RUN]
set mode [need_env SPLIT_MODE func]
set corner [need_env SPLIT_CORNER SS]
set sdc [need_env SPLIT_SDC flow/vwr_top/vwr_top_$mode.sdc]
set session $run/timing/$mode/$corner/sta.tcl
if {![file exists $session]} {
  error "timing split: no timing session $session"
}

# the run's own cell views, database and parasitics
set fh [open $session]
set text [read $fh]
close $fh
foreach {name key} {libs ::so::libs odb ::so::odb spef ::so::spef} {
  if {![regexp "set $key (\[^\n\]+)\n" $text -> value]} {
    error "timing split: $session does not set $key"
  }
  # the session writes each value as a Tcl word: a quoted path or a list
  eval [list set $name] $value
}
if {$spef eq ""} {
  error "timing split: the run timed $mode at $corner without parasitics"
}

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# a register's unit: the first two levels of its hierarchical name, with
# the indices of the second dropped (u_allocator.port[3].x -> u_allocator.port)
proc unit_of {pin} {
  set parts [split [lindex [split $pin /] 0] .]
  set unit [lindex $parts 0]
  if {[llength $parts] > 2} {
    append unit . [regsub -all {\[[0-9]+\]} [lindex $parts 1] {}]
  }
  return $unit
}

proc spine_setup {label {by_unit 0}} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set count 0
  set total 0.0
  set worst 0.0
  set worst_path ""
  foreach path $paths {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    if {[string match u_tile_* $from] || [string match u_tile_* $to]
        || [string first / $from] < 0 || [string first / $to] < 0} {
      continue
    }
    set slack [get_property $path slack]
    if {$by_unit} {
      set pair "[unit_of $from] to [unit_of $to]"
      dict incr ::pair_count $pair
      if {![dict exists $::pair_worst $pair] || $slack < [dict get $::pair_worst $pair]} {
        dict set ::pair_worst $pair $slack
      }
    }
    incr count
    set total [expr {$total + $slack}]
    if {$slack < $worst} {
      set worst $slack
      set worst_path "$from to $to"
    }
  }
  puts [format "%-34s worst %7.1f ps, %5d spine endpoints miss, %8.1f ns in all; %s" \
    $label $worst $count [expr {$total / 1000.0}] $worst_path]
}

proc derates {early late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $early $kind
    set_timing_derate -late $late $kind
  }
}

puts "setup between spine registers, $mode at $corner, from $run"
spine_setup "propagated clock, derates"
derates 1.0 1.0
spine_setup "propagated clock, no derate"
derates 0.95 1.05
unset_propagated_clock [all_clocks]
set pair_count [dict create]
set pair_worst [dict create]
spine_setup "ideal clock, derates" 1

puts "ideal clock, derates: misses by the units of their registers, worst first"
set pairs {}
dict for {pair worst} $pair_worst {
  lappend pairs [list $pair $worst [dict get $pair_count $pair]]
}
foreach entry [lsort -real -index 1 $pairs] {
  lassign $entry pair worst count
  puts [format "  %7.1f ps %5d endpoints  %s" $worst $count $pair]
}
