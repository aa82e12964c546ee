include = "signoff/vwr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vwr_top/1_synth.v"
odb = "build/vwr_top/final.odb"
gds = "build/vwr_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/vwr_top/vwr_top_func.sdc"]

[[mode]]
name = "func_iso"
sdc = ["flow/vwr_top/vwr_top_func_iso.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vwr_top/vwr_top_shift.sdc"]

[[macro]]
name = "vwr_tile"
lef = "build/views/vwr_tile.lef"
gds = "build/vwr_tile/final.gds"
lib = { slow = "build/views/vwr_tile_ss.lib", typical = "build/views/vwr_tile_tt.lib", fast = "build/views/vwr_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the tiles' scan_in pins, tied low in the synthesized top, are stitched to the spine's chain segments, and with scan_en at 0 each tile's scan flops take D"

# scan chain ends in the functional modes: scan_in 40% of the core cycle as in
# shift; scan_out keeps 5% of the core cycle for its pad, and its paths are
# false in these modes, since the tester reads it only while the chains shift
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "func_iso"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "func_iso"]
output_ns = [0.0, 0.047]
