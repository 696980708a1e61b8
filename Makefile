# Mapper slice: synthesis, floorplan, placement and their checks

DESIGN := mapper_slice
THREADS ?= 8
export THREADS

# Speed grade: the 900 MHz grade by default, GRADE=1ghz for the 1 GHz grade.
# A grade has its own build folder, constraints, settings, views and sign-off
# configuration; the RTL, testbench, outline and pins are shared.
GRADE ?=
ifeq ($(GRADE),)
GRADE_SUFFIX :=
GRADE_TITLE :=
CONSTRAINTS := constraints
VIEWS_DIR := views
else ifeq ($(GRADE),1ghz)
GRADE_SUFFIX := _1ghz
GRADE_TITLE := , 1 GHz grade
CONSTRAINTS := constraints/1ghz
VIEWS_DIR := views/1ghz
else
$(error GRADE is empty (900 MHz) or 1ghz, not '$(GRADE)')
endif
export GRADE
BUILD := build/$(DESIGN)$(GRADE_SUFFIX)
SIGNOFF_CONFIG := signoff/$(DESIGN)$(GRADE_SUFFIX).toml
export BUILD_DIR := $(BUILD)
export SDC_FILE := $(CONSTRAINTS)/func.sdc
CHECKS_DIR ?= build/checks$(GRADE_SUFFIX)

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

RTL := rtl/mapper_pkg.sv $(filter-out rtl/mapper_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON := flow/settings.tcl $(if $(GRADE),flow/settings_$(GRADE).tcl) flow/common.tcl tools/tools.mk

.PHONY: synth floorplan place flow-place check-floorplan picture equiv FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
flow-place: place check-floorplan

# Each stage depends on a stamp that holds the hash of its inputs, its command
# and the tool's version. The stamp is rewritten only when that hash changes,
# so a stage reruns when the content of an input changes, not its date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(2); echo '$(3)'; $(4); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1) inputs changed"; fi
endef

# synthesis
SYNTH_INPUTS := $(RTL) tools/synth.tcl $(SDC_FILE) tools/tools.mk
$(BUILD)/stamps/synth: FORCE
	$(call stamp,synthesis,$(SYNTH_INPUTS),$(SYNTH) $(THREADS),$(SYNTH_VERSION))

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	rm -rf $(BUILD)/stages
	$(SYNTH) $(BUILD) $(THREADS) $(RTL) 2>&1 | tee $(BUILD)/1_synth.log

# floorplan, scan swap, power grid and pins
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/spares.tcl flow/port_registers.tcl $(FLOW_COMMON) $(SDC_FILE)
$(BUILD)/stamps/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(PNR) $(THREADS),$(PNR_VERSION))

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

# global placement, scan stitching, repair and detailed placement
PLACE_INPUTS := $(BUILD)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC_FILE)
$(BUILD)/stamps/place: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,placement,$(PLACE_INPUTS),$(PNR) $(THREADS),$(PNR_VERSION))

$(BUILD)/3_place.odb: $(BUILD)/stamps/place
	$(PNR) flow/place.tcl 2>&1 | tee $(BUILD)/3_place.log

$(BUILD)/3_place.def $(BUILD)/3_place.v: $(BUILD)/3_place.odb

# the placed layout by default; the final one with FLOORPLAN_DEF=$(BUILD)/6_final.def
FLOORPLAN_DEF ?= $(BUILD)/3_place.def
check-floorplan: $(FLOORPLAN_DEF)
	DEF_FILE=$< $(PNR) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/reports/check_floorplan_$(notdir $(basename $<)).txt

picture: $(BUILD)/3_place.png
$(BUILD)/3_place.png: $(BUILD)/3_place.def flow/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

FORCE:

# clock tree, routing and hand-off; testbench and simulation checks
include tools/equiv.mk
-include flow/backend.mk
-include flow/handoff.mk
-include flow/eco.mk
-include tb/bench.mk
-include tools/sim.mk
-include tools/checks.mk
-include tools/unit.mk
-include tests/mutants/proof.mk

# every landing
.PHONY: ci signoff
ci:
	scripts/ci.sh

# the whole design from committed files to GDS, the own checks and sign-off
signoff:
	scripts/signoff.sh
