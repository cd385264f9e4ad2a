# ----------------------------------------------------------------------------
# fdu_reduced.toml  Sign-off configuration of release 1.2, reduced outline
# ----------------------------------------------------------------------------

include = ["signoff/fdu_reduced.limits.toml", "signoff/fdu_setup.toml"]
design  = "build/release-1.2/source/design_root.json"

# The routed netlist is compared with release 1.2's frozen netlist, the
# logic ECO on the base's scan-inserted netlist
[files]
synth = "build/release-1.2/logic/eco.v"
def   = "build/release-1.2/fdu_reduced/8_final.def"
gds   = "build/release-1.2/fdu_reduced/8_final.gds"

# Release 1.1's routed reduced layout, rebuilt from its commit
[frozen]
start  = "build/release-1.2/start/source/build/fdu_reduced/8_final.def"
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
