set block [ord::get_db_block]
set die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_y1 [ord::dbu_to_microns [[$block getDieArea] yMax]]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# tiles
# North tiles keep their outer edge up (R0). South tiles are mirrored (MX),
# so their PHY pins face the south edge and their crossbar pins the spine.
set master [[ord::get_db] findMaster vwr_tile]
if {$master eq "NULL"} {
  error "no vwr_tile master: the tile abstract is missing"
}
set size [list [microns [$master getWidth]] [microns [$master getHeight]]]
if {abs([lindex $size 0] - [lindex $tile_size 0]) > 0.001 || abs([lindex $size 1] - [lindex $tile_size 1]) > 0.001} {
  error "the tile abstract is $size um, the floorplan expects $tile_size um"
}
lassign $tile_size tile_width tile_height
lassign $edge_channel edge_x edge_y

set tiles [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  if {![regexp {^u_tile_([0-7])$} [$inst getName] -> index]} {
    error "unexpected tile instance [$inst getName]"
  }
  dict set tiles $index $inst
}
if {[dict size $tiles] != 8} {
  error "expected 8 tiles, found [dict size $tiles]"
}

dict for {index inst} $tiles {
  set x [expr {$edge_x + ($index % 4) * $tile_pitch}]
  if {$index < 4} {
    set y [expr {$die_y1 - $edge_y - $tile_height}]
    set orient R0
  } else {
    set y $edge_y
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f" [$inst getName] $orient [microns [$box xMin]] [microns [$box yMin]]]
  if {abs([microns [$box xMin]] - $x) > 0.0005 || abs([microns [$box yMin]] - $y) > 0.0005} {
    error "[$inst getName] landed away from $x $y"
  }
}

set north_box [[dict get $tiles 0] getBBox]
set south_box [[dict get $tiles 4] getBBox]
set spine_y0 [microns [$south_box yMax]]
set spine_y1 [microns [$north_box yMin]]
puts [format "spine %.3f to %.3f um, %.3f um high" $spine_y0 $spine_y1 [expr {$spine_y1 - $spine_y0}]]

# rows
# The VDD_SW grid of the south tiles spans the channels between them, so the
# rows of the south band are kept in the west and east channels alone.
set band_x0 [expr {[microns [[[dict get $tiles 4] getBBox] xMin]] - $macro_halo}]
set band_x1 [expr {[microns [[[dict get $tiles 7] getBBox] xMax]] + $macro_halo}]
set band_y0 [expr {[microns [$south_box yMin]] - $macro_halo}]
set band_y1 [expr {[microns [$south_box yMax]] + $macro_halo}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $band_y0 || [microns [$box yMax]] > $band_y1} {
    continue
  }
  set site [$row getSite]
  set site_width [microns [$site getWidth]]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  set row_x0 [microns [$box xMin]]
  set row_x1 [microns [$box xMax]]
  odb::dbRow_destroy $row
  set west [expr {int(floor(($band_x0 - $row_x0) / $site_width + 1e-6))}]
  set east [expr {int(floor(($row_x1 - $band_x1) / $site_width + 1e-6))}]
  if {$west > 0} {
    odb::dbRow_create $block ${name}_west $site [ord::microns_to_dbu $row_x0] $y $orient HORIZONTAL $west [$site getWidth]
  }
  if {$east > 0} {
    odb::dbRow_create $block ${name}_east $site [ord::microns_to_dbu [expr {$row_x1 - $east * $site_width}]] $y $orient HORIZONTAL $east [$site getWidth]
  }
  incr cut
}
puts "south band: $cut rows kept in the west and east channels"

# phy pins
# Each top pin lies on the die edge straight out from its tile pin, so the
# ports keep the tile pins' order. The placer reports every pin as moved
# inward by half its length, which is intended, so that message is off.
suppress_message PPL 70
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^phy([0-7])_(.*)$} $name -> index pin]} {
    continue
  }
  set iterm [[dict get $tiles $index] findITerm phy_$pin]
  if {$iterm eq "NULL"} {
    error "u_tile_$index has no pin phy_$pin for $name"
  }
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {$index < 4 ? $die_y1 : 0}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  if {[expr {[$pin_box xMin] + [$pin_box xMax]}] != [expr {[$box xMin] + [$box xMax]}]} {
    error "$name is not straight out from its tile pin"
  }
  incr placed
}
puts "phy pins: $placed"

# west edge pins
# Listed north to south, spread evenly over the spine.
set names {}
foreach entry $west_pins {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> base from to]} {
    for {set bit $from} {$bit <= $to} {incr bit} {
      lappend names "$base\[$bit\]"
    }
  } else {
    lappend names $entry
  }
}
set missing [lmap name $names {expr {[$block findBTerm $name] eq "NULL" ? $name : [continue]}}]
if {[llength $missing]} {
  error "west pins that are not ports: $missing"
}
set step [expr {($spine_y1 - $spine_y0) / [llength $names]}]
set index 0
foreach name $names {
  set y [expr {$spine_y1 - ($index + 0.5) * $step}]
  place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -pin_size $west_pin_size -force_to_die_boundary
  incr index
}
puts "west pins: [llength $names]"

set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
  error "ports without a pin: [lrange $unplaced 0 9]"
}

# fences
# A cell joins the first fence whose patterns match its name, read without
# the escapes that the database keeps in front of brackets. Every pattern must
# match something, so a renamed unit stops the stage.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set claimed [dict create]

proc claim {name patterns} {
  global block claimed
  set members {}
  set area 0.0
  foreach pattern $patterns {
    set count 0
    foreach inst [$block getInsts] {
      set inst_name [string map {\\ {}} [$inst getName]]
      if {[dict exists $claimed $inst_name] || ![regexp $pattern $inst_name]} {
        continue
      }
      dict set claimed $inst_name $name
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr count
    }
    if {$count == 0} {
      error "fence $name: no cell matches $pattern"
    }
  }
  return [list $members $area]
}

proc make_fence {name members x0 y0 x1 y1 {type EXCLUSIVE}} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells, box %.3f %.3f %.3f %.3f" $name [llength $members] $x0 $y0 $x1 $y1]
}

# spine columns
set band_top 0.0
set grant_bands [dict create]
for {set k 0} {$k < 4} {incr k} {
  set tile_box [[dict get $tiles $k] getBBox]
  foreach {band patterns} $column_units {
    set patterns [lmap pattern $patterns {string map [list "{k}" $k "{k4}" [expr {$k + 4}]] $pattern}]
    lassign [claim column_${k}_$band $patterns] members area
    set x0 [microns [$tile_box xMin]]
    set x1 [microns [$tile_box xMax]]
    if {$band eq "grant"} {
      set quarter [expr {round(($x1 - $x0) / 4 / $site_width) * $site_width}]
      set x0 [expr {$x0 + $quarter}]
      set x1 [expr {$x1 - $quarter}]
      if {$k == 0} {
        set west_limit $x0
      }
      dict set grant_bands $k [list $x0 $x1]
    }
    set height [expr {ceil($area / $column_density / ($x1 - $x0) / $row_height) * $row_height}]
    if {$band eq "north"} {
      set y1 [expr {$spine_y1 - $macro_halo}]
      set y0 [expr {$y1 - $height}]
    } elseif {$band eq "south"} {
      set y0 [expr {$spine_y0 + $macro_halo}]
      set y1 [expr {$y0 + $height}]
    } else {
      set middle [expr {($spine_y0 + $spine_y1) / 2}]
      set y0 [expr {$middle - round($height / 2 / $row_height) * $row_height}]
      set y0 [expr {$spine_y0 + $macro_halo + round(($y0 - $spine_y0 - $macro_halo) / $row_height) * $row_height}]
      set y1 [expr {$y0 + $height}]
    }
    if {$band ne "grant"} {
      set band_top [expr {max($band_top, $height)}]
    }
    make_fence column_${k}_$band $members $x0 $y0 $x1 $y1
  }
}

# west end, between the column bands and west of the first grant band
lassign [claim west $west_units] members area
set y0 [expr {$spine_y0 + $macro_halo + $band_top + $row_height}]
set y1 [expr {$spine_y1 - $macro_halo - $band_top - $row_height}]
if {$y1 - $y0 < 4 * $row_height} {
  error "the column bands leave no room for the west fence"
}
set x0 [microns [[$block getCoreArea] xMin]]
# at least 2 um wide, so that the widest of its few cells fits
set width [expr {max(2.0, $area / $west_density / ($y1 - $y0))}]
set x1 [expr {$x0 + ceil($width / $site_width) * $site_width}]
if {$x1 > $west_limit} {
  error "the west fence reaches the first grant band"
}
make_fence west $members $x0 $y0 $x1 $y1

# middle of the spine, between the grant bands of columns 1 and 2, at the same
# height as the west fence
lassign [claim middle $middle_units] members area
set x0 [expr {[lindex [dict get $grant_bands 1] 1] + $site_width}]
set x1 [expr {[lindex [dict get $grant_bands 2] 0] - $site_width}]
set width [expr {floor(min($x1 - $x0, $area / $middle_density / ($y1 - $y0)) / $site_width) * $site_width}]
set centre [expr {($x0 + $x1) / 2}]
set x0 [expr {round(($centre - $width / 2) / $site_width) * $site_width}]
set x1 [expr {$x0 + $width}]
if {$area / (($x1 - $x0) * ($y1 - $y0)) > 0.7} {
  error "the middle fence would be filled beyond 70%"
}
make_fence middle $members $x0 $y0 $x1 $y1

# PHY clamps of the south tiles
# Each south tile's PHY clamps and the isolation copy that drives them sit in
# the south channel under the tile, between its PHY pins and the die edge, so
# the copy's fan-out never crosses the tile. The fence admits other cells,
# because the port buffers that repair adds later must stand in the same
# channel.
set channel_y0 [microns [[$block getCoreArea] yMin]]
set channel_y1 [expr {$edge_y - $macro_halo}]
for {set k 0} {$k < 4} {incr k} {
  set tile [expr {$k + 4}]
  lassign [claim phy_$tile [list "^u_clamp_phy_$tile\\." "^u_power\\.column\\\[$k\\\]\\.phy_copy"]] members area
  set tile_box [[dict get $tiles $tile] getBBox]
  set x0 [microns [$tile_box xMin]]
  set x1 [microns [$tile_box xMax]]
  if {$area / (($x1 - $x0) * ($channel_y1 - $channel_y0)) > 0.5} {
    error "the PHY clamps of tile $tile would fill the south channel beyond 50%"
  }
  make_fence phy_$tile $members $x0 $channel_y0 $x1 $channel_y1 INCLUSIVE
}

# switched outputs
# A south tile's output may reach nothing but its clamp: a buffer that repair
# put ahead of a clamp would be an always-on cell reading a switched, possibly
# floating, net (the sixth pass's hold repair put four BUFx2 on tile 7's link
# outputs). These nets are kept from every repair, and any hold or setup
# margin they need is found past the clamp.
set kept 0
foreach k {4 5 6 7} {
  foreach iterm [[dict get $tiles $k] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {$load ne $iterm && ![regexp "^u_clamp_(link|phy)_$k\\." [[$load getInst] getName]]} {
        error "tile $k's output net [$net getName] reaches [[$load getInst] getName], not a clamp"
      }
    }
    $net setDoNotTouch 1
    incr kept
  }
}
if {$kept < 1000} {
  error "only $kept output nets of the south tiles found"
}
puts "$kept output nets of the south tiles kept from repair"
