# ----------------------------------------------------------------------------
# fdu.toml  Sign-off configuration of release 1.3
# ----------------------------------------------------------------------------

include = ["signoff/fdu.limits.toml", "signoff/fdu_setup.toml"]
design  = "build/release-1.2/source/design_root.json"

# The spares have no function, so the layout is compared with the
# resynthesized sources of release 1.2, as release 1.2's was
[files]
synth = "build/release-1.2/synth/1_synth.v"
def   = "build/release-1.3/fdu/8_final.def"
gds   = "build/release-1.3/fdu/8_final.gds"

# Release 1.2's routed layout, rebuilt from its commit. The spares go into
# free sites, so no start cell moves, and the clock tree stays. The clock
# tree's comparison counts every added flip-flop, so the spare ones are
# listed as exceptions.
[frozen]
start  = "build/release-1.3/start/source/build/release-1.2/fdu/8_final.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_c*_sdfh_*"]
reason = "release 1.3 adds spare cells to release 1.2's routed layout; the spare flip-flops are new registers with their clocks on a tie-low cell, in no clock tree"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# At most 2% of the standard-cell area in clusters of 13 cells
[[goal]]
figure = "cells_added"
max    = 1794
