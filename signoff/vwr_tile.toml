include = "signoff/vwr_tile.limits.toml"
design = "designs/vwr_tile.json"

[files]
synth = "build/vwr_tile/1_synth.v"
odb = "build/vwr_tile/final.odb"
gds = "build/vwr_tile/final.gds"

[[mode]]
name = "func"
sdc = ["flow/vwr_tile/vwr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vwr_tile/vwr_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# port budgets derived from the top's, as the plan gives them
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["phy_rx_data*", "phy_rx_valid", "phy_tx_ready"]
modes = ["func"]
input_ns = [0.0, 0.675]

[[timing.port]]
name = ["phy_tx_data*", "phy_tx_valid", "phy_rx_ready"]
modes = ["func"]
output_ns = [0.0, 0.700]

# the inbound word crosses the spine from its source's sent register
[[timing.port]]
name = ["xbar_in_data*", "xbar_in_valid", "xbar_in_src*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["xbar_in_absent*", "xbar_out_credit", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.250]

# returned credits leave the release logic unregistered, and the top's
# counter in the tile's spine column takes them
[[timing.port]]
name = ["xbar_in_credit_*"]
modes = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["xbar_out_data*", "xbar_out_valid", "xbar_out_cfg", "scan_out*", "cfg_rvalid", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.500]
