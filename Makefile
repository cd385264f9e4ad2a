# ----------------------------------------------------------------------------
# Makefile  FDU flow from RTL to a placed layout
# ----------------------------------------------------------------------------

include tools/tools.mk
include murphi/model.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN   := fdu
VARIANT  ?= base
SUFFIX   := $(if $(filter reduced,$(VARIANT)),_reduced)

# The sources of release 1.7: the frozen RTL and bench with the patches of
# releases 1.2, 1.4, 1.6 and 1.7 applied in order to a copy. Each clock grade
# synthesizes and lays them out anew on release 1.4's outlines and pins,
# with release 1.3's spare plan: GRADE=1100 (the default, clk at 909 ps) or
# GRADE=1200 (833 ps). The last change is the release's own, whose directed
# tests and mutants the release names.
CHANGES         := eco/release-1.2 eco/release-1.4 eco/release-1.6 eco/release-1.7
CHANGE_DIR      := $(lastword $(CHANGES))
CHANGE_FAILS    := $(CHANGE_DIR)/fails.txt
CHANGE_TESTS    := test=core_reset
ECO_MUTANTS     ?= tests/cases/release-1.7-mutants
ECO_MUTANT_RUNS ?= test=core_reset test=link_reset

GRADE           ?= 1100
GRADE_FAST      := 1200
GRADE_BUILD     := build/grade-$(GRADE)
GRADE_SRC       := $(GRADE_BUILD)/source
GRADE_PERIOD_NS := $(if $(filter $(GRADE_FAST),$(GRADE)),0.833,0.909)
GRADE_INPUTS    := $(shell python3 scripts/rtl_files.py) $(addsuffix /rtl.patch,$(CHANGES))
BASE            := $(GRADE_BUILD)/$(DESIGN)
FLOW_BASE        = $(BASE)

SPARE_PLAN := eco/release-1.3/spares.tcl

# The pins of release 1.4, from its pin order file
export PIN_ORDER := doc/pin_order.txt

BUILD    := $(BASE)$(SUFFIX)
REPORTS  := $(BUILD)/reports
LOGS     := $(BUILD)/logs
RTL       = $(addprefix $(GRADE_SRC)/,$(shell cd $(GRADE_SRC) && python3 $(CURDIR)/scripts/rtl_files.py))
FUNC_SDC := constraints/fdu$(if $(filter $(GRADE_FAST),$(GRADE)),_$(GRADE))_func.sdc
LEFS      = $(shell tclsh <<< 'source flow/settings.tcl; puts [concat $$cell_lefs $$macro_lefs]')

export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(REPORTS)
export SDC_FILE    := $(FUNC_SDC)
export STAMP_TEXT  := $(TOOL_VERSIONS)

LAYOUT_SETUP := flow/settings.tcl flow/reduced.tcl flow/libraries.tcl $(FUNC_SDC) $(PNR_HOOK)

.PHONY: all synth floorplan global_place place cts global_route route hold_eco final ci-flow \
        scan-shift scan-shift-fails xcheck xcheck-fails check-clocks check-clocks-fails \
        signoff equiv check-floorplan \
        check-floorplan-fails check-reduced-fails image clean FORCE sim function early ci views check-views \
        check-views-fails signoff-outline ci-reduced pin-order check-pin-order check-spares check-spares-fails scan-shift-spares-fails check-spare-flops-fails \
        ci-grade grade-signoff grade-release group-slack \
        check-pin-order-fails hold-buffers release eco-source eco-sim eco-sim-fails \
        eco-mutants eco-mutants-fails port-timing misses misses-fails latency-target

all: place

$(LOGS) $(REPORTS):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Stages. Each saves its result and runs again only when the content of one
# of its inputs changed, as its stamp records.
# ----------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.stamp: $(GRADE_SRC)/design_root.json FORCE
	@scripts/stamp.sh $@ $(BUILD)/1_synth.v $(GRADE_INPUTS) tools/synth.tcl flow/settings.tcl $(FUNC_SDC)

# The grade's sources, with the grade's clock and constraints in their
# design description. The copy is made again only when an input changes,
# since the sign-off of one outline reads it while the other's checks run.
GRADE_SOURCE_INPUTS = design.json scripts/design_copy.py $(sort $(shell find rtl tb models tools -type f)) \
                      $(foreach change,$(CHANGES),$(change)/rtl.patch $(change)/tb.patch)

$(GRADE_BUILD)/source.stamp: FORCE
	@scripts/stamp.sh $@ $(GRADE_SRC)/design_root.json $(GRADE_SOURCE_INPUTS)

$(GRADE_SRC)/design_root.json: $(GRADE_BUILD)/source.stamp
	$(MAKE) eco-source CHANGE_BUILD=$(GRADE_BUILD)
	python3 scripts/design_copy.py design.json $(GRADE_SRC) --clock clk=$(GRADE_PERIOD_NS) --sdc $(FUNC_SDC) > $@.new
	mv $@.new $@

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp | $(LOGS) $(REPORTS)
	rm -rf $(BUILD)/stages
	$(SYNTH_RUN) $(RTL) 2>&1 | tee $(LOGS)/1_synth.log
	python3 scripts/unit_cells.py $@ $(LEFS) | tee $(REPORTS)/1_synth_units.txt

# The reduced outline starts from the base's frozen netlist, stitched at
# its global placement, and takes the base's pins from the same layout
ifeq ($(VARIANT),reduced)
export VARIANT
export FROZEN_NETLIST := $(FLOW_BASE)/3_global_place.v
export BASE_DEF       := $(FLOW_BASE)/3_global_place.def
FLOORPLAN_INPUTS := $(FROZEN_NETLIST) $(BASE_DEF) flow/reduced_pins.tcl
else
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/pins.tcl flow/scan_swap.tcl flow/fixed_pins.tcl $(PIN_ORDER)
endif
PLACE_INPUTS := flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.stamp: $(firstword $(FLOORPLAN_INPUTS)) FORCE
	@scripts/stamp.sh $@ $(BUILD)/2_floorplan.odb $(FLOORPLAN_INPUTS) $(LAYOUT_SETUP) \
	  flow/floorplan.tcl flow/macros.tcl flow/grid.tcl

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp | $(LOGS) $(REPORTS)
	$(call pnr_stage,2_floorplan,floorplan) 2>&1 | tee $(LOGS)/2_floorplan.log

global_place: $(BUILD)/3_global_place.odb

$(BUILD)/3_global_place.stamp: $(BUILD)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/3_global_place.odb $< $(LAYOUT_SETUP) $(PLACE_INPUTS)

$(BUILD)/3_global_place.odb: $(BUILD)/3_global_place.stamp
	$(call pnr_stage,3_global_place,global_place) 2>&1 | tee $(LOGS)/3_global_place.log

$(BUILD)/3_global_place.def $(BUILD)/3_global_place.v: $(BUILD)/3_global_place.odb ;

place: $(BUILD)/4_place.odb

$(BUILD)/4_place.stamp: $(BUILD)/3_global_place.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/4_place.odb $< $(LAYOUT_SETUP) \
	  flow/place.tcl flow/reports.tcl

$(BUILD)/4_place.odb: $(BUILD)/4_place.stamp
	$(call pnr_stage,4_place,place) 2>&1 | tee $(LOGS)/4_place.log

$(BUILD)/4_place.def: $(BUILD)/4_place.odb ;

cts: $(BUILD)/5_cts.odb

$(BUILD)/5_cts.stamp: $(BUILD)/4_place.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/5_cts.odb $< $(LAYOUT_SETUP) flow/corners.tcl \
	  flow/cts.tcl flow/checks.tcl flow/reports.tcl

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.stamp
	$(call pnr_stage,5_cts,cts) 2>&1 | tee $(LOGS)/5_cts.log

$(BUILD)/5_cts.def $(BUILD)/5_cts.v: $(BUILD)/5_cts.odb ;

global_route: $(BUILD)/6_global_route.odb

$(BUILD)/6_global_route.stamp: $(BUILD)/5_cts.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/6_global_route.odb $< $(LAYOUT_SETUP) flow/corners.tcl \
	  flow/global_route.tcl flow/macro_hold.tcl flow/checks.tcl flow/reports.tcl

$(BUILD)/6_global_route.odb: $(BUILD)/6_global_route.stamp
	$(call pnr_stage,6_global_route,global_route) 2>&1 | tee $(LOGS)/6_global_route.log

route: $(BUILD)/7_route.odb

$(BUILD)/7_route.stamp: $(BUILD)/6_global_route.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/7_route.odb $< $(LAYOUT_SETUP) flow/corners.tcl \
	  flow/detail_route.tcl

$(BUILD)/7_route.odb: $(BUILD)/7_route.stamp
	$(call pnr_stage,7_route,detail_route) 2>&1 | tee $(LOGS)/7_route.log

hold_eco: $(BUILD)/7_hold_eco.odb

$(BUILD)/7_hold_eco.stamp: $(BUILD)/7_route.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/7_hold_eco.odb $< $(BUILD)/7_route.spef $(LAYOUT_SETUP) \
	  flow/corners.tcl flow/hold_eco.tcl flow/macro_hold.tcl

$(BUILD)/7_hold_eco.odb: $(BUILD)/7_hold_eco.stamp
	$(call pnr_stage,7_hold_eco,hold_eco) 2>&1 | tee $(LOGS)/7_hold_eco.log

# ----------------------------------------------------------------------------
# Spares: release 1.3's spare plan, as the ECO stage on the routed layout
# after hold repair, as release 1.3 placed them
# ----------------------------------------------------------------------------

$(BUILD)/7_eco.stamp: $(BUILD)/7_hold_eco.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/7_eco.odb $< $(SPARE_PLAN) eco/release-1.3/report_groups.tcl \
	  $(LAYOUT_SETUP) flow/corners.tcl flow/extract.tcl flow/eco.tcl

$(BUILD)/7_eco.odb: $(BUILD)/7_eco.stamp | $(REPORTS)
	ROUTED_DB=$(BUILD)/7_hold_eco.odb SPEF_FILE=$(BUILD)/7_hold_eco.spef \
	  $(call pnr_script,flow/extract.tcl) 2>&1 | tee $(LOGS)/7_hold_eco_extract.log
	START_DB=$(BUILD)/7_hold_eco.odb START_SPEF=$(BUILD)/7_hold_eco.spef \
	  ECO_NAME=grade-$(GRADE) ECO_SCRIPT=$(SPARE_PLAN) ECO_GROUPS=eco/release-1.3/report_groups.tcl \
	  $(call pnr_stage,7_eco,eco) 2>&1 | tee $(LOGS)/7_eco.log

final: $(BUILD)/8_final.gds

ROUTED := $(BUILD)/7_eco.odb

$(BUILD)/8_final.stamp: $(ROUTED) FORCE
	@scripts/stamp.sh $@ $(BUILD)/8_final.odb $< $(LAYOUT_SETUP) flow/corners.tcl \
	  flow/finish.tcl flow/checks.tcl flow/reports.tcl

$(BUILD)/8_final.odb: $(BUILD)/8_final.stamp
	ROUTED_DB=$(ROUTED) $(call pnr_stage,8_final,finish) 2>&1 | tee $(LOGS)/8_final.log

$(BUILD)/8_final.def $(BUILD)/8_final.v: $(BUILD)/8_final.odb ;

# GDS of the final DEF with the cells' layouts; the SRAMs stay black boxes
PLATFORM := $(FLOW_HOME)/platforms/asap7

$(BUILD)/8_final.gds: $(BUILD)/8_final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --lyt $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(LEFS)) \
	  $(addprefix --gds ,$(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_[LR]_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds)) \
	  --black-box fakeram_256x128 --black-box fakeram7_64x256 --out $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Equivalence of the globally placed netlist, scan stitched, with the RTL
equiv: $(BUILD)/equiv/pass

$(BUILD)/equiv.stamp: $(BUILD)/3_global_place.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/equiv/pass $(BUILD)/3_global_place.v $(RTL) $(EQUIV_RUN) flow/settings.tcl

$(BUILD)/equiv/pass: $(BUILD)/equiv.stamp
	rm -f $@
	$(EQUIV_RUN) $(BUILD)/equiv $(BUILD)/3_global_place.v $(BUILD)/stages $(RTL) 2>&1 | tee $(LOGS)/equiv.log
	touch $@

# Floorplan and scan targets on a placed layout (default: the CI's)
CHECK_DEF ?= $(BUILD)/3_global_place.def

check-floorplan: $(CHECK_DEF)
	DEF_FILE=$(CHECK_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on a layout with known faults
check-floorplan-fails: $(CHECK_DEF)
	! DEF_FILE=$(CHECK_DEF) FAULTS=tests/cases/floorplan_faults.tcl \
	  openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_fails.log
	grep -q "director pair is MY and MX" $(LOGS)/check_floorplan_fails.log
	grep -q "bank 3 channel is 22.000 um" $(LOGS)/check_floorplan_fails.log
	grep -q "pin bp_tx_data\[0\] .* reduced east edge" $(LOGS)/check_floorplan_fails.log
	grep -q "chain .*: 0 scan inputs" $(LOGS)/check_floorplan_fails.log
	grep -q "SLVT cells are .* over 28 %" $(LOGS)/check_floorplan_fails.log

# The reduced outline's pins must fail against the base's when a north pin
# has moved and two east pins have traded places
check-reduced-fails: $(CHECK_DEF)
	! DEF_FILE=$(CHECK_DEF) FAULTS=tests/cases/reduced_faults.tcl \
	  openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_reduced_fails.log
	grep -q "pin bp_rx_data\[5\] lies at" $(LOGS)/check_reduced_fails.log
	grep -q "pin verdict_data\[0\] lies at" $(LOGS)/check_reduced_fails.log
	grep -q "pin verdict_data\[1\] lies at" $(LOGS)/check_reduced_fails.log

# Clock trees at the slow and the fast corner, on the clock tree stage's
# layout with estimated wires, or on CLOCK_DEF with the SPEF files of SPEF_DIR
CLOCK_DEF ?= $(BUILD)/5_cts.def

check-clocks: $(CLOCK_DEF)
	DEF_FILE=$(CLOCK_DEF) openroad -no_splash -exit scripts/check_clocks.tcl 2>&1 | tee $(LOGS)/check_clocks.log

# The check must fail on a tree with late registers, and on one with a macro
# clocked beyond the insertion delay limit
check-clocks-fails: $(CLOCK_DEF)
	! DEF_FILE=$(CLOCK_DEF) FAULTS=tests/cases/clock_faults.tcl \
	  openroad -no_splash -exit scripts/check_clocks.tcl 2>&1 | tee $(LOGS)/check_clocks_fails.log
	grep -q "clk skew is .* at the fast corner, over 80 ps" $(LOGS)/check_clocks_fails.log
	! DEF_FILE=$(CLOCK_DEF) FAULTS=tests/cases/macro_clock_faults.tcl \
	  openroad -no_splash -exit scripts/check_clocks.tcl 2>&1 | tee $(LOGS)/check_macro_clocks_fails.log
	grep -q "clk insertion delay is .* at the slow corner, over 350 ps, at u_director.u_table0.u_macro/clk" \
	  $(LOGS)/check_macro_clocks_fails.log

# Scan shift through every chain, and known outputs after reset, on the
# netlist of the last stage that CI reaches, or on SCAN_NETLIST
SCAN_NETLIST ?= $(BUILD)/3_global_place.v
SCAN_BUILD   := $(BUILD)/scan-sim

scan-shift: $(SCAN_NETLIST)
	mkdir -p $(SCAN_BUILD)
	python3 scripts/scan_shift.py $< --out $(SCAN_BUILD)/shift --simulator $(SCAN_SIM) 2>&1 | tee $(SCAN_BUILD)/shift.log

# The shift check must fail on a netlist with cut, swapped and disabled chains
scan-shift-fails: $(SCAN_NETLIST)
	mkdir -p $(SCAN_BUILD)
	! python3 scripts/scan_shift.py $< --out $(SCAN_BUILD)/faults --faults tests/cases/scan_faults.txt \
	  --simulator $(SCAN_SIM) 2>&1 | tee $(SCAN_BUILD)/faults.log
	grep -q "chain 3 is open after 399 flops" $(SCAN_BUILD)/faults.log
	grep -q "chain 2 of clk holds .* of 'bp_clk' at flop 100" $(SCAN_BUILD)/faults.log
	grep -q "FAIL chain 2: .* bits wrong" $(SCAN_BUILD)/faults.log
	grep -q "FAIL chain 7: .* bits wrong, [1-9][0-9]* of them X or Z" $(SCAN_BUILD)/faults.log
	grep -q "FAIL chain 15: .* bits wrong" $(SCAN_BUILD)/faults.log

xcheck: $(SCAN_NETLIST)
	mkdir -p $(SCAN_BUILD)
	$(XCHECK_RUN) $(SCAN_BUILD)/xcheck $< 2>&1 | tee $(SCAN_BUILD)/xcheck.log

# The shift check must fail where a flop outside the chains is not tied off
scan-shift-spares-fails: $(SCAN_NETLIST)
	mkdir -p $(SCAN_BUILD)
	! python3 scripts/scan_shift.py $< --out $(SCAN_BUILD)/spare-faults --faults tests/cases/spare_scan_faults.txt \
	  --simulator $(SCAN_SIM) 2>&1 | tee $(SCAN_BUILD)/spare_faults.log
	grep -q "spare_c000_sdfh_0 is in no chain, and its SE not tied low" $(SCAN_BUILD)/spare_faults.log

# The reset check must fail when the core reset is never asserted
xcheck-fails: $(SCAN_NETLIST)
	mkdir -p $(SCAN_BUILD)
	! $(XCHECK_RUN) $(SCAN_BUILD)/xcheck-no-reset $< +no_core_reset 2>&1 | tee $(SCAN_BUILD)/xcheck_fails.log
	grep -q "^unknown desc_ready" $(SCAN_BUILD)/xcheck_fails.log
	grep -q "^unknown verdict_valid" $(SCAN_BUILD)/xcheck_fails.log

# ----------------------------------------------------------------------------
# CI: synthesis, floorplan and global placement with their checks, the placed
# DEF for the early sign-off, equivalence and the floorplan check
# ----------------------------------------------------------------------------

ci-flow: $(BUILD)/3_global_place.def
	$(MAKE) equiv
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails
	$(MAKE) scan-shift
	$(MAKE) scan-shift-fails
	$(MAKE) xcheck
	$(MAKE) xcheck-fails

# ----------------------------------------------------------------------------
# Bench and sign-off
# ----------------------------------------------------------------------------

# Every core of the machine, since a sign-off run is the only job. Mutants
# are most of CI's time and share the cores out run by run.
SIGNOFF_CORES  := $(shell nproc)
SIGNOFF_LEVEL  := $(DESIGN)$(if $(filter $(GRADE_FAST),$(GRADE)),_$(GRADE))$(SUFFIX)
SIGNOFF_CONFIG := signoff/$(SIGNOFF_LEVEL).toml
SIGNOFF_OUT    := build/signoff/$(SIGNOFF_LEVEL)

# Every bench run in the four-state simulator
sim:
	$(SIM_RUN) build/sim

# Lock, design, bench, mutants and coverage of the release's sources; each
# run gets its own folder, since a run empties the one it writes
function: $(GRADE_SRC)/design_root.json
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff/function -j $(SIGNOFF_CORES)

# Constraints and taps in every mode on the globally placed layout
early: $(BUILD)/3_global_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early$(if $(GRADE),-$(GRADE)) -j $(SIGNOFF_CORES)

# The reduced outline's floorplan and global placement with its checks
ci-reduced: $(BUILD)/3_global_place.def
	$(MAKE) global_place VARIANT=reduced
	$(MAKE) check-floorplan VARIANT=reduced
	$(MAKE) check-reduced-fails VARIANT=reduced

# ----------------------------------------------------------------------------
# The releases' changes. The RTL and bench changes stand as patches in eco/,
# applied to a copy of the sources, so that the frozen RTL stays as it is.
# The copy has a design description of its own, with the paths of its
# sources.
# ----------------------------------------------------------------------------

CHANGE_BUILD ?= build/release-1.7
ECO_SRC      := $(CHANGE_BUILD)/source

eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb models tools design.json $(ECO_SRC)/
	for change in $(CHANGES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$change/rtl.patch && \
	  patch -s -p1 -d $(ECO_SRC) < $$change/tb.patch || exit 1; \
	done
	python3 scripts/design_copy.py design.json $(ECO_SRC) > $(ECO_SRC)/design_root.json

# Every bench run on the changed sources
eco-sim: eco-source
	cd $(ECO_SRC) && $(SIM_RUN) ../sim

# The changed bench must fail on the RTL before the change (the frozen RTL
# with the earlier releases' changes), in the release's new tests, with the
# messages that the release's fails.txt lists (a log and a pattern a line)
ECO_OLD := $(CHANGE_BUILD)/frozen

eco-sim-fails:
	rm -rf $(ECO_OLD)
	mkdir -p $(ECO_OLD)
	cp -r rtl tb models tools design.json $(ECO_OLD)/
	for change in $(filter-out $(CHANGE_DIR),$(CHANGES)); do \
	  patch -s -p1 -d $(ECO_OLD) < $$change/rtl.patch || exit 1; \
	done
	for change in $(CHANGES); do \
	  patch -s -p1 -d $(ECO_OLD) < $$change/tb.patch || exit 1; \
	done
	! (cd $(ECO_OLD) && $(SIM_RUN) ../sim-frozen $(CHANGE_TESTS))
	while read -r log pattern; do \
	  grep -q "$$pattern" $(CHANGE_BUILD)/sim-frozen/$$log || { echo "not seen in $$log: $$pattern"; exit 1; }; \
	done < $(CHANGE_FAILS)

# Directed mutants of the release's change, each a patch of the changed
# sources in tests/cases, which the bench runs must all catch; the check
# must report a patch that changes only a comment as surviving
eco-mutants: eco-source
	status=0; \
	for patch in $(ECO_MUTANTS)/*.patch; do \
	  name=$$(basename $$patch .patch); \
	  copy=$(CHANGE_BUILD)/mutants/$$name; \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/models $(ECO_SRC)/tools $(ECO_SRC)/design.json $$copy/; \
	  if ! patch -s -p1 -d $$copy < $$patch; then \
	    echo "ERROR    $$name: the patch does not apply"; \
	    status=1; \
	  elif (cd $$copy && $(SIM_RUN) ../$$name-sim $(ECO_MUTANT_RUNS) > ../$$name.log 2>&1); then \
	    echo "SURVIVED $$name"; \
	    status=1; \
	  else \
	    echo "caught   $$name: $$(grep -c '^FAIL' $(CHANGE_BUILD)/mutants/$$name.log) runs fail"; \
	  fi; \
	done; \
	exit $$status

eco-mutants-fails:
	mkdir -p $(CHANGE_BUILD)
	! $(MAKE) eco-mutants ECO_MUTANTS=tests/cases/release-1.2-no-mutant 2>&1 | tee $(CHANGE_BUILD)/mutants-fails.log
	grep -q "^SURVIVED comment_only" $(CHANGE_BUILD)/mutants-fails.log

# ----------------------------------------------------------------------------
# Listed misses. Each row of the release's misses.txt names a key of
# signoff/pending, the make target of the check that misses and a line of
# its output. Every such target must still fail with that line, so that a
# miss that has closed is seen and its row taken off. The fault case has a
# key without a row, a check that passes and a line not printed.
# ----------------------------------------------------------------------------

misses:
	python3 scripts/known_misses.py $(CHANGE_DIR)/misses.txt signoff/pending

misses-fails: | $(CHANGE_BUILD)
	! python3 scripts/known_misses.py tests/cases/misses/misses.txt tests/cases/misses/pending \
	  > $(CHANGE_BUILD)/misses-fails.log
	grep -q "no_row: no row in tests/cases/misses/pending" $(CHANGE_BUILD)/misses-fails.log
	grep -q "closed: .* passes, so the miss has closed" $(CHANGE_BUILD)/misses-fails.log
	grep -q "moved: .* failed without printing" $(CHANGE_BUILD)/misses-fails.log
	! python3 scripts/latency_target.py tests/cases/misses/no_figure.txt > $(CHANGE_BUILD)/latency-fails.log
	grep -q "no burst_latency_cycles figure" $(CHANGE_BUILD)/latency-fails.log

$(CHANGE_BUILD):
	mkdir -p $@

# Latency of new flows offered in every cycle against the 10-cycle target,
# from the bench's one_bank run on the release's sources
latency-target: eco-source
	rm -rf $(CHANGE_BUILD)/latency
	-cd $(ECO_SRC) && $(SIM_RUN) ../latency test=one_bank
	python3 scripts/latency_target.py $(CHANGE_BUILD)/latency/test-one_bank.log

# The 1.2 GHz grade's synthesis, both outlines' global placement with their
# checks, and its constraints on the placed base layout
ci-grade:
	$(MAKE) ci-flow GRADE=$(GRADE_FAST)
	$(MAKE) ci-reduced GRADE=$(GRADE_FAST)
	$(MAKE) early GRADE=$(GRADE_FAST)

# The landing checks
ci: sim eco-sim eco-sim-fails eco-mutants eco-mutants-fails function check-spares-fails misses misses-fails \
    ci-flow ci-reduced early ci-grade

# The whole sign-off of one grade: both outlines laid out from the sources,
# then signed off, each followed by the project's own checks, and the pin
# order of both. Every part runs, and the target fails if any of them
# failed. The parts run as jobs of their own, so that a signal to this
# recipe stops them too instead of leaving them to run on unseen. The log
# ends with the exit status. make signoff takes the 1.1 GHz grade and make
# grade-signoff the 1.2 GHz grade.
SIGNOFF_SIDE_CORES := 7

# The sub-makes go through a variable of their own, so that make -n prints
# the recipe instead of running it and the sign-offs that it starts
grade_make = $(MAKE)

define grade_signoff
	status=0; jobs=""; \
	stop() { \
	  echo "make $(1): stopped by SIG$$1, stopping jobs $$jobs"; \
	  for job in $$jobs; do kill -TERM -- -$$job 2> /dev/null; done; \
	  wait; \
	  echo "make $(1): exit status $$2"; \
	  exit $$2; \
	}; \
	trap 'stop TERM 143' TERM; trap 'stop INT 130' INT; trap 'stop HUP 129' HUP; \
	mkdir -p build/grade-$(2); \
	setsid $(grade_make) global_place GRADE=$(2) > build/grade-$(2)/global-place.log 2>&1 & place=$$!; \
	jobs="$$place"; \
	wait $$place || status=1; \
	tail -n 3 build/grade-$(2)/global-place.log; \
	setsid $(grade_make) signoff-outline GRADE=$(2) SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) \
	  > build/grade-$(2)/signoff-base.log 2>&1 & base=$$!; \
	setsid $(grade_make) signoff-outline GRADE=$(2) VARIANT=reduced SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) \
	  > build/grade-$(2)/signoff-reduced.log 2>&1 & reduced=$$!; \
	jobs="$$base $$reduced"; \
	wait $$base || status=1; \
	wait $$reduced || status=1; \
	tail -n 40 build/grade-$(2)/signoff-base.log build/grade-$(2)/signoff-reduced.log; \
	$(grade_make) check-pin-order GRADE=$(2) || status=1; \
	$(grade_make) check-pin-order-fails GRADE=$(2) || status=1; \
	echo "make $(1): exit status $$status"; \
	exit $$status
endef

signoff:
	$(call grade_signoff,signoff,1100)

grade-signoff:
	$(call grade_signoff,grade-signoff,$(GRADE_FAST))

# The release bars of one grade's levels on both routed outlines, after
# its sign-off has recorded their figures
define grade_release
	mkdir -p build/signoff/$(1)-release
	status=0; \
	signoff run signoff/$(1).toml --release --out build/signoff/$(1)-release/$(DESIGN) \
	  -j $(SIGNOFF_SIDE_CORES) > build/signoff/$(1)-release/$(DESIGN).log 2>&1 & base=$$!; \
	signoff run signoff/$(1)_reduced.toml --release --out build/signoff/$(1)-release/$(DESIGN)_reduced \
	  -j $(SIGNOFF_SIDE_CORES) > build/signoff/$(1)-release/$(DESIGN)_reduced.log 2>&1 || status=1; \
	wait $$base || status=1; \
	tail -n 40 build/signoff/$(1)-release/$(DESIGN).log build/signoff/$(1)-release/$(DESIGN)_reduced.log; \
	exit $$status
endef

release:
	$(call grade_release,$(DESIGN))

grade-release:
	$(call grade_release,$(DESIGN)_$(GRADE_FAST))

# Endpoints under the closure margin by path group on a stage's layout:
# estimated wires up to placement, global routes, or extracted wires
SLACK_STAGE ?= 4_place
SLACK_SPEF   = $(wildcard $(BUILD)/$(SLACK_STAGE).spef)

group-slack: $(BUILD)/$(SLACK_STAGE).odb | $(REPORTS)
	STAGE_DB=$< REPORT=$(REPORTS)/$(SLACK_STAGE)_groups.txt GROUP_FILE=scripts/plan_groups.tcl \
	  $(if $(SLACK_SPEF),SPEF_FILE=$(SLACK_SPEF)) $(if $(filter 6_global_route,$(SLACK_STAGE)),GLOBAL_ROUTED=1) \
	  $(call pnr_script,scripts/group_slack.tcl) 2>&1 | tee $(LOGS)/$(SLACK_STAGE)_groups.log
	cat $(REPORTS)/$(SLACK_STAGE)_groups.txt

# Hold buffers of the routed layout by the class of pin that they pad, with
# each class's hold slack at the fast corner without them
hold-buffers: $(BUILD)/8_final.def
	DEF_FILE=$< REPORT=$(REPORTS)/hold_buffers.txt \
	  openroad -no_splash -exit scripts/hold_buffers.tcl 2>&1 | tee $(LOGS)/hold_buffers.log

signoff-outline: $(BUILD)/8_final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) --record 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/8_final.def || status=1; \
	$(MAKE) check-clocks CLOCK_DEF=$(BUILD)/8_final.def SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) check-clocks-fails CLOCK_DEF=$(BUILD)/8_final.def SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/8_final.v || status=1; \
	$(MAKE) scan-shift-spares-fails SCAN_NETLIST=$(BUILD)/8_final.v || status=1; \
	$(MAKE) xcheck SCAN_NETLIST=$(BUILD)/8_final.v || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) check-views-fails || status=1; \
	$(MAKE) hold-buffers || status=1; \
	$(MAKE) check-spares || status=1; \
	$(MAKE) check-spare-flops-fails || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views: abstract, timing views at SS and FF, netlist, parasitics,
# constraints and GDS. Each timing view is written in a session of its own.
# ----------------------------------------------------------------------------

VIEWS := $(BUILD)/views

views: $(VIEWS)/fdu.lef $(VIEWS)/fdu_SS.lib $(VIEWS)/fdu_FF.lib $(BUILD)/8_final.gds
	cp $(BUILD)/8_final.gds $(VIEWS)/fdu.gds
	cp $(BUILD)/8_final.v $(VIEWS)/fdu.v
	cp $(BUILD)/8_final.spef $(VIEWS)/fdu.spef
	cp $(FUNC_SDC) constraints/fdu_shift.sdc $(VIEWS)/
	$(MAKE) check-views

$(VIEWS)/fdu_%.lib: $(BUILD)/8_final.odb flow/views.tcl $(FUNC_SDC) | $(LOGS)
	VIEWS_DIR=$(VIEWS) $(call pnr_views,$*) 2>&1 | tee $(LOGS)/views_$*.log

$(VIEWS)/fdu.lef: $(VIEWS)/fdu_SS.lib

# Port timing table of the integration guide, from both outlines' views
port-timing:
	python3 scripts/port_timing.py --base $(BASE)/views --reduced $(BASE)_reduced/views

check-views:
	python3 scripts/check_views.py --def $(BUILD)/8_final.def --lef $(VIEWS)/fdu.lef \
	  --slow $(VIEWS)/fdu_SS.lib --fast $(VIEWS)/fdu_FF.lib

# The check must fail on an abstract that lacks a pin and on a fast view
# that holds the slow corner's delays
check-views-fails:
	sed '/^ *PIN desc_valid$$/,/^ *END desc_valid$$/d' $(VIEWS)/fdu.lef > $(VIEWS)/fault.lef
	! python3 scripts/check_views.py --def $(BUILD)/8_final.def --lef $(VIEWS)/fault.lef \
	  --slow $(VIEWS)/fdu_SS.lib --fast $(VIEWS)/fdu_SS.lib 2>&1 | tee $(LOGS)/check_views_fails.log
	grep -q "pin desc_valid is missing from the abstract" $(LOGS)/check_views_fails.log
	grep -q "outputs are not faster in the fast view" $(LOGS)/check_views_fails.log

# ----------------------------------------------------------------------------
# Pin order of both outlines, committed as doc/pin_order.txt. The check
# writes it again from the routed layouts and compares.
# ----------------------------------------------------------------------------

PIN_ORDER_DEFS = --base $(BASE)/8_final.def --reduced $(BASE)_reduced/8_final.def

pin-order:
	python3 scripts/pin_order.py $(PIN_ORDER_DEFS) --out doc/pin_order.txt

check-pin-order:
	python3 scripts/pin_order.py $(PIN_ORDER_DEFS) --out $(BASE)/pin_order.txt
	diff doc/pin_order.txt $(BASE)/pin_order.txt

# The comparison must fail when two east pins trade places
check-pin-order-fails:
	sed -e 's/ verdict_data\[97\] / verdict_data[X] /; s/ verdict_data\[98\] / verdict_data[97] /; s/ verdict_data\[X\] / verdict_data[98] /' \
	  doc/pin_order.txt > $(BASE)/pin_order_fault.txt
	python3 scripts/pin_order.py $(PIN_ORDER_DEFS) --out $(BASE)/pin_order.txt
	! diff $(BASE)/pin_order_fault.txt $(BASE)/pin_order.txt

# ----------------------------------------------------------------------------
# Spare cells: count by type and region, and the largest distance from a
# standard cell to a spare of each type, which the plan bounds
# ----------------------------------------------------------------------------

SPARE_DISTANCE := 20

check-spares: $(BUILD)/8_final.def | $(REPORTS)
	python3 scripts/spare_report.py --def $< $(addprefix --lef ,$(LEFS)) --distance $(SPARE_DISTANCE) \
	  --out $(REPORTS)/spares.txt

# The check must fail on a layout whose only cluster lacks a tie-high cell
# and lies far from a cell
check-spares-fails: | $(LOGS)
	! python3 scripts/spare_report.py --def tests/cases/spare_faults.def $(addprefix --lef ,$(LEFS)) \
	  --distance $(SPARE_DISTANCE) 2>&1 | tee $(LOGS)/check_spares_fails.log
	grep -q "u_verdict_queue.far_cell lies .* um from the nearest spare flip-flop, over 20 um" $(LOGS)/check_spares_fails.log
	grep -q "no spare tie-high" $(LOGS)/check_spares_fails.log
	grep -q "^  spare_c000_nand2_0 .* fix_net" $(LOGS)/check_spares_fails.log
	! grep -q "u_input.near_cell lies" $(LOGS)/check_spares_fails.log

# The floorplan and the clock check must fail where a spare flip-flop is
# taken off its tie net
check-spare-flops-fails: $(BUILD)/8_final.def | $(LOGS)
	! DEF_FILE=$< FAULTS=tests/cases/spare_flop_faults.tcl \
	  openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_spare_flops_floorplan.log
	grep -q "check failed: .* of .* scan flops are in chains" $(LOGS)/check_spare_flops_floorplan.log
	! DEF_FILE=$< FAULTS=tests/cases/spare_flop_faults.tcl SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  openroad -no_splash -exit scripts/check_clocks.tcl 2>&1 | tee $(LOGS)/check_spare_flops_clocks.log
	grep -q "check failed: 1 of .* registers are clocked by no clock" $(LOGS)/check_spare_flops_clocks.log

# ----------------------------------------------------------------------------
# Pictures of the routed layout: floorplan with cell density, and routing
# ----------------------------------------------------------------------------

image: $(BUILD)/8_final.def
	$(PYTHON_EXE) scripts/floorplan_image.py --def $< --regions $(BUILD)/4_place.def \
	  $(addprefix --lef ,$(LEFS)) --out $(BUILD)/floorplan.png
	DEF_FILE=$< IMAGE_FILE=$(BUILD)/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl

clean:
	rm -rf $(BUILD)
