# ----------------------------------------------------------------------------
# fdu_1200.toml  Sign-off configuration of the 1.2 GHz grade
# ----------------------------------------------------------------------------

include = ["signoff/fdu_1200.limits.toml", "signoff/fdu_1200_setup.toml"]
design  = "build/grade-1200/source/design_root.json"

# Release 1.7's sources, synthesized and laid out at 833 ps
[files]
synth = "build/grade-1200/fdu/1_synth.v"
def   = "build/grade-1200/fdu/8_final.def"
gds   = "build/grade-1200/fdu/8_final.gds"
