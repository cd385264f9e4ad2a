# ----------------------------------------------------------------------------
# fdu_1200_reduced.toml  Sign-off configuration of the 1.2 GHz grade, reduced outline
# ----------------------------------------------------------------------------

include = ["signoff/fdu_1200_reduced.limits.toml", "signoff/fdu_1200_setup.toml"]
design  = "build/grade-1200/source/design_root.json"

# The routed netlist is compared with the grade's frozen scan-inserted
# netlist of the base outline
[files]
synth = "build/grade-1200/fdu/3_global_place.v"
def   = "build/grade-1200/fdu_reduced/8_final.def"
gds   = "build/grade-1200/fdu_reduced/8_final.gds"

# Placement, clock tree, routing, sizing and buffering may change. The east
# pins move with the edge in their order, which the floorplan check compares
# with the base layout.
[frozen]
start  = "build/grade-1200/fdu/3_global_place.v"
keep   = ["ports", "logic"]
except = ["spare_c*_sdfh_*"]
reason = "the grade's scan-inserted netlist is frozen; the spare flip-flops are added with the spare plan after hold repair, with their clocks on a tie-low cell and in no chain"
