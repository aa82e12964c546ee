# crossbar top: the always-on domain holds the spine, the north tiles and the
# power controller; the switched domain holds tiles 4 to 7 on VDD_SW
upf_version 2.1

# domains
create_power_domain PD_AON -include_scope
create_power_domain PD_SOUTH -elements {u_tile_4 u_tile_5 u_tile_6 u_tile_7}

# supplies
# VDD_SW is switched on the board, so the design holds no power switch.
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_SOUTH -function {power VDD_SW} -function {ground VSS}
associate_supply_set SS_AON -handle PD_AON.primary
associate_supply_set SS_SOUTH -handle PD_SOUTH.primary

# each south tile's own supply set is the one of its domain
foreach tile {u_tile_4 u_tile_5 u_tile_6 u_tile_7} {
  load_upf flow/upf/vwr_tile.upf -scope $tile
  associate_supply_set SS_SOUTH -handle $tile/SS_TILE
}
foreach tile {u_tile_0 u_tile_1 u_tile_2 u_tile_3} {
  load_upf flow/upf/vwr_tile.upf -scope $tile
  associate_supply_set SS_AON -handle $tile/SS_TILE
}

# states
add_power_state SS_AON -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_SOUTH -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_SOUTH -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

# isolation at the parent
# Each clamp is an AND2 cell of an iso_clamp instance (AND2x2_ASAP7_75t_L as
# synthesized, which repair may size within the AND2 cells listed), placed in
# the always-on domain, with the tile output on A and the inverse of its
# column's isolation register on B: isolation for the crossbar side,
# phy_isolation for the PHY side. Both clamp to 0 while their register holds 1.
foreach tile {u_tile_4 u_tile_5 u_tile_6 u_tile_7} column {0 1 2 3} {
  set_isolation iso_link_$column -domain PD_SOUTH \
    -elements [list $tile/xbar_out_data $tile/xbar_out_valid $tile/xbar_out_cfg \
                    $tile/xbar_in_credit_valid $tile/xbar_in_credit_src \
                    $tile/cfg_rvalid $tile/cfg_rdata $tile/scan_out] \
    -isolation_supply SS_AON -clamp_value 0 -location parent \
    -isolation_signal isolation[$column] -isolation_sense high
  use_interface_cell iso_link_$column -strategy iso_link_$column -domain PD_SOUTH \
    -lib_cells {AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L \
      AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}

  set_isolation iso_phy_$column -domain PD_SOUTH \
    -elements [list $tile/phy_tx_data $tile/phy_tx_valid $tile/phy_rx_ready] \
    -isolation_supply SS_AON -clamp_value 0 -location parent \
    -isolation_signal phy_isolation[$column] -isolation_sense high
  use_interface_cell iso_phy_$column -strategy iso_phy_$column -domain PD_SOUTH \
    -lib_cells {AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L \
      AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}
}

# The south tiles' inputs come from the always-on domain and need no clamp.
# Their reset is held by the power controller while isolation is 1.
set_isolation no_iso_inputs -domain PD_SOUTH -applies_to inputs -no_isolation
