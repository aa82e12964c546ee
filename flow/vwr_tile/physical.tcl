# floorplan
# The outline is a 2:1 rectangle whose core holds the scan netlist at 52%.
# It is the same for all eight copies, so it is set here from the measured
# cell area rather than computed by the flow.
set die_width 171.18
set die_height 85.59
set core_margin {1.08 1.08 1.08 1.08}
set target_utilization 0.52
set aspect_ratio 2.0

# The twelfth pass's tile met setup in its own last timing (-0.4 ps after the
# ECO, which aims at 10 ps) but sign-off found -10.8 ps at SS on 49 endpoints
# from phy_tx_ready into the tx register. Sign-off's reference register for
# the port budget came 10.4 ps later than the flow's, and the port's buffer
# drove 37 loads for 55 ps. The flow therefore times phy_tx_ready 20 ps
# later than the SDC's 675 ps, from placement on, so that repair splits the
# fan-out while it still can.
set flow_input_margins {
  func {core_clk {phy_tx_ready 695}}
}

# The thirteenth pass's tile missed the output xbar_in_credit_valid at
# sign-off by 15.3 ps (579 ps from the launching clock to the pin where the
# 350 ps budget leaves 564), from the window's select register through the
# head word's read, the tag compare and the release decision. The flow read
# it at -10.0 ps after placement, inside its own worst, so repair never
# aimed at it. The flow therefore requires it 20 ps earlier than the SDC.
set flow_output_margins {
  func {core_clk {xbar_in_credit_valid 370}}
}

# pins, in bit order from west to east
set pin_layer M5
set pin_size {0.024 0.48}
set pin_groups {
  rx north {0.02 0.48} {phy_rx_data phy_rx_valid phy_rx_ready}
  tx north {0.52 0.98} {phy_tx_data phy_tx_valid phy_tx_ready}
  outbound south {0.02 0.38} {xbar_out_data xbar_out_valid xbar_out_cfg xbar_out_credit}
  control south {0.39 0.61} {
    cfg_addr cfg_wdata cfg_valid cfg_write clk rst_n
    scan_en scan_in scan_out cfg_rvalid cfg_rdata
  }
  inbound south {0.62 0.98} {
    xbar_in_data xbar_in_valid xbar_in_src xbar_in_absent
    xbar_in_credit_valid xbar_in_credit_src
  }
}

# network regions, each with its contexts: instance name patterns, x span
# and top edge as fractions of the core, and the density that sets the
# region height from its cells
set regions {
  pack {
    {^u_pack\.} {^u_schedule\.pack_context_} {^u_schedule\.g_context\[[01]\]\.}
  } {0.02 0.48} 0.76 0.55
  unpack {
    {^u_unpack\.} {^u_schedule\.unpack_context_} {^u_schedule\.g_context\[[23]\]\.}
  } {0.52 0.98} 0.93 0.55
}
# At 0.62 the networks' detailed route stopped at 3,640 markers after three
# passes, end-of-line keep-outs on M2 and spacing on M3 over both regions,
# so the regions are sized at 0.55.

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
# At a pitch of 5.4 um on both layers the routed tile's static drop was
# 0.306% (VDD) and 0.342% (VSS) against 0.3%, so both pitches are 4.32 um,
# which feeds the M1 rails a fifth more often.
set strap_layers {
  M5 {width 0.12 spacing 0.072 pitch 4.32 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 4.32 offset 0.513}
}
set supply_pin_layer M6

# routing
set min_routing_layer M1
set max_routing_layer M6
set min_signal_layer M2

# placement
set place_density 0.62
set scan_chains 4

# repair
set setup_margin 0
set slvt_share_limit 0.32

# clock tree
# The tree is built on M5 from a BUFx12f root at the clock pin, whose place
# in the middle of the south edge faces the top's spine.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
# The tx registers that capture phy_tx_ready hang on an early branch of the
# tree: on the fourteenth pass's tile about 80 ps before sign-off's
# reference register, where the input missed by 7.5 ps. Their clocks are
# moved 30 ps later after the tree (flow/common/capture_skew.tcl). From that
# pass's placement, the step moved 130 registers on 18 clock nets by 34 ps,
# and global route read -1.0 ps (TNS -1.0 ps) against -61.7 ps (TNS
# -7.80 ns), with 726 hold buffers at that stage against 44.
set capture_skew {phy_tx_ready 30}
set capture_skew_buffer BUFx12f_ASAP7_75t_L
set hooks {
  cts_after flow/vwr_tile/cts_after.tcl
}
set clock_min_layer M4

# hold, with room for the copies' flat timing at the top
set hold_margin 5

# global route
# With M2 and M3 held back further (0.6 and 0.4, M4 0.25), the global router
# still overflowed after 39 of its extra iterations, an hour in; with these
# values the same placement routed without overflow in 6.5 minutes
# (M2 66%, M3 57%, M4 65% of the derated tracks).
set route_adjustments {M1 0.5 M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15}

# detailed route
# At a network density of 0.62 the tile went from 20,219 markers to 4,273 and
# 3,640 in its first three passes, 20 to 27 minutes each, mostly end-of-line
# keep-outs on M2 and spacing on M3 over the networks. With the regions at
# 0.55 the route is stopped after its fifth pass, so that the flow and
# sign-off fit in one working day; markers that remain are listed.
set route_iterations 4
# The ECO stage's route may run up to 31 passes: in the tenth pass its fifth
# pass left 18 markers around the cells that it had released (DRT-1231), 3
# of them shorts, and the same stage on the same database with more passes
# allowed reached none at its eighth, 17 minutes in all.
set eco_route_iterations 30

# fill after routing, fillers only, since decap cells can land on wires
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# routed repair, against the extracted wires of every corner
# Left out: on the routed tile it stopped at its first change or crashed
# (flow/common/eco.tcl), so the stage only reports the extracted slack.
set eco_repair 0

# The stage's own timing read hold +2.3 ps on the fifth pass's tile where
# sign-off's port budgets found -5.8 ps at FF on the PHY inputs, and setup
# -5.4 ps on phy_tx_ready, so the edits aim at margins beyond both.
set eco_hold_margin 8
set eco_setup_margin 10

# The slew edits cleared every miss on the extracted wires of the eighth
# pass's tile, but after the nets they changed were routed again sign-off
# found 43 pins up to 0.371 ns against 0.32 ns, so the edits aim lower
# (in ps, the libraries' unit).
set eco_slew_limit 270
# After that change, the 15 pins over the limit were the scan enable pins
# behind tree buffers that the edits had sized up, which legalization moved
# and the router led along longer paths. A driver over the limit now becomes
# its SLVT twin first, which keeps its place and wires.
set eco_slew_vt_first 1

# Sizing the drivers of the nets over the slew limit (eco_slew.tcl) is left
# out too. On the third pass's routed tile it cleared the slew misses in its
# own estimate with 10 larger drivers and 3 buffers, but the 416 nets that it
# routed again left setup at -71.8 ps, from a reset buffer whose net grew to
# 55 fF, and two new shorts.
set eco_slew_repair 0
set slew_buffer BUFx12f_ASAP7_75t_L

# Routing the markers' nets again (eco_reroute_markers) on its own was left
# out. On the
# fifth pass's tile the router's last pass had left 24 markers, 5 of them
# shorts (one between VDD and a signal net). The stage took the 20 signal
# nets that the markers name; the router then stopped on a pin without an
# access point (DRT-1231) and 196 nets around it were released as well, and
# after five passes 128 markers were left, 63 of them shorts, around two
# buffer nets in the pack region (net3332, net3432). With the edits below it
# takes the markers' nets into the edits' route, where the first route's
# shorts would otherwise stay.
set eco_reroute_markers 1

# Edits on the routed database (eco_fix, flow/common/eco_fix.tcl). On the
# fifth pass's tile a first trial made 97 cell swaps, all to larger drives,
# and added 5 slew and 44 hold buffers, which took the extracted slack from
# -120.3 to -14.1 ps (setup, SS) and from -15.0 to +1.8 ps (hold, FF); but
# the router stopped on a flop's D pin without an access point (DRT-1231),
# the 195 nets around it were released, and the second route in the same
# session left 961 markers, 480 of them shorts. The stage now turns LVT
# cells on the slow paths into their SLVT twins first, which keep their
# wires, frees the sized cells to move off their neighbours, releases only
# the cells within 0.5 um of a pin without access, and routes each attempt
# in a new session.
set eco_fix 1
set eco_setup_vt_first 1
set eco_release_reach 0.5
set eco_setup_rounds 4
set eco_setup_path_count 200
set eco_setup_stage_delay 35
set eco_hold_rounds 3
set eco_hold_buffer BUFx2_ASAP7_75t_L
