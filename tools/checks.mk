# Four-state X check and scan shift simulation, in Poppy

CHECKS_DIR ?= build/checks
CHECKS_TIMEOUT ?= 600
CHECKS_RTL ?= rtl/mapper_pkg.sv $(filter-out rtl/mapper_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECKS_RAM_MODELS ?= tb/models/fakeram7_256x32.v tb/models/fakeram_256x128.v
CHECKS_POPPY ?= poppy sim --seed 1 --build-threads 4
SCAN_CHAINS ?= 8

# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so they get renamed copies. The kit's files repeat the same UDPs,
# which are kept once.
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_SOURCES := $(addprefix $(STDCELL_MODELS)/,asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CELL_LIBRARY := $(CHECKS_DIR)/cells/asap7_cells.v

$(CELL_LIBRARY): $(CELL_SOURCES)
	mkdir -p $(@D)
	sed -n '/^primitive/,/^endprimitive/p' $< > $@.new
	for flavour in R L SL; do \
	  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^ >> $@.new; \
	done
	mv $@.new $@

# run_check LOG, FILE LIST, TOP, PASS LINE, OPTIONS: fails on a non-zero exit,
# a time-out, an ERROR line or a missing pass line
define run_check
	timeout $(CHECKS_TIMEOUT) $(CHECKS_POPPY) -f $(2) --top $(3) --cache $(dir $(1))cache $(5) > $(1) 2>&1; \
	  status=$$?; tail -n 12 $(1); \
	  if [ $$status -ne 0 ]; then echo "FAIL: exit $$status ($(1))"; exit 1; fi; \
	  if grep -q '^ERROR' $(1) || ! grep -qx '$(4)' $(1); then echo "FAIL: $(1)"; exit 1; fi
endef

.PHONY: xcheck xcheck-rtl xcheck-netlist scan-shift check-netlist-given

# X check
XCHECK_TB := tests/xcheck/xcheck_tb.sv

xcheck: xcheck-rtl $(if $(NETLIST),xcheck-netlist)

xcheck-rtl: $(CELL_LIBRARY)
	mkdir -p $(CHECKS_DIR)/xcheck_rtl
	printf '%s\n' "-v $(CELL_LIBRARY)" $(CHECKS_RTL) \
	  $(CHECKS_RAM_MODELS) $(XCHECK_TB) > $(CHECKS_DIR)/xcheck_rtl/files.f
	$(call run_check,$(CHECKS_DIR)/xcheck_rtl/xcheck.log,$(CHECKS_DIR)/xcheck_rtl/files.f,xcheck_tb,XCHECK PASS,)

xcheck-netlist: check-netlist-given $(CELL_LIBRARY)
	mkdir -p $(CHECKS_DIR)/xcheck_netlist
	printf '%s\n' "-v $(CELL_LIBRARY)" $(NETLIST) $(CHECKS_RAM_MODELS) $(XCHECK_TB) \
	  > $(CHECKS_DIR)/xcheck_netlist/files.f
	$(call run_check,$(CHECKS_DIR)/xcheck_netlist/xcheck.log,$(CHECKS_DIR)/xcheck_netlist/files.f,xcheck_tb,XCHECK PASS,-nospecify)

# scan shift: trace the chains, then shift through all of them at once
scan-shift: check-netlist-given $(CELL_LIBRARY)
	mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_shift.py $(NETLIST) --chains $(SCAN_CHAINS) \
	  --plusargs $(CHECKS_DIR)/scan/chains.args > $(CHECKS_DIR)/scan/trace.log; \
	  status=$$?; cat $(CHECKS_DIR)/scan/trace.log; exit $$status
	printf '%s\n' "-v $(CELL_LIBRARY)" $(NETLIST) $(CHECKS_RAM_MODELS) tests/scan/scan_shift_tb.sv \
	  > $(CHECKS_DIR)/scan/files.f
	cat $(CHECKS_DIR)/scan/chains.args >> $(CHECKS_DIR)/scan/files.f
	$(call run_check,$(CHECKS_DIR)/scan/shift.log,$(CHECKS_DIR)/scan/files.f,scan_shift_tb,SCAN SHIFT PASS,-nospecify)

check-netlist-given:
	@test -n "$(NETLIST)" || { echo "FAIL: give NETLIST=FILE"; exit 1; }
	@test -f "$(NETLIST)" || { echo "FAIL: no netlist $(NETLIST)"; exit 1; }
