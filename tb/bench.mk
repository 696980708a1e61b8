# Testbench in Verilator, run from the repository root

RTL_FILES ?= rtl/mapper_pkg.sv $(filter-out rtl/mapper_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard tb/models/*.v)
# The table checker binds to the RTL's merge unit, so it attaches to nothing in a
# netlist. It is left out of the sign-off bench, which sees only the ports.
BENCH_FILES ?= tb/mapper_slice_tb.sv tb/merge_table_bound.sv
BENCH_TOP ?= mapper_slice_tb
BENCH_TESTS ?= workload config chain window reads queue params merge rowhead reset credits credits_contract
BENCH_PERIOD_NS ?= 1.111
BENCH_DIR ?= build/bench

# kit cells instantiated in the RTL (the clock gate), read as a library
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_SIM := $(BENCH_DIR)/V$(BENCH_TOP)

# A run passes when it prints BENCH PASS and no failure. A run that states a table
# bound must also show the checker's peak, or the bound went unchecked.
bench_verdict = grep -qx 'BENCH PASS' $(1) && ! grep -qE '^(BENCH FAIL|ERROR)|%Error' $(1) && \
  { ! grep -q '^merge table bound' $(1) || grep -q '^merge table peak' $(1) || \
    { echo "$(1): no merge table peak, the table checker did not run"; false; }; }

.PHONY: bench bench-build bench-run

bench-build: $(BENCH_SIM)

$(BENCH_SIM): $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR) -o V$(BENCH_TOP) \
	  $(addprefix -v ,$(CELL_MODELS)) $(RTL_FILES) $(BENCH_FILES)

# one run: make bench-run TEST=reset
bench-run: $(BENCH_SIM)
	$(BENCH_SIM) +test=$(TEST) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$(TEST).log 2>&1; \
	  tail -n 25 $(BENCH_DIR)/$(TEST).log; \
	  $(call bench_verdict,$(BENCH_DIR)/$(TEST).log)

bench: $(BENCH_SIM)
	@failed=""; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/$$test.log; \
	  $(BENCH_SIM) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then echo "pass $$test"; \
	  else echo "FAIL $$test ($$log)"; failed="$$failed $$test"; fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	test -z "$$failed"
