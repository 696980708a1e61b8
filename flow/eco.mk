# Metal-only changes on the released final layout: make eco-metal ECO=NAME
# (GRADE=1ghz for the 1 GHz grade), then make eco-signoff ECO=NAME.
#
# A change lives in eco/NAME/. Its folder build/mapper_slice[_1ghz]_eco_NAME/
# is a copy of the project with the change's RTL, model and case patches
# applied, and the cases regenerated, so that sign-off runs there with the
# locked testbench on the changed cases. Layout steps write to its build/.

ECO ?=
ECO_SOURCE ?= eco/$(ECO)
# patches and sign-off configuration, from another change for a planted fault
ECO_BASE ?= $(ECO_SOURCE)
ECO_DIR := build/$(DESIGN)$(GRADE_SUFFIX)_eco_$(ECO)
ECO_BUILD := $(ECO_DIR)/build
ECO_START_SUM := eco/start$(GRADE_SUFFIX).sha256
ECO_LEDGER := eco/ledger$(GRADE_SUFFIX).txt
ECO_CONFIG = $(DESIGN)-eco-$(notdir $(ECO_BASE))
ECO_FLOW := flow/eco_settings.tcl flow/settings.tcl flow/common.tcl tools/tools.mk
ECO_TREE := rtl model tb tests/cases constraints views doc/plan.rst design.json design_1ghz.json runs/signoff.csv \
  signoff/$(DESIGN).limits.toml signoff/$(DESIGN)_1ghz.limits.toml
ECO_LAYERS = $(shell sed -n 's/^set eco_layers {\(.*\)}/\1/p' flow/eco_settings.tcl)

.PHONY: eco-metal eco-start eco-tree eco-synth eco-change eco-change-dry eco-route eco-timing eco-equiv eco-scan eco-drc \
  eco-views eco-picture eco-signoff check-eco-name

check-eco-name:
	@test -n "$(ECO)" || { echo "give the change: make eco-metal ECO=NAME"; exit 1; }
	@test -f $(ECO_SOURCE)/change.tcl || { echo "no change script $(ECO_SOURCE)/change.tcl"; exit 1; }

eco-metal: check-eco-name $(ECO_BUILD)/8_eco.gds $(ECO_BUILD)/8_eco.v eco-equiv eco-scan eco-timing eco-views eco-picture

# The start is the grade's final layout as make builds it. It must be the
# released one byte for byte, or the change's masks would fit no base layers
# that were made.
eco-start: $(ECO_BUILD)/start.def
$(ECO_BUILD)/start.def: $(BUILD)/6_final.def $(ECO_START_SUM) | check-eco-name
	@mkdir -p $(@D)
	@built=$$(sha256sum < $< | cut -d' ' -f1); released=$$(cut -d' ' -f1 $(ECO_START_SUM)); \
	  if [ "$$built" != "$$released" ]; then \
	  echo "FAIL: $< is not release 1.2's final layout (sha256 $${built:0:16}..., $(ECO_START_SUM) holds $${released:0:16}...)"; \
	  exit 1; fi
	cp $< $@

# the project copy with the change's patches and its regenerated cases
ECO_TREE_INPUTS = $(shell find $(ECO_TREE) $(ECO_BASE) -type f | sort)
$(ECO_DIR)/stamps/tree: FORCE | check-eco-name
	$(call stamp,change tree,$(ECO_TREE_INPUTS),$(ECO_SOURCE),true)

eco-tree: $(ECO_DIR)/.tree
$(ECO_DIR)/.tree: $(ECO_DIR)/stamps/tree
	rm -rf $(addprefix $(ECO_DIR)/,rtl model tb tests constraints views doc signoff runs design.json design_1ghz.json)
	mkdir -p $(ECO_DIR)/tests $(ECO_DIR)/signoff $(ECO_DIR)/runs $(ECO_DIR)/doc
	cp -r rtl model tb constraints views design.json design_1ghz.json $(ECO_DIR)/
	cp doc/plan.rst $(ECO_DIR)/doc/
	cp -r tests/cases $(ECO_DIR)/tests/
	cp signoff/*.limits.toml $(ECO_BASE)/$(ECO_CONFIG).toml $(ECO_DIR)/signoff/
	cp runs/signoff.csv $(ECO_DIR)/runs/
	patch -s -p1 -d $(ECO_DIR) < $(ECO_BASE)/rtl.patch
	patch -s -p1 -d $(ECO_DIR) < $(ECO_BASE)/model.patch
	cd $(ECO_DIR) && python3 model/make_cases.py > build_cases.log
	touch $@

# the changed RTL, synthesized as the reference of the equivalence checks
ECO_RTL = $(addprefix $(ECO_DIR)/,$(RTL))
eco-synth: $(ECO_BUILD)/1_synth.v
$(ECO_BUILD)/1_synth.v: $(ECO_DIR)/.tree tools/synth.tcl $(SDC_FILE)
	rm -rf $(ECO_BUILD)/stages
	$(SYNTH) $(ECO_BUILD) $(THREADS) $(ECO_RTL) > $(ECO_BUILD)/1_synth.log 2>&1 || { tail -n 15 $(ECO_BUILD)/1_synth.log; exit 1; }

# the gate-level change on the start, with the spares it takes
ECO_CHANGE_RUN = ECO_SCRIPT=$(ECO_SOURCE)/change.tcl ECO_LEDGER=$(ECO_LEDGER) $(PNR) flow/eco_change.tcl
eco-change: $(ECO_BUILD)/7_change.def
$(ECO_BUILD)/7_change.def: $(ECO_BUILD)/start.def $(ECO_SOURCE)/change.tcl flow/eco_change.tcl $(ECO_LEDGER) $(ECO_FLOW)
	ECO_START=$< ECO_OUT=$(ECO_BUILD) $(ECO_CHANGE_RUN) > $(ECO_BUILD)/7_change.log 2>&1 || { tail -n 15 $(ECO_BUILD)/7_change.log; exit 1; }
	grep -E '^(spare|scan|changed nets)' $(ECO_BUILD)/7_change.log

# dry run on any layout, for CI: every query resolves and every spare is found
ECO_DRY_DEF ?= $(BUILD)/3_place.def
eco-change-dry: check-eco-name $(ECO_DRY_DEF)
	ECO_DRY_RUN=1 ECO_START=$(ECO_DRY_DEF) ECO_OUT=$(ECO_BUILD) $(ECO_CHANGE_RUN) 2>&1 | grep -E '^(spare|scan|changed nets|dry run|FLOW ERROR)'; \
	  test $${PIPESTATUS[0]} -eq 0

# routing of the changed nets only: each keeps the wires that still lead to
# its pins, and the router adds the rest. The result is spliced into the
# changed DEF and compared with the start: no cell added, removed, moved or
# resized, and no other net touched.
eco-route: $(ECO_BUILD)/8_eco.def
$(ECO_BUILD)/8_eco.def: $(ECO_BUILD)/7_change.def flow/eco_route.tcl scripts/eco_def.py $(ECO_FLOW)
	python3 scripts/eco_def.py trim $< $(ECO_BUILD)/pins.txt $(ECO_BUILD)/7_trimmed.def | tee $(ECO_BUILD)/7_trim.txt
	ECO_OUT=$(ECO_BUILD) $(PNR) flow/eco_route.tcl > $(ECO_BUILD)/8_route.log 2>&1 || { tail -n 15 $(ECO_BUILD)/8_route.log; exit 1; }
	python3 scripts/eco_def.py splice $< $(ECO_BUILD)/7_routed_scratch.def $(ECO_BUILD)/changed_nets.txt $@.new
	python3 scripts/eco_def.py compare $(ECO_BUILD)/start.def $@.new $(ECO_BUILD)/changed_nets.txt \
	  --layers $(subst $(space),$(comma),$(strip $(ECO_LAYERS))) --pins $(ECO_BUILD)/pins.txt \
	  | tee $(ECO_BUILD)/8_compare.txt; test $${PIPESTATUS[0]} -eq 0
	mv $@.new $@

comma := ,
empty :=
space := $(empty) $(empty)

$(ECO_BUILD)/8_eco.v: $(ECO_BUILD)/8_eco.def flow/eco_finish.tcl $(ECO_FLOW)
	ECO_OUT=$(ECO_BUILD) $(PNR) flow/eco_finish.tcl > $(ECO_BUILD)/8_finish.log 2>&1 || { tail -n 15 $(ECO_BUILD)/8_finish.log; exit 1; }

$(ECO_BUILD)/8_eco.gds: $(ECO_BUILD)/8_eco.def scripts/merge_gds.py
	$(call MERGE_GDS,$<,$@) > $(ECO_BUILD)/8_eco_gds.log 2>&1 || { tail -n 15 $(ECO_BUILD)/8_eco_gds.log; exit 1; }

# extracted timing at SS, TT and FF in both modes, before and after, one
# corner and mode a session, six sessions side by side
ECO_CORNERS := SS TT FF
# Parasitics come from the open tool that sign-off runs, so that they equal
# sign-off's own, as for the hand-off SPEF.
ECO_TIMING_RUN = ECO_NETS=$(ECO_BUILD)/changed_nets.txt $(PNR) scripts/eco_timing.tcl
eco-timing: $(ECO_BUILD)/timing.txt
$(ECO_BUILD)/%.spef: $(ECO_BUILD)/%.def scripts/eco_timing.tcl
	ECO_CORNER=SS ECO_LABEL=$* ECO_DEF=$< ECO_SPEF_OUT=$@ ECO_NETS=$(ECO_BUILD)/changed_nets.txt \
	  openroad -no_splash -threads $(THREADS) -exit scripts/eco_timing.tcl > $(ECO_BUILD)/extract_$*.log 2>&1 \
	  || { tail -n 15 $(ECO_BUILD)/extract_$*.log; exit 1; }

$(ECO_BUILD)/timing.txt: $(ECO_BUILD)/start.spef $(ECO_BUILD)/8_eco.spef $(ECO_BUILD)/changed_nets.txt $(ECO_FLOW) $(SDC_FILE) $(CONSTRAINTS)/shift.sdc
	mkdir -p $(ECO_BUILD)/timing
	for corner in $(ECO_CORNERS); do for mode in func shift; do for layout in start 8_eco; do \
	  echo "$$corner $$mode $$layout"; done; done; done | \
	  xargs -P 6 -L 1 sh -c 'sdc=$(SDC_FILE); [ $$1 = shift ] && sdc=$(CONSTRAINTS)/shift.sdc; \
	    ECO_CORNER=$$0 ECO_MODE=$$1 ECO_LABEL=$$2 ECO_DEF=$(ECO_BUILD)/$$2.def ECO_SPEF=$(ECO_BUILD)/$$2.spef ECO_SDC=$$sdc \
	    $(ECO_TIMING_RUN) > $(ECO_BUILD)/timing/$$0_$$1_$$2.log 2>&1 || { tail -n 5 $(ECO_BUILD)/timing/$$0_$$1_$$2.log; exit 255; }'
	for corner in $(ECO_CORNERS); do for mode in func shift; do for layout in start 8_eco; do \
	  grep -E '^(start|8_eco) ' $(ECO_BUILD)/timing/$${corner}_$${mode}_$$layout.log; done; done; done > $@.new
	test -s $@.new
	mv $@.new $@
	cat $@

# the changed routed netlist against the changed RTL, with each spare flop
# named after the changed RTL's synthesized register that it stands for
eco-equiv: $(ECO_BUILD)/8_eco.v $(ECO_BUILD)/1_synth.v
	while read -r spare name; do \
	  register=$$(grep -o -m1 -E "[ \\\\]$$name[$$][A-Za-z0-9_]*" $(ECO_BUILD)/1_synth.v | tr -d ' \\\\'); \
	  [ -n "$$register" ] || { echo "FAIL: no register $$name in $(ECO_BUILD)/1_synth.v"; exit 1; }; \
	  echo "$$spare $$register"; \
	done < $(ECO_BUILD)/registers.txt > $(ECO_BUILD)/equiv_rename.txt
	$(MAKE) --no-print-directory equiv-given EQUIV_NETLIST=$(ECO_BUILD)/8_eco.v EQUIV_RUN=$(ECO_BUILD)/equiv \
	  EQUIV_RTL="$(ECO_RTL)" EQUIV_STAGES=$(ECO_BUILD)/stages EQUIV_RENAME=$(ECO_BUILD)/equiv_rename.txt

# scan shift through every chain of the changed netlist
eco-scan: $(ECO_BUILD)/8_eco.v
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_BUILD)/8_eco.v CHECKS_DIR=$(ECO_BUILD)/checks

# abstract and pin order of the changed layout, which must equal the released ones
eco-views: $(ECO_BUILD)/8_eco.def
	$(MAKE) --no-print-directory HANDOFF=$(ECO_BUILD)/handoff HANDOFF_FROM=$(ECO_BUILD)/8_eco \
	  $(ECO_BUILD)/handoff/$(DESIGN).lef $(ECO_BUILD)/handoff/pin_order.txt

# the changed region: spares used and the changed nets' wires
eco-picture: $(ECO_BUILD)/8_eco.png
$(ECO_BUILD)/8_eco.png: $(ECO_BUILD)/8_eco.def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py $< $(ECO_BUILD)/start.def $(ECO_BUILD)/changed_nets.txt \
	  $(ECO_BUILD)/spares_used.txt $@ --lef $(GDS_LEFS) > $(ECO_BUILD)/8_eco_picture.log 2>&1 \
	  || { tail -n 5 $(ECO_BUILD)/8_eco_picture.log; exit 1; }

# the whole sign-off in the change's folder, one at a time
eco-signoff: eco-metal
	cd $(ECO_DIR) && flock $(CURDIR)/build/.signoff.lock signoff run signoff/$(ECO_CONFIG).toml $(SIGNOFF_ARGS) 2>&1 \
	  | tee ../$(notdir $(ECO_DIR))_signoff.log

# Sign-off's DRC draws a sample of windows. More draws (SEEDS), and how much
# of the changed nets' wiring lies in the windows of each draw, the whole
# sign-off's own included.
SEEDS ?= 2 3
eco-drc:
	cd $(ECO_DIR) && for seed in $(SEEDS); do \
	  flock $(CURDIR)/build/.signoff.lock signoff run signoff/$(ECO_CONFIG).toml --only drc --seed $$seed --out build/drc_seed$$seed \
	    > build/drc_seed$$seed.log 2>&1; tail -n 3 build/drc_seed$$seed.log; \
	done
	for run in $(ECO_BUILD)/signoff/$(ECO_CONFIG) $(addprefix $(ECO_BUILD)/drc_seed,$(SEEDS)); do \
	  echo "$$run: $$(grep -h -o '"status": "[a-z]*"' $$run/report.json | head -1), $$(grep -h '^SIGNOFF' $$run/../$$(basename $$run).log 2>/dev/null | cut -c1-40)"; \
	done | tee $(ECO_BUILD)/drc_windows.txt
	$(PYTHON_EXE) scripts/drc_windows.py $(ECO_BUILD)/8_eco.def $(ECO_BUILD)/changed_nets.txt \
	  $(ECO_BUILD)/signoff/$(ECO_CONFIG)/drc $(addsuffix /drc,$(addprefix $(ECO_BUILD)/drc_seed,$(SEEDS))) | tee -a $(ECO_BUILD)/drc_windows.txt
