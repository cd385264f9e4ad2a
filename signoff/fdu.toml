# ----------------------------------------------------------------------------
# fdu.toml  Sign-off configuration of the FDU
# ----------------------------------------------------------------------------

include = ["signoff/fdu.limits.toml", "signoff/fdu_setup.toml"]
design  = "build/grade-1100/source/design_root.json"

# Release 1.7's sources, synthesized and laid out at 909 ps
[files]
synth = "build/grade-1100/fdu/1_synth.v"
def   = "build/grade-1100/fdu/8_final.def"
gds   = "build/grade-1100/fdu/8_final.gds"
