# ----------------------------------------------------------------------------
# fdu_reduced.toml  Sign-off configuration of the reduced outline
# ----------------------------------------------------------------------------

include = ["signoff/fdu_reduced.limits.toml", "signoff/fdu_setup.toml"]
design  = "design.json"

# The routed netlist is compared with the frozen scan-inserted netlist
[files]
synth = "build/fdu/3_global_place.v"
def   = "build/fdu_reduced/8_final.def"
gds   = "build/fdu_reduced/8_final.gds"

# Placement, clock tree, routing, sizing and buffering may change. The east
# pins move with the edge in their order, which the floorplan check compares
# with the base layout, since a layout start would also compare the base's
# own repairs.
[frozen]
start  = "build/fdu/3_global_place.v"
keep   = ["ports", "logic"]
reason = "the scan-inserted netlist is frozen"
