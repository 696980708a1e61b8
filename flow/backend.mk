# Clock tree, routing, final views, GDS, clock report, picture and ECO, included by the Makefile

PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
BACKEND_COMMON := $(FLOW_COMMON) $(SDC_FILE)

.PHONY: cts route final gds clock-report area-report layout-picture doc-pictures eco eco-gds backend

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.def
gds: $(BUILD)/6_final.gds
layout-picture: $(BUILD)/6_final.png $(BUILD)/6_final_units.png
eco: $(BUILD)/7_eco.odb
eco-gds: $(BUILD)/7_eco.gds
backend: gds clock-report layout-picture

# clock tree and repair at both corners
CTS_INPUTS := $(BUILD)/3_place.odb flow/cts.tcl tools/hooks.tcl $(BACKEND_COMMON)
$(BUILD)/stamps/cts: $(BUILD)/3_place.odb FORCE
	$(call stamp,clock tree,$(CTS_INPUTS),$(PNR) $(THREADS),$(PNR_VERSION))

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts
	$(PNR) flow/cts.tcl 2>&1 | tee $(BUILD)/4_cts.log

$(BUILD)/4_cts.def: $(BUILD)/4_cts.odb

# global route, repair, detailed route and fill
ROUTE_INPUTS := $(BUILD)/4_cts.odb flow/route.tcl $(BACKEND_COMMON)
$(BUILD)/stamps/route: $(BUILD)/4_cts.odb FORCE
	$(call stamp,routing,$(ROUTE_INPUTS),$(PNR) $(THREADS),$(PNR_VERSION))

$(BUILD)/5_route.odb: $(BUILD)/stamps/route
	$(PNR) flow/route.tcl 2>&1 | tee $(BUILD)/5_route.log

$(BUILD)/5_route.def: $(BUILD)/5_route.odb

# The last hold and setup misses of the routed layout, repaired on its own
# extraction by the ECO script, with only the touched nets routed again
ROUTE_ECO_INPUTS := $(BUILD)/5_route.odb flow/eco.tcl $(BACKEND_COMMON)
$(BUILD)/stamps/route_eco: $(BUILD)/5_route.odb FORCE
	$(call stamp,routed ECO,$(ROUTE_ECO_INPUTS),$(PNR) $(THREADS),$(PNR_VERSION))

$(BUILD)/5_eco.odb: $(BUILD)/stamps/route_eco
	ECO_FROM=5_route ECO_TO=5_eco $(PNR) flow/eco.tcl 2>&1 | tee $(BUILD)/5_eco.log

# final database, DEF and netlist
FINAL_INPUTS := $(BUILD)/5_eco.odb flow/finish.tcl $(BACKEND_COMMON)
$(BUILD)/stamps/final: $(BUILD)/5_eco.odb FORCE
	$(call stamp,final views,$(FINAL_INPUTS),$(PNR) $(THREADS),$(PNR_VERSION))

$(BUILD)/6_final.def: $(BUILD)/stamps/final
	$(PNR) flow/finish.tcl 2>&1 | tee $(BUILD)/6_final.log

$(BUILD)/6_final.odb $(BUILD)/6_final.v: $(BUILD)/6_final.def

# GDS: the DEF streamed with the kit's layer map and cell layouts. The RAMs
# have no layout and stay black boxes.
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram7_256x32.lef $(PLATFORM)/lef/fakeram_256x128.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MERGE_GDS = $(PYTHON_EXE) scripts/merge_gds.py $(1) $(2) --top $(DESIGN) \
  --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram.*'

$(BUILD)/6_final.gds: $(BUILD)/6_final.def scripts/merge_gds.py
	$(call MERGE_GDS,$<,$@) 2>&1 | tee $(BUILD)/6_final_gds.log

# insertion delay, skew, port register offsets and distances on the extracted
# layout, with every port's first registers in 6_final_clock_ports.txt
clock-report: $(BUILD)/6_final.def
	mkdir -p $(BUILD)/reports
	DEF_FILE=$< REPORT_FILE=$(BUILD)/reports/6_final_clock.txt $(PNR) scripts/clock_report.tcl > $(BUILD)/6_final_clock.log 2>&1 || { tail -n 15 $(BUILD)/6_final_clock.log; exit 1; }
	cat $(BUILD)/reports/6_final_clock.txt

# area by kind of cell, and the outline that the target utilization gives
area-report: $(BUILD)/6_final.def
	mkdir -p $(BUILD)/reports
	DEF_FILE=$< REPORT_FILE=$(BUILD)/reports/6_final_area.txt openroad -no_splash -exit scripts/area_report.tcl \
	  > $(BUILD)/6_final_area.log 2>&1 || { tail -n 15 $(BUILD)/6_final_area.log; exit 1; }
	cat $(BUILD)/reports/6_final_area.txt

# pictures of the final layout: RAMs, cells by unit and pins for the README,
# and the routed layout
$(BUILD)/6_final.png: $(BUILD)/6_final.def flow/picture_final.tcl
	DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture_final.tcl > $(BUILD)/6_final_picture.log 2>&1

$(BUILD)/6_final_units.png: $(BUILD)/6_final.def scripts/picture_layout.py
	DEF_FILE=$< IMAGE_FILE=$@ LEF_FILES="$(GDS_LEFS)" $(PYTHON_EXE) scripts/picture_layout.py > $(BUILD)/6_final_units.log 2>&1 \
	  || { tail -n 5 $(BUILD)/6_final_units.log; exit 1; }

# copies both pictures into doc/ for committing, with the grade's suffix
doc-pictures: $(BUILD)/6_final_units.png $(BUILD)/6_final.png
	cp $(BUILD)/6_final_units.png doc/layout$(GRADE_SUFFIX).png
	cp $(BUILD)/6_final.png doc/layout_routed$(GRADE_SUFFIX).png

# ECO on the final database: make eco, then make eco-gds
ECO_INPUTS := $(BUILD)/6_final.odb flow/eco.tcl $(BACKEND_COMMON)
$(BUILD)/stamps/eco: $(BUILD)/6_final.odb FORCE
	$(call stamp,eco,$(ECO_INPUTS),$(PNR) $(THREADS),$(PNR_VERSION))

$(BUILD)/7_eco.odb: $(BUILD)/stamps/eco
	$(PNR) flow/eco.tcl 2>&1 | tee $(BUILD)/7_eco.log

$(BUILD)/7_eco.def $(BUILD)/7_eco.v: $(BUILD)/7_eco.odb

$(BUILD)/7_eco.gds: $(BUILD)/7_eco.def scripts/merge_gds.py
	$(call MERGE_GDS,$<,$@) 2>&1 | tee $(BUILD)/7_eco_gds.log
