# ----------------------------------------------------------------------------
# eco.mk  Start and change of release 1.3
# ----------------------------------------------------------------------------

# Release 1.2, built by its own make in the start folder. Its make builds
# release 1.1 in a start folder of its own, which holds the full flow's
# stages, and then release 1.2's frozen netlist for the reduced outline.
START_COMMIT := 5c600f6d989b290a965f1f80e8b3289882c6e781
START_MAKE   := make eco VARIANT=$$variant && make eco-logic ECO=1
START_LAYOUT := build/release-1.2
START_FLOW   := build/release-1.2/start/source/build

ECO_CHANGE   := spares.tcl
