# ----------------------------------------------------------------------------
# Makefile  FDU flow from RTL to a placed layout
# ----------------------------------------------------------------------------

include tools/tools.mk
include murphi/model.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN   := fdu
BUILD    := build/$(DESIGN)
REPORTS  := $(BUILD)/reports
LOGS     := $(BUILD)/logs
RTL      := $(shell python3 scripts/rtl_files.py)
FUNC_SDC := constraints/fdu_func.sdc
LEFS      = $(shell tclsh <<< 'source flow/settings.tcl; puts [concat $$cell_lefs $$macro_lefs]')

export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(REPORTS)
export SDC_FILE    := $(FUNC_SDC)
export STAMP_TEXT  := $(TOOL_VERSIONS)

LAYOUT_SETUP := flow/settings.tcl flow/libraries.tcl $(FUNC_SDC) $(PNR_HOOK)

.PHONY: all synth floorplan global_place place ci-flow equiv check-floorplan \
        check-floorplan-fails image clean FORCE sim function early ci

all: place

$(LOGS) $(REPORTS):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Stages. Each saves its result and runs again only when the content of one
# of its inputs changed, as its stamp records.
# ----------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.stamp: FORCE
	@scripts/stamp.sh $@ $(BUILD)/1_synth.v $(RTL) tools/synth.tcl flow/settings.tcl $(FUNC_SDC)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp | $(LOGS) $(REPORTS)
	rm -rf $(BUILD)/stages
	$(SYNTH_RUN) $(RTL) 2>&1 | tee $(LOGS)/1_synth.log
	python3 scripts/unit_cells.py $@ $(LEFS) | tee $(REPORTS)/1_synth_units.txt

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@scripts/stamp.sh $@ $(BUILD)/2_floorplan.odb $< $(LAYOUT_SETUP) \
	  flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(call pnr_stage,2_floorplan,floorplan) 2>&1 | tee $(LOGS)/2_floorplan.log

global_place: $(BUILD)/3_global_place.odb

$(BUILD)/3_global_place.stamp: $(BUILD)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/3_global_place.odb $< $(LAYOUT_SETUP) \
	  flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl

$(BUILD)/3_global_place.odb: $(BUILD)/3_global_place.stamp
	$(call pnr_stage,3_global_place,global_place) 2>&1 | tee $(LOGS)/3_global_place.log

$(BUILD)/3_global_place.def $(BUILD)/3_global_place.v: $(BUILD)/3_global_place.odb

place: $(BUILD)/4_place.odb

$(BUILD)/4_place.stamp: $(BUILD)/3_global_place.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/4_place.odb $< $(LAYOUT_SETUP) \
	  flow/place.tcl flow/reports.tcl

$(BUILD)/4_place.odb: $(BUILD)/4_place.stamp
	$(call pnr_stage,4_place,place) 2>&1 | tee $(LOGS)/4_place.log

$(BUILD)/4_place.def: $(BUILD)/4_place.odb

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

# ----------------------------------------------------------------------------
# CI: synthesis, floorplan and global placement with their checks, the placed
# DEF for the early sign-off, equivalence and the floorplan check
# ----------------------------------------------------------------------------

ci-flow: $(BUILD)/3_global_place.def
	$(MAKE) equiv
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails

# ----------------------------------------------------------------------------
# Bench and sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/fdu.toml
SIGNOFF_CORES  := 8

# Every bench run in the four-state simulator
sim:
	$(SIM_RUN) build/sim

# Lock, design, bench and mutants; each run gets its own folder, since a
# run empties the one it writes
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants \
	  --out build/signoff/function -j $(SIGNOFF_CORES)

# Constraints and taps in every mode on the globally placed layout
early: $(BUILD)/3_global_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early -j $(SIGNOFF_CORES)

# The landing checks
ci: sim function ci-flow early

# ----------------------------------------------------------------------------
# Picture of the placed layout
# ----------------------------------------------------------------------------

image: $(BUILD)/4_place.def
	DEF_FILE=$< IMAGE_FILE=$(BUILD)/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl

clean:
	rm -rf $(BUILD)
