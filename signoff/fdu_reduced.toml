# ----------------------------------------------------------------------------
# fdu_reduced.toml  Sign-off configuration of the reduced outline
# ----------------------------------------------------------------------------

include = ["signoff/fdu_reduced.limits.toml", "signoff/fdu_setup.toml"]
design  = "build/grade-1100/source/design_root.json"

# The routed netlist is compared with the frozen scan-inserted netlist of
# the base outline
[files]
synth = "build/grade-1100/fdu/3_global_place.v"
def   = "build/grade-1100/fdu_reduced/8_final.def"
gds   = "build/grade-1100/fdu_reduced/8_final.gds"

# Placement, clock tree, routing, sizing and buffering may change. The east
# pins move with the edge in their order, which the floorplan check compares
# with the base layout.
[frozen]
start  = "build/grade-1100/fdu/3_global_place.v"
keep   = ["ports", "logic"]
except = ["spare_c*_sdfh_*"]
reason = "the scan-inserted netlist is frozen; the spare flip-flops are added with the spare plan after hold repair, with their clocks on a tie-low cell and in no chain"
