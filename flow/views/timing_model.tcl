set_thread_count 4

set corner $::env(VIEW_CORNER)
set tag [string toupper $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# One corner a session, so that each view gets its own clock-to-output.
suppress_message STA 1212
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt $tag library, found: $found"
    }
    read_liberty [lindex $found 0]
  }
}

read_db $::env(VIEW_DB)
read_sdc flow/views/vwr_tile_views.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(VIEW_ROUTED)} {
  source flow/common/extraction.tcl
  set_cut_resistances
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  # The extraction fills the database only; timing reads its wires once they
  # are written out and read back. Without this the model and the latency
  # below had no wires at all: the routed tile's registers then read a
  # median latency at SS of 179.3 ps, against 250.8 ps with the extracted
  # wires, which the tile's own timing and flat timing agree with.
  set spef $::env(VIEW_DIR)/vwr_tile_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  # as the tile's own stages estimate them: its tree runs on M5, whose
  # resistance is well under the platform's clock wire. The view from the
  # tile's tree stage gives its registers a median latency at SS of 240.9 ps
  # with this and 257.9 ps without, and the routed tile's tree differs again,
  # so such a view serves the top's placement only, and the top's tree is
  # built against the routed tile's views.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

write_timing_model -library_name vwr_tile_$corner -cell_name vwr_tile $::env(VIEW_DIR)/vwr_tile_$corner.lib

# The top hangs each tile on its tree so that the tile's registers are
# clocked with its own, which needs the latency from the clock pin to the
# tile's registers. It is written beside the view, as the median and range of
# the registers' clock arrivals at this corner, after the model.
if {$::env(VIEW_CLOCK_TREE)} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend arrivals $value
    }
  }
  if {[llength $arrivals] < 1000} {
    error "only [llength $arrivals] register clock pins have an arrival"
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set fh [open $::env(VIEW_DIR)/vwr_tile_$corner.latency w]
  puts $fh [format "median %.1f min %.1f max %.1f registers %d" \
    [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals 0] [lindex $arrivals end] $count]
  close $fh
}
