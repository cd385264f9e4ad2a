# ----------------------------------------------------------------------------
# fdu_reduced.toml  Sign-off configuration of release 1.4, reduced outline
# ----------------------------------------------------------------------------

include = ["signoff/fdu_reduced.limits.toml", "signoff/fdu_setup.toml"]
design  = "build/release-1.4/source/design_root.json"

# The stub-disable bit is made from spares, so the layout is compared with
# the resynthesized sources of release 1.4 (release 1.2's and 1.4's
# patches on the frozen RTL)
[files]
synth = "build/release-1.4/synth/1_synth.v"
def   = "build/release-1.4/fdu_reduced/8_final.def"
gds   = "build/release-1.4/fdu_reduced/8_final.gds"

# Release 1.3's routed layout, rebuilt from its commit. The change is made
# in metal and via layers alone: every cell keeps its master and place,
# fill too, and the layers above M5 keep every shape.
[frozen]
start  = "build/release-1.4/start/source/build/release-1.3/fdu_reduced/8_final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
except = ["spare_c002_sdfh_1"]
reason = "the stub-disable register is the spare flip-flop spare_c002_sdfh_1, which joins the existing leaf net clknet_leaf_66_clk as one more sink; no tree cell is added or changed"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
