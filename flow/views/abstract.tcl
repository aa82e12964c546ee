set_thread_count 4

read_db $::env(VIEW_DB)

# Every layer that the tile uses is blocked whole, so the top routes over it
# on M7 alone and reaches it only at its pins.
set lef $::env(VIEW_DIR)/vwr_tile.lef
write_abstract_lef -bloat_occupied_layers $lef

# The writer blocks the bounding box of the tile's shapes on each layer,
# which leaves the core margins at the west and east edges (1.08 um) open
# from M1 to M6. The top's global router took those strips as free vertical
# tracks and led nets down the south tiles' edges, where the detailed router
# then shorted them to the tiles' M6 supply pins. Each obstruction on a
# routing layer therefore covers the whole outline.
set block [ord::get_db_block]
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
# The implant layers' obstructions cover the outline too: drawn from the
# placed cells, they followed the outermost filler, so that the abstract of
# one routed tile (1.080 um from the west edge) and of the same tile with
# its fill placed again (1.039 um) differed, and the top's layout no longer
# matched the abstract that sign-off reads. The top places nothing over a
# tile in any case.
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING IMPLANT}} {
    lappend routing_layers [$layer getName]
  }
}
set fh [open $lef]
set lines [split [read $fh] "\n"]
close $fh
set out {}
set in_obs 0
set layer ""
set widened {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [lindex $words 0] eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$in_obs && [lindex $words 0] eq "RECT" && $layer in $routing_layers} {
    if {$layer ni $widened} {
      lappend widened $layer
      lappend out "     RECT  $outline ;"
    }
    continue
  }
  lappend out $line
}
set expected {LVTN LVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6}
if {$widened ne $expected} {
  error "the abstract blocks routing layers {$widened}, expected {$expected}"
}
set fh [open $lef w]
puts -nonewline $fh [join $out "\n"]
close $fh
puts "obstructions on $widened widened to the outline $outline"
