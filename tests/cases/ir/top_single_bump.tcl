# the top's own settings, but VDD fed from one bump alone, that is the three
# strap pins of the first bump in the sources' order (lowest row, then west)
source scripts/ir/top_settings.tcl
set nets {VDD}
set bump_limit 3
