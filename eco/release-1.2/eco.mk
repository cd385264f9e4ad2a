# ----------------------------------------------------------------------------
# eco.mk  Start and change of release 1.2
# ----------------------------------------------------------------------------

# Release 1.1, built by its own make in the start folder
START_COMMIT := b4b75100ccd3700109ad54703823cec5e3659571
START_MAKE   := make global_place && make final VARIANT=$$variant
START_LAYOUT := build
START_FLOW   := build

ECO_CHANGE   := logic_eco.tcl
