# ----------------------------------------------------------------------------
# tools.mk  The team's tools and their command lines
# ----------------------------------------------------------------------------

SYNTH := gatesyn
PNR   := laypnr
EQUIV := eqcheck
SIM   := poppy

TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) --version; $(EQUIV) --version)

# Synthesis of the sources, with RESULTS_DIR, REPORTS_DIR and SDC_FILE
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# A layout stage: $(call pnr_stage,STAGE,SCRIPT) runs flow/SCRIPT.tcl on four
# threads. A message of something dropped or guessed, such as a constraint
# that matches nothing, ends the run with an error, and so does a failed
# check of those that the hook names for the stage.
PNR_HOOK  := tools/pnr_stage.tcl
pnr_stage  = STAGE=$(1) STAGE_SCRIPT=flow/$(2).tcl $(PNR) -threads 4 -no_splash --no-guess -exit $(PNR_HOOK)

# Equivalence of a layout netlist with the RTL: tools/equiv.sh WORK NETLIST STAGES SOURCES..
EQUIV_RUN = tools/equiv.sh

# Bench runs in the four-state simulator: tools/sim.sh OUT [RUN..]
SIM_RUN = tools/sim.sh

# Scan shift through every chain, and the four-state reset check, in the
# simulator: $(SCAN_SIM) FILES TOP PLUSARG.., $(XCHECK_RUN) OUT NETLIST [PLUSARG..]
SCAN_SIM   = tools/scan_sim.sh
XCHECK_RUN = tools/xcheck.sh

# A script on a layout outside the stages, such as an ECO:
# $(call pnr_script,SCRIPT), on four threads and with the stages' rules
pnr_script = $(PNR) -threads 4 -no_splash --no-guess -exit $(1)

# Timing view of one corner, SS or FF, and with SS the abstract:
# $(call pnr_views,CORNER). The timing model leaves out the exceptions
# written with -to, the clock crossing bounds, so its arcs are tighter than
# the block's and the warning (LPN-0006) may pass.
pnr_views = VIEW_CORNER=$(1) $(PNR) -threads 4 -no_splash --no-guess --allow LPN-0006 -exit flow/views.tcl
