# sessions
# The top's stages run after the tile's layout, beside the tile's sign-off
# (4 jobs), so they take 10 threads, and the detailed route, which is most of
# the top's run time and follows the tile's checks, 14.
set thread_count 10

# tile views, written from the tile's latest database
set macro_views {
  build/views/vwr_tile.lef {
    ss build/views/vwr_tile_ss.lib
    tt build/views/vwr_tile_tt.lib
    ff build/views/vwr_tile_ff.lib
  }
}

# stage steps of this level
set hooks {
  floorplan flow/vwr_top/floorplan.tcl
  pdn flow/vwr_top/pdn.tcl
  scan_chains flow/vwr_top/scan_chains.tcl
  repair flow/vwr_top/repair.tcl
  detail flow/vwr_top/detail.tcl
  cts flow/vwr_top/cts.tcl
  cts_after flow/vwr_top/cts_after.tcl
}

# floorplan
# Tiles sit at a pitch of 424 x 0.432 um, a multiple of both the site and the
# M5 track pitch, so that every copy's pins lie on the top's tracks and the
# channel between tiles is 11.988 um. The edge channels are whole sites and
# rows, and the outline follows from the tiles, channels and spine.
set tile_size {171.18 85.59}
set tile_pitch 183.168
set edge_channel {11.664 11.88}
# The spine is 318 rows high. At 222 rows (59.94 um) up to 2,631 nets of the
# placed top crossed one vertical cut of it, against 2,310 horizontal tracks
# that the global router counts there, and the whole spine overflowed. At
# 85.86 um the router has 3,314, so the busiest cut is at 79%.
set spine_height 85.86
set die_width [expr {2 * [lindex $edge_channel 0] + 3 * $tile_pitch + [lindex $tile_size 0]}]
set die_height [expr {2 * [lindex $edge_channel 1] + 2 * [lindex $tile_size 1] + $spine_height}]
set core_margin {1.08 1.08 1.08 1.08}
set target_utilization 0.5

# Rows end 2.16 um from a tile, where tapcell's 2 um halo cuts them, and the
# fences keep the same distance.
set macro_halo 2.16

# pins
# The common pin groups are left empty, because the PHY pins follow the tile
# pins and the west edge pins are placed by this level's floorplan step.
set pin_layer M5
set pin_size {0.024 0.48}
set pin_groups {}
set west_pin_layer M4
set west_pin_size {0.48 0.024}
set west_pins {
  {scan_in[0:15]} {scan_out[0:15]}
  pwr_south_iso pwr_south_rst_n rst_n scan_mode clk scan_clk scan_en
  {scan_in[16:31]} {scan_out[16:31]}
}

# spine columns and the west end
# Column k holds input FIFOs k and k + 4, outputs k and k + 4, their credit
# counters, the column's copies of the grants and of the next keys, the order
# comparators of both inputs and the isolation copy that drives
# the clamps of tile k + 4. The north band lies against tile k, the south band
# against tile k + 4 and the grant band midway between them. Each band is as
# tall as its cells need at the given density.
set regions {}
set column_density 0.3
set column_units {
  north {
    {^u_input_{k}\.} {^u_output_{k}\.}
    {^u_allocator\.port\[{k}\]\.(source|response)}
  }
  grant {
    {^u_allocator\.column\[{k}\]\.}
    {^u_allocator\.port\[{k}\]\.u_order\.} {^u_allocator\.port\[{k4}\]\.u_order\.}
  }
  south {
    {^u_input_{k4}\.} {^u_output_{k4}\.} {^u_clamp_link_{k4}\.}
    {^u_allocator\.port\[{k4}\]\.(source|response)}
    {^u_power\.column\[{k}\]\.(isolation|absent)_copy}
  }
}
set west_density 0.45
set west_units {{^u_clock_mux\.}}

# The config decoder and the power controller's own registers sit in the
# middle of the spine, so that the configuration bus, the resets and the read
# data travel at most half the spine's length. The power controller's column
# copies and their output inverters stay out of it: the absent and isolation
# copies are in their columns, and the PHY copies land among the PHY clamps
# that they drive in the south channel.
set middle_density 0.45
set middle_units {{^u_config\.} {^u_power\.(global_rst_n|south_request_n|isolation_request|south_rst_n)}}

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
# Rails and M5 and M6 straps feed the spine and channel cells. M7 straps
# cross the tiles' M6 supply pins, and the M8 and M9 mesh carries the bumps.
# M8 straps lie at 5 um, because a south tile's M8 carries its current up to
# 100 um to the nearest bump column of its net. The offset puts two straps of
# each net in the south channel, where the VSS bump straps then reach down.
set rail_width 0.018
set strap_layers {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  M7 {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
  M8 {width 1.5 spacing 1.0 pitch 5.0 offset 1.0}
}
set cut_pitches {M6 0.078 M8 0.114}
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin {55.0 30.0}
set bump_straps {width 1.6 offsets {-5.0 0.0 5.0}}
set supply_pin_layer M9

# routing
set min_routing_layer M1
set max_routing_layer M7
set min_signal_layer M2

# placement
set place_density 0.55
set scan_chains 32
# The scan enable's root stands at the west edge, and a BUFx8 repeats its net
# every 100 um along the spine to the trunk buffers.
set scan_enable_repeater_pitch 100

# The isolation registers stay off the chains, so that shifting never opens
# or closes a clamp.
set scan_exclude {{^u_power\.column\[[0-3]\]\.(isolation|phy)_copy_reg$}}

# repair
set setup_margin 0
set slvt_share_limit 0.32

# clock tree
# A BUFx16f root in the middle of the spine, and the tree on M5 below it.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20

# Of the 178 ps between the clocks of the seventh pass's worst crossbar pair
# at SS, 61.3 ps were the tree's own skew, much of it on leaves up to 40 um
# across, so the leaves are drawn tighter.
set clock_cluster_diameter 25
set clock_min_layer M4

# the PHY isolation copies, hung on the built tree like the tiles
# (flow/vwr_top/cts.tcl)
set hung_register_pattern {^u_power\.column\[[0-9]+\]\.phy_copy_reg$}
set hung_register_count 4

# tiles hung on the built tree (flow/vwr_top/cts_after.tcl): a BUFx4 beside
# each tile's clock pin, fed from a tree net whose driver lies within 700 um,
# through a BUFx8 repeater every 80 um, chosen over at most four rounds until
# the pin is within 15 ps of its aim. A net's delay to the pin is first taken
# as 60 ps, which the first trial measured for nets beside the pin, and
# 0.6 ps more for each micron away, as the repeated lines of the third trial
# took (0.54 over 319 um, 0.63 over 407 um). In the first trial, with no
# repeaters and nets within 60 um, the outer tiles found only leaf nets and
# their pins came 144 to 183 ps late; in the second, unbuffered wires of
# 300 um took 250 ps.
set hang_buffer BUFx4_ASAP7_75t_L
set hang_repeater BUFx8_ASAP7_75t_L
set hang_repeater_pitch 80
set hang_radius 700
set hang_offset 60
set hang_slope 0.6
set hang_rounds 4
set hang_tolerance 15

# register clock pins over 50 ps of estimated slew at SS after the build get
# a copy of their driver for each 25 um square of them
# (flow/vwr_top/cts_after.tcl); the limit is 60 ps at TT
set clock_sink_slew 50
set clock_sink_bin 25

# The register tree starts behind BUFx4 buffers beside the root, until its
# median arrival has moved 110 ps, so that the east tiles can be hung early
# enough: from the root, a repeated line to tile 3's clock pin, about 320 um
# away, takes 60 + 0.6 ps a micron (above).
set root_delay 110
set root_delay_buffer BUFx4_ASAP7_75t_L

# setup repair
# Verbose, since repair_timing otherwise prints no line between its first
# move and the end of its first phase. Each move on the grant paths re-times
# their whole fanout cone, and every failing endpoint after the worst takes
# 50 to 250 moves for little TNS, so only the worst is repaired; the sizing
# pass that follows still visits every failing endpoint. This -repair_tns
# overrides the stage scripts' 100, which comes first on the command line.
# At the third placement the worst endpoint went from -269.8 to -56.8 ps in
# 70 moves and not at all in the next 1,100 (an hour), so the passes on it
# are bounded.
set repair_limits {-repair_tns 0 -max_passes 150 -verbose}

# After the tree, each move took 8 to 12 s and the worst endpoint stood at
# -102.8 ps from the 139th move to the 180th, where the stage was stopped.
# The moves there are bounded, and the last-gasp phase is left out. With
# -max_iterations 150 the repair stopped with a signal from its journal
# (odb::dbDatabase::commitEco) when it reached the 150th move, so the bound
# is on the passes alone.
set cts_repair_limits {-repair_tns 0 -max_passes 100 -skip_last_gasp -verbose}

# hold
set hold_margin 5

# global route
set route_adjustments {M1 0.5 M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
# On the 85.86 um spine the placed top started with 48,914 overflow, in the
# rows beside the north and south bands, and after 10 extra iterations (10
# minutes) had none left across the spine and 1,057 on M3 and M5 over the
# south tiles, on the ideal clock net and three nets that reach the south
# channel. The stage allows 20, and the detailed router meets what is left,
# with the map in reports/congestion.rpt. The repair at this stage is left
# out, since the tree stage has repaired hold and each setup move takes
# seconds here.
# In this pass's global route (fifth pass) the overflow left after the
# extra iterations lay on the nets through the south tiles alone, which the
# guide step below moves to M7, so the stage stops after 10, where the
# fourth pass's spine had no overflow left.
set route_congestion_iterations 10
set route_allow_congestion 1
set grt_repair 0

# The global router leads a few nets from the spine to the south channel
# straight down through the south tiles on M3 and M5, where the tiles block
# every layer up to M6; with the tiles' abstracts blocked over their whole
# outline it still did, with M7 above them nearly empty. Those guides are
# moved to M7 before the detailed route (flow/common/global_route.tcl).
set lift_guides_over_blocks M7

# detailed route
# Five passes, as at the tile, on more threads than the other stages.
set route_iterations 4
set route_thread_count 14
# up to 31 passes in the ECO stage's route, as at the tile: in the tenth pass
# its fifth pass ended with 1 marker, falling from 23 at the fourth
set eco_route_iterations 30

# fill after routing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# routed repair, against the extracted wires
# Left out, as at the tile (flow/common/eco.tcl).
set eco_repair 0

# Edits on the routed database, as at the tile (flow/common/eco_fix.tcl).
# The seventh pass's routed top went to sign-off with hold -54.7 ps at FF
# (scan inputs of the spine's chain segments and tile inputs) and 937 pins
# over the slew limit, which the stage only reported. A hold miss at a
# tile's input gets its buffer at the pin, outside the tile; a south tile's
# output keeps its net (floorplan.tcl), and a tile's output is not sized.
set eco_fix 1
set eco_slew_vt_first 1
set slew_buffer BUFx12f_ASAP7_75t_L
set eco_setup_vt_first 1
set eco_setup_rounds 2
set eco_setup_path_count 200
set eco_setup_stage_delay 35
set eco_setup_margin 0
# Six rounds of hold buffers: in the tenth pass three left -22.1 ps on the
# stage's estimate (-51.6, -33.6 and -22.1 ps after each round), and
# sign-off then found -17.1 ps at FF on input ports into the tiles. On the
# same database rounds four to six buffered 9 more inputs and left -14.8 ps;
# the endpoints left then wait on their setup slack (under 25 ps).
set eco_hold_rounds 6
set eco_hold_buffer BUFx2_ASAP7_75t_L
set eco_hold_margin 5
set eco_release_reach 0.5
# the router's last markers (14 on the seventh pass's top, 3 of them shorts)
# are routed again with the edits' nets
set eco_reroute_markers 1
