# Testbench in Poppy (four-state), included after tb/bench.mk

POPPY_DIR ?= $(BENCH_DIR)/poppy
POPPY_SEED ?= 1
POPPY_FLAGS ?= --build-threads 4 --cache $(POPPY_DIR)/cache

.PHONY: bench-four-state bench-four-state-run

$(POPPY_DIR)/bench.f: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(POPPY_DIR)
	printf '%s\n' $(addprefix -v ,$(CELL_MODELS)) $(RTL_FILES) $(BENCH_FILES) > $@

# one run: make bench-four-state-run TEST=reset POPPY_SEED=3
bench-four-state-run: $(POPPY_DIR)/bench.f
	poppy sim -f $< --top $(BENCH_TOP) --seed $(POPPY_SEED) $(POPPY_FLAGS) \
	  +test=$(TEST) +period_ns=$(BENCH_PERIOD_NS) > $(POPPY_DIR)/$(TEST).log 2>&1; \
	  status=$$?; tail -n 25 $(POPPY_DIR)/$(TEST).log; \
	  test $$status -eq 0 && $(call bench_verdict,$(POPPY_DIR)/$(TEST).log)

bench-four-state: $(POPPY_DIR)/bench.f
	@failed=""; \
	for test in $(BENCH_TESTS); do \
	  log=$(POPPY_DIR)/$$test.log; \
	  if poppy sim -f $< --top $(BENCH_TOP) --seed $(POPPY_SEED) $(POPPY_FLAGS) \
	       +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 && $(call bench_verdict,$$log); \
	  then echo "pass $$test"; \
	  else echo "FAIL $$test ($$log)"; failed="$$failed $$test"; fi; \
	done; \
	test -z "$$failed"
