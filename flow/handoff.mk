# Hand-off views for chip integration, and the check of the timing models

HANDOFF := $(BUILD)/handoff
HANDOFF_FROM ?= $(BUILD)/6_final
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/pin_order.txt $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
HANDOFF_INPUTS := $(HANDOFF_FROM).def $(HANDOFF)/$(DESIGN).spef flow/handoff.tcl $(FLOW_COMMON)
HANDOFF_RUN = FINAL_DEF=$(HANDOFF_FROM).def SPEF_FILE=$(HANDOFF)/$(DESIGN).spef $(PNR) flow/handoff.tcl

# run_logged LOG, COMMAND: keeps the log, and shows its end on a failure
define run_logged
	@mkdir -p $(dir $(1))
	$(2) > $(1) 2>&1 || { tail -n 15 $(1); echo "FAIL: $(1)"; exit 1; }
endef

.PHONY: handoff check-models $(addprefix check-models-,$(HANDOFF_CORNERS))

handoff: $(HANDOFF_VIEWS)

# Parasitics are extracted by the open tool that sign-off runs, with the
# kit's rules, so that they equal sign-off's own. The router's extraction read
# about 15% more capacitance, which moved port arcs by up to 11 ps. The kit has
# one set of rules, so one file serves every corner.
$(HANDOFF)/$(DESIGN).spef: $(HANDOFF_FROM).def flow/handoff.tcl $(FLOW_COMMON)
	$(call run_logged,$(HANDOFF)/logs/extract.log,HANDOFF_CORNER=SS FINAL_DEF=$< SPEF_OUT=$@ \
	  openroad -no_splash -threads $(THREADS) -exit flow/handoff.tcl)

$(HANDOFF)/$(DESIGN).v: $(HANDOFF_FROM).v
	@mkdir -p $(@D)
	cp $< $@

# abstract and pin order
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/pin_order.txt &: $(HANDOFF_FROM).def flow/handoff.tcl $(FLOW_COMMON)
	$(call run_logged,$(HANDOFF)/logs/abstract.log,HANDOFF_CORNER=SS LEF_FILE=$(HANDOFF)/$(DESIGN).lef \
	  PIN_ORDER_FILE=$(HANDOFF)/pin_order.txt $(HANDOFF_RUN))

# timing models, one corner a session
$(HANDOFF)/$(DESIGN)_ss.lib: HANDOFF_CORNER := SS
$(HANDOFF)/$(DESIGN)_tt.lib: HANDOFF_CORNER := TT
$(HANDOFF)/$(DESIGN)_ff.lib: HANDOFF_CORNER := FF
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_INPUTS) constraints/views.sdc constraints/func.sdc
	$(call run_logged,$(HANDOFF)/logs/model_$*.log,HANDOFF_CORNER=$(HANDOFF_CORNER) HANDOFF_SDC=constraints/views.sdc \
	  LIBERTY_FILE=$@ $(HANDOFF_RUN))

# constraints by mode, with the port budgets' reference registers resolved
$(HANDOFF)/$(DESIGN)_%.sdc: constraints/%.sdc $(HANDOFF_INPUTS)
	$(call run_logged,$(HANDOFF)/logs/sdc_$*.log,HANDOFF_CORNER=SS HANDOFF_SDC=$< SDC_OUT=$@ $(HANDOFF_RUN))

# Each model against flat timing of the layout at its corner. The flat side is
# timed by the open timer that sign-off runs, from the DEF; the model side is
# the model placed in a wrapper, as the chip will time it.
CHECK_MODELS := $(HANDOFF)/check
check-models: $(addprefix check-models-,$(HANDOFF_CORNERS))

$(CHECK_MODELS)/flat_ss.tcl: MODEL_CORNER := SS
$(CHECK_MODELS)/flat_tt.tcl: MODEL_CORNER := TT
$(CHECK_MODELS)/flat_ff.tcl: MODEL_CORNER := FF
$(CHECK_MODELS)/flat_%.tcl: $(HANDOFF_FROM).def $(HANDOFF)/$(DESIGN).spef scripts/check_models.tcl \
    constraints/views.sdc constraints/func.sdc flow/settings.tcl
	$(call run_logged,$(CHECK_MODELS)/flat_$*.log,CHECK_STEP=flat MODEL_CORNER=$(MODEL_CORNER) \
	  DEF_FILE=$(HANDOFF_FROM).def SPEF_FILE=$(HANDOFF)/$(DESIGN).spef FLAT_TABLE=$@ \
	  openroad -no_splash -threads $(THREADS) -exit scripts/check_models.tcl)

check-models-ss: MODEL_CORNER := SS
check-models-tt: MODEL_CORNER := TT
check-models-ff: MODEL_CORNER := FF
$(addprefix check-models-,$(HANDOFF_CORNERS)): check-models-%: $(CHECK_MODELS)/flat_%.tcl $(HANDOFF)/$(DESIGN)_%.lib
	rm -f $(CHECK_MODELS)/model_$*.txt
	CHECK_STEP=model MODEL_CORNER=$(MODEL_CORNER) MODEL_FILE=$(HANDOFF)/$(DESIGN)_$*.lib FLAT_TABLE=$< \
	  REPORT_FILE=$(CHECK_MODELS)/model_$*.txt sta -no_splash -exit scripts/check_models.tcl
	@tail -n 1 $(CHECK_MODELS)/model_$*.txt | grep -qx PASS || { echo "FAIL: no passing report $(CHECK_MODELS)/model_$*.txt"; exit 1; }
