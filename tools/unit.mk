# Unit simulations in Poppy, against tables written by the reference model

UNIT_DIR ?= build/unit
UNIT_TIMEOUT ?= 120
UNIT_POPPY ?= poppy sim --seed 1 --threads 1 --build-threads 4

.PHONY: unit unit-log2

unit: unit-log2

# log2_gap over every 16-bit gap
LOG2_DIR := $(UNIT_DIR)/log2
LOG2_TABLE := $(LOG2_DIR)/expected.hex

$(LOG2_TABLE): model/mapper_model.py tests/unit/log2_table.py
	python3 tests/unit/log2_table.py $@

# The recipe is not echoed, so that its own text never shows the pass line.
unit-log2: $(LOG2_TABLE)
	@timeout $(UNIT_TIMEOUT) $(UNIT_POPPY) --cache $(LOG2_DIR)/cache --top log2_gap_tb \
	  rtl/mapper_pkg.sv rtl/log2_gap.sv tests/unit/log2_gap_tb.sv +table=$(LOG2_TABLE) \
	  > $(LOG2_DIR)/sim.log 2>&1; \
	  status=$$?; tail -n 12 $(LOG2_DIR)/sim.log; \
	  if [ $$status -ne 0 ]; then echo "LOG2 TABLE FAIL: simulator exit $$status ($(LOG2_DIR)/sim.log)"; exit 1; fi; \
	  if ! grep -qx 'LOG2 TABLE PASS 65536 gaps' $(LOG2_DIR)/sim.log; then echo "LOG2 TABLE FAIL: no pass line ($(LOG2_DIR)/sim.log)"; exit 1; fi
