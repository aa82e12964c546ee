# Later clocks for the registers that capture a late input
#
# An input's budget counts from the register nearest the mean clock arrival,
# and the registers that capture it can sit on an early branch of the tree:
# on the tile of 8489cff the tx registers that take phy_tx_ready were clocked
# about 80 ps before sign-off's reference register, and the input missed by
# 7.5 ps. For each port pattern in capture_skew (pattern, then the delay to
# add in ps), this step finds the registers in the port's fan-out and puts
# clock buffers (capture_skew_buffer) between their clock nets and them, one
# buffer a round, until their median arrival at SS has moved by the delay.
# A clock net whose sinks all capture the port gets the buffer at its
# driver's output; otherwise the capturing sinks alone move behind it.
# Needs parasitics estimated by the caller; the repair after the tree then
# mends what the later clocks cost, hold included.

proc capture_skew_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "capture skew: [$inst getName] has no output"
}

proc capture_skew_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "capture skew: [$inst getName] has no signal input"
}

proc capture_skew_median {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    error "capture skew: no arrival on [llength $pins] clock pins"
  }
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc capture_skew {} {
  global capture_skew capture_skew_buffer
  if {![info exists capture_skew]} {
    return
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $capture_skew_buffer]
  if {$master eq "NULL"} {
    error "capture skew: no cell $capture_skew_buffer"
  }
  set serial 0
  foreach {pattern delay} $capture_skew {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      error "capture skew: no port matches $pattern"
    }
    # the capturing registers' clock pins, by clock net
    set clock_pins [dict create]
    set sta_pins {}
    set ends {}
    foreach path_end [find_timing_paths -from $ports -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [$path_end pin]
    }
    foreach end $ends {
      set cell [get_cells -of_objects $end]
      set inst [sta::sta_to_db_inst $cell]
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "capture skew: [$inst getName] has no clock net"
      }
      if {[lsearch -exact $sta_pins $pin] < 0} {
        lappend sta_pins $pin
        dict lappend clock_pins [$net getName] $iterm
      }
    }
    if {![llength $sta_pins]} {
      error "capture skew: $pattern reaches no register"
    }
    set before [capture_skew_median $sta_pins]
    set median $before
    set rounds 0
    while {$median - $before < $delay && $rounds < 10} {
      set next [dict create]
      dict for {net_name iterms} $clock_pins {
        set net [$block findNet $net_name]
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          } else {
            incr sinks
          }
        }
        if {$driver eq ""} {
          error "capture skew: clock net $net_name has no driving cell"
        }
        incr serial
        set new_net [odb::dbNet_create $block "capture_skew_net_$serial"]
        $new_net setSigType CLOCK
        set buffer [odb::dbInst_create $block $master "capture_skew_buf_$serial"]
        if {$sinks == [llength $iterms]} {
          # the whole net: the buffer follows its driver
          set at [$driver getInst]
          set moved {}
          foreach iterm [$net getITerms] {
            if {$iterm ne $driver} {
              lappend moved $iterm
            }
          }
        } else {
          set at [[lindex $iterms 0] getInst]
          set moved $iterms
        }
        foreach iterm $moved {
          $iterm disconnect
          $iterm connect $new_net
        }
        [capture_skew_input $buffer] connect $net
        [capture_skew_output $buffer] connect $new_net
        set box [$at getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        dict set next "capture_skew_net_$serial" $iterms
      }
      set clock_pins $next
      incr rounds
      estimate_parasitics -placement
      set median [capture_skew_median $sta_pins]
    }
    puts [format "capture skew: %s, %d registers on %d clock nets from %.1f to %.1f ps in %d rounds" \
      $pattern [llength $sta_pins] [dict size $clock_pins] $before $median $rounds]
  }
}
