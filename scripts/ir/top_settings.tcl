# top: fed at its bump landings on M9, each tile a current at the vias onto its pins
set design vwr_top
set sdc flow/vwr_top/vwr_top_func.sdc
set nets {VDD VDD_SW VSS}
set supply 0.7
set target_pct 2.1
set feed bumps
# bump pins used for each net, 0 for all (three pins a bump)
set bump_limit 0
set tile_master vwr_tile
set tile_load vias

# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021), so both get values in the units of setRC.tcl (kohm per um at
# the layer's minimum width).
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

set min_matched 0.9

# toggles a cycle that a propagated net may reach
set max_toggles 1.0

# map
set map_scale 2
set map_bin 4.0
