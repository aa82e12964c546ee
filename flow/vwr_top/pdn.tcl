set block [ord::get_db_block]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_y1 [ord::dbu_to_microns [[$block getDieArea] yMax]]

# supplies
# The south tiles' rule comes first, because the first rule that matches a
# pin decides its net.
set south_tiles {u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set north_tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3}
add_global_connection -net VDD_SW -inst_pattern {^u_tile_[4-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach name [concat $north_tiles $south_tiles] {
  set net [[[$block findInst $name] findITerm VDD] getNet]
  set expected [expr {$name in $south_tiles ? "VDD_SW" : "VDD"}]
  if {$net eq "NULL" || [$net getName] ne $expected} {
    error "$name VDD is not on $expected"
  }
}

# clamp cells
# Each south tile output's one load must be the A pin of its AND2 clamp on
# VDD. The clamps are not marked do not touch: the resizer cannot buffer a
# net that reaches a marked cell's input and stops on the clamps' isolation
# nets. Their inputs from the tiles are kept nets (floorplan), so no repair
# moves or clones them, and sizing keeps them AND2 cells.
set clamps 0
foreach name $south_tiles {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set inst [$load getInst]
      if {![string match AND2x2_ASAP7_75t_L [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "A"} {
        error "[$inst getName] reads $name's output [[$iterm getNet] getName] and is no AND2 clamp on its A pin"
      }
      if {[[$inst findITerm VDD] getNet] ne [$block findNet VDD]} {
        error "clamp [$inst getName] is not on VDD"
      }
      incr clamps
    }
  }
}
puts "$clamps clamp cells on the south tile outputs"

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# bumps
# Columns alternate supply and ground. A supply bump over a south tile is
# VDD_SW, every other one VDD.
lassign $bump_origin bump_x0 bump_y0
set columns {}
for {set x $bump_x0} {$x + $bump_pad / 2 <= $die_x1} {set x [expr {$x + $bump_pitch}]} {
  lappend columns $x
}
set rows {}
for {set y $bump_y0} {$y + $bump_pad / 2 <= $die_y1} {set y [expr {$y + $bump_pitch}]} {
  lappend rows $y
}

proc over_tile {x y names} {
  global block
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    if {$x > [ord::dbu_to_microns [$box xMin]] && $x < [ord::dbu_to_microns [$box xMax]] &&
        $y > [ord::dbu_to_microns [$box yMin]] && $y < [ord::dbu_to_microns [$box yMax]]} {
      return 1
    }
  }
  return 0
}

# M9 straps lie in groups under the bump columns, so a pad covers straps of
# its own net alone. An offset places a strap's centre and counts from the
# left edge of the grid's area.
proc add_bump_straps {grid x0 nets} {
  global columns bump_straps bump_pitch
  set width [dict get $bump_straps width]
  foreach x [lrange $columns 0 1] net $nets {
    foreach offset [dict get $bump_straps offsets] {
      set centre [expr {$x + $offset - $x0}]
      set centre [expr {$centre - floor($centre / (2 * $bump_pitch)) * 2 * $bump_pitch}]
      add_pdn_stripe -grid $grid -layer M9 -width $width -pitch [expr {2 * $bump_pitch}] \
        -offset $centre -nets $net
    }
  }
}

proc add_straps {grid nets} {
  global strap_layers
  foreach layer {M7 M8} {
    set strap [dict get $strap_layers $layer]
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] \
      -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
      -offset [dict get $strap offset] -nets $nets
  }
}

proc add_connects {grid layers} {
  global cut_pitches
  foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
    if {[dict exists $cut_pitches $lower]} {
      add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch [dict get $cut_pitches $lower]
    } else {
      add_pdn_connect -grid $grid -layers [list $lower $upper]
    }
  }
}

# spine and channel grid, which also runs over the north tiles
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6} {
  set strap [dict get $strap_layers $layer]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset] -nets {VDD VSS}
}
add_straps core {VDD VSS}
add_bump_straps core $core_x0 {VDD VSS}
add_connects core {M1 M2 M5 M6 M7 M8 M9}

# The north tiles' M6 pins meet the core grid's M7 straps above them.
define_pdn_grid -macro -name north -instances $north_tiles -voltage_domains CORE -grid_over_boundary
add_connects north {M6 M7}

# Each south tile carries its own VDD_SW grid from its M6 pins to the bumps.
# The M9 offsets count from each tile's edge. The grids reach halfway into
# the channels between south tiles, where their M7 and M8 straps meet, so the
# four tiles form one VDD_SW grid.
set gap [expr {$tile_pitch - [lindex $tile_size 0]}]
foreach name $south_tiles {
  set tile_x0 [ord::dbu_to_microns [[[$block findInst $name] getBBox] xMin]]
  set left [expr {$name eq [lindex $south_tiles 0] ? 0 : $gap / 2 + 1.5}]
  set right [expr {$name eq [lindex $south_tiles end] ? 0 : $gap / 2 + 1.5}]
  define_pdn_grid -macro -name $name -instances $name -voltage_domains CORE -grid_over_boundary \
    -halo [list $left 0 $right 0]
  add_straps $name {VDD_SW VSS}
  add_bump_straps $name $tile_x0 {VDD_SW VSS}
  add_connects $name {M6 M7 M8 M9}
}

pdngen

# bridges
# pdngen stops each south grid's straps short of the tile edge. Its M8 straps
# are joined across the channels between south tiles, and its VSS M9 straps
# to the core grid's above and below them, so that each supply is one grid.
proc bridge {layer_name nets reach} {
  global block
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set straps [dict create]
  foreach net_name $nets {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          dict lappend straps [list $net_name [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax] $swire]
        } else {
          dict lappend straps [list $net_name [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax] $swire]
        }
      }
    }
  }
  set count 0
  dict for {key pieces} $straps {
    lassign $key net_name side0 side1
    set pieces [lsort -integer -index 0 $pieces]
    foreach first [lrange $pieces 0 end-1] second [lrange $pieces 1 end] {
      set from [lindex $first 1]
      set to [lindex $second 0]
      if {$to <= $from || $to - $from >= [ord::microns_to_dbu $reach]} {
        continue
      }
      if {$vertical} {
        odb::dbSBox_create [lindex $first 2] $layer $side0 $from $side1 $to STRIPE
      } else {
        odb::dbSBox_create [lindex $first 2] $layer $from $side0 $to $side1 STRIPE
      }
      incr count
    }
  }
  puts "$layer_name bridges for $nets: $count"
}

bridge M8 {VDD_SW VSS} [expr {2 * ($tile_pitch - [lindex $tile_size 0])}]
bridge M9 {VSS} [expr {2 * $macro_halo + 2 * [dict get $strap_layers M8 pitch]}]

# bump landings
# A bump lands on the M9 straps of its net under its pad: each strap's piece
# under the 16 um pad is a pin of the block, so the supply sources of the top
# are its bumps. The pad itself is not drawn on M9, where the deck allows
# no wire wider than 2 um; the straps under it are 1.6 um wide.
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
set half [ord::microns_to_dbu [expr {$bump_pad / 2}]]
set pads [dict create]
set strap_boxes [dict create]
foreach net_name {VDD VDD_SW VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  dict set pads $net_name [list $net $bterm]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict set strap_boxes $net_name $boxes
}
# A bump over the south row needs its strap group over a single south tile,
# so a column that falls on a channel between south tiles has no bump there.
set reach [expr {max(abs([tcl::mathfunc::min {*}[dict get $bump_straps offsets]]),
  abs([tcl::mathfunc::max {*}[dict get $bump_straps offsets]])) + [dict get $bump_straps width] / 2}]
set south_box [[$block findInst [lindex $south_tiles 0]] getBBox]
set south_y0 [ord::dbu_to_microns [$south_box yMin]]
set south_y1 [ord::dbu_to_microns [$south_box yMax]]
set straps_per_bump [llength [dict get $bump_straps offsets]]
set skipped 0
foreach x $columns {
  set column [lsearch -exact $columns $x]
  foreach y $rows {
    set south [expr {$y > $south_y0 && $y < $south_y1}]
    if {$south && !([over_tile [expr {$x - $reach}] $y $south_tiles] && [over_tile [expr {$x + $reach}] $y $south_tiles])} {
      incr skipped
      continue
    }
    if {$column % 2} {
      set net_name VSS
    } elseif {$south} {
      set net_name VDD_SW
    } else {
      set net_name VDD
    }
    lassign [dict get $pads $net_name] net bterm
    set cx [ord::microns_to_dbu $x]
    set cy [ord::microns_to_dbu $y]
    set px0 [expr {$cx - $half}]
    set py0 [expr {$cy - $half}]
    set px1 [expr {$cx + $half}]
    set py1 [expr {$cy + $half}]
    set landed 0
    foreach box [dict get $strap_boxes $net_name] {
      lassign $box x0 y0 x1 y1
      set lx0 [expr {max($x0, $px0)}]
      set ly0 [expr {max($y0, $py0)}]
      set lx1 [expr {min($x1, $px1)}]
      set ly1 [expr {min($y1, $py1)}]
      # a strap that crosses the pad whole, not one that only touches it
      if {$lx1 - $lx0 < $x1 - $x0 || $ly1 - $ly0 < $py1 - $py0} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 $lx0 $ly0 $lx1 $ly1
      $pin setPlacementStatus FIRM
      incr landed
    }
    if {$landed != $straps_per_bump} {
      error [format "bump at %.1f %.1f um: %d %s straps under the pad, expected %d" \
        $x $y $landed $net_name $straps_per_bump]
    }
  }
}
foreach net_name {VDD VDD_SW VSS} {
  set count [llength [[lindex [dict get $pads $net_name] 1] getBPins]]
  puts "$net_name: [expr {$count / $straps_per_bump}] bumps, $count strap pins"
}
puts "bumps left out over channels between south tiles: $skipped"

# checks
# No two supply nets may touch on the upper layers, where the three nets meet
# at the edges of the south tiles.
proc shapes_on {layer_name} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
        }
      }
    }
  }
  return [lsort -integer -index 0 $found]
}

foreach layer_name {M7 M8 M9} {
  set shapes [shapes_on $layer_name]
  set spacing [[$tech findLayer $layer_name] getSpacing]
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] ax0 ay0 ax1 ay1 anet
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] bx0 by0 bx1 by1 bnet
      if {$bx0 >= $ax1 + $spacing} {
        break
      }
      if {$anet ne $bnet && $by0 < $ay1 + $spacing && $ay0 < $by1 + $spacing} {
        error "$layer_name: $anet and $bnet meet near [ord::dbu_to_microns $bx0] [ord::dbu_to_microns $by0]"
      }
    }
  }
  puts "$layer_name: $count supply shapes, no two nets within [ord::dbu_to_microns $spacing] um"
}

foreach net_name {VDD VDD_SW VSS} {
  check_power_grid -net $net_name -floorplanning
}
