# ----------------------------------------------------------------------------
# eco.mk  Start and change of release 1.4
# ----------------------------------------------------------------------------

# Release 1.3, built by its own make in the start folder. Its make builds
# release 1.2 in a start folder of its own, which builds release 1.1 in
# turn, the full flow's stages among them.
START_COMMIT := 5ba70f09d0a2fb52fffc0c844d8e59693c9c17c7
START_MAKE   := make eco VARIANT=$$variant
START_LAYOUT := build/release-1.3
START_FLOW   := build/release-1.3/start/source/build/release-1.2/start/source/build

ECO_CHANGE   := spare_eco.tcl

# The change: release 1.2's patches, then release 1.4's, on the frozen RTL
# and bench. The limits allow 12 bench runs, so the stub-disable tests run
# after the configuration and core reset tests, each from both resets.
CHANGES         := eco/release-1.2 eco/release-1.4
CHANGE_BUILD    := build/release-1.4
CHANGE_TESTS    := test=config test=core_reset
CHANGE_FAILS    := eco/release-1.4/fails.txt
ECO_MUTANTS     := tests/cases/release-1.4-mutants
ECO_MUTANT_RUNS := test=config test=core_reset test=workload test=random

# Metal-only: the query maps the change onto free spares of release 1.3
ECO_MODE  := metal
ECO_QUERY := spare_map.py
