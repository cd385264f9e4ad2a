# ----------------------------------------------------------------------------
# fdu.toml  Sign-off configuration of the FDU
# ----------------------------------------------------------------------------

include = ["signoff/fdu.limits.toml", "signoff/fdu_setup.toml"]
design  = "design.json"

[files]
synth = "build/fdu/1_synth.v"
def   = "build/fdu/8_final.def"
gds   = "build/fdu/8_final.gds"
