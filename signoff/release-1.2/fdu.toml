# ----------------------------------------------------------------------------
# fdu.toml  Sign-off configuration of release 1.2
# ----------------------------------------------------------------------------

include = ["signoff/fdu.limits.toml", "signoff/fdu_setup.toml"]
design  = "build/release-1.2/source/design_root.json"

# The ECO's layout is compared with the resynthesized changed RTL
[files]
synth = "build/release-1.2/synth/1_synth.v"
def   = "build/release-1.2/fdu/8_final.def"
gds   = "build/release-1.2/fdu/8_final.gds"

# Release 1.1's routed layout, rebuilt from its commit. New cells go into
# free sites, so no start cell moves, and the clock tree stays.
[frozen]
start  = "build/release-1.2/start/source/build/fdu/8_final.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "release 1.2 is a functional ECO on release 1.1's routed layout"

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

[[goal]]
figure = "cells_added"
max    = 120
