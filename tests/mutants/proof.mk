# Proof that the chainer's lost window reset is invisible after reset: the
# mutant against the RTL from the reset state, by k-induction in sby.
# make proof-window-reset passes; make proof-window-reset-bad runs the same
# proof on a mutant that is visible and must fail. make
# proof-window-reset-joint checks every group of the proof from reset, none
# assumed, to a bounded depth. make proof-window-reset-joint-bad makes one
# group false and must fail.

PROOF_DIR ?= build/mutants
PROOF_TIMEOUT ?= 600
# sby tasks side by side; the bounded check has 20 tasks of one core each
PROOF_THREADS ?= 10
PROOF_RTL := rtl/mapper_pkg.sv rtl/chainer.sv rtl/pair_evaluator.sv rtl/clock_gate.sv rtl/log2_gap.sv rtl/score_select.sv
# the window depth the design instantiates the chainer with
PROOF_WINDOW_DEPTH = $(shell sed -n 's/^ *parameter int WINDOW_DEPTH = \([0-9]*\)$$/\1/p' rtl/mapper_slice.sv)
PROOF_JOINT_DEPTH = $(shell sed -n 's/^depth \([0-9]*\)$$/\1/p' tests/mutants/window_reset_joint.sby)

.PHONY: proof-window-reset proof-window-reset-bad proof-window-reset-joint proof-window-reset-joint-bad

proof-window-reset:
	$(call window_reset_proof,window_reset_lost)

proof-window-reset-bad:
	$(call window_reset_proof,window_reset_inverted)

proof-window-reset-joint:
	$(call window_reset_joint,window_reset_joint)

proof-window-reset-joint-bad:
	$(call window_reset_joint,window_reset_false_group,window_reset_false_group)

# window_reset_model MUTANT[,MITER_PATCH]: in the folder that the shell
# variable run names, tests/mutants/MUTANT.patch applied to a copy of the
# chainer renamed chainer_mutant, MITER_PATCH if given applied to a copy of the
# miter, and the miter's model built. The recipe defines run and fail.
define window_reset_model
	rm -rf $$run && mkdir -p $$run || fail "no folder $$run"; \
	cp rtl/chainer.sv $$run/chainer_mutant.sv && \
	  patch -s --fuzz=0 --no-backup-if-mismatch $$run/chainer_mutant.sv < tests/mutants/$(1).patch && \
	  sed -i 's/^module chainer$$/module chainer_mutant/' $$run/chainer_mutant.sv && \
	  grep -qx 'module chainer_mutant' $$run/chainer_mutant.sv || fail "the patch does not apply"; \
	miter=$(abspath tests/mutants/window_reset_miter.sv); \
	$(if $(2),cp $$miter $$run/ && \
	  patch -s --fuzz=0 --no-backup-if-mismatch $$run/window_reset_miter.sv < tests/mutants/$(2).patch && \
	  miter=$$(readlink -f $$run/window_reset_miter.sv) || fail "$(2).patch does not apply to the miter";) \
	test -n "$(PROOF_WINDOW_DEPTH)" || fail "no WINDOW_DEPTH in rtl/mapper_slice.sv"; \
	echo "mutant $(1), WINDOW_DEPTH $(PROOF_WINDOW_DEPTH): $$(yosys -V), sby $$(sby --version 2>&1 | head -n 1), $$(yices --version | head -n 1)"; \
	PROOF_TOP=window_reset_miter PROOF_PARAMS=WINDOW_DEPTH=$(PROOF_WINDOW_DEPTH) \
	  PROOF_SOURCES="$(abspath $(PROOF_RTL)) $$(readlink -f $$run/chainer_mutant.sv) $$miter" \
	  PROOF_OUT=$$(readlink -f $$run)/model.il \
	  PROOF_UNRESET="u_mutant.window u_mutant.window_product" \
	  PROOF_FREE="window window_product negative_d gap_d span_d linear_c half_log_c match_c" \
	  yosys -q -y tests/mutants/prepare.py > $$run/model.log 2>&1; \
	  status=$$?; cat $$run/model.log; test $$status -eq 0 || fail "no model (exit $$status, $$run/model.log)";
endef

# window_reset_proof MUTANT: the model of window_reset_model with every group
# of assertions proved. Anything but a proof of every group prints FAIL and
# exits 1.
define window_reset_proof
	@set -uo pipefail; run=$(PROOF_DIR)/$(1); \
	fail() { echo "PROOF FAIL $(1): $$*"; exit 1; }; \
	$(call window_reset_model,$(1)) \
	cp tests/mutants/window_reset.sby $$run/; \
	sby --dumptasks $$run/window_reset.sby | LC_ALL=C sort | cmp -s - $$run/groups.txt || \
	  fail "the tasks of window_reset.sby are not the assertion groups of the model"; \
	start=$$(date +%s); \
	(cd $$run && timeout $(PROOF_TIMEOUT) sby -j $(PROOF_THREADS) -f window_reset.sby > sby.log 2>&1); \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -h 'summary: *failed assertion.* step [0-9]*$$' $$run/sby.log | sed 's/^SBY [0-9:]* //'; \
	echo "groups: $$(sed -n 's/^SBY .* DONE (\([A-Z]*\).*/\1/p' $$run/sby.log | sort | uniq -c | xargs)"; \
	test $$status -ne 124 || fail "timed out after $(PROOF_TIMEOUT) s ($$run/sby.log)"; \
	tasks=$$(wc -l < $$run/groups.txt); \
	passed=$$(cat $$run/window_reset_*/status 2>/dev/null | grep -c '^PASS'); \
	test $$status -eq 0 -a "$$passed" -eq "$$tasks" || \
	  fail "$$passed of $$tasks groups proved, sby exit $$status, in $$seconds s ($$run/sby.log)"; \
	echo "PROOF PASS $(1): $$tasks groups proved by k-induction in $$seconds s"
endef

# window_reset_joint NAME[,MITER_PATCH]: the model of the lost reset, with
# MITER_PATCH if given, and every group checked from the reset state to the
# depth of window_reset_joint.sby, one task a group and none assumed. A task
# that fails, times out or stops short of that depth prints FAIL and exits 1.
define window_reset_joint
	@set -uo pipefail; run=$(PROOF_DIR)/joint/$(1); \
	fail() { echo "PROOF FAIL $(1): $$*"; exit 1; }; \
	$(call window_reset_model,window_reset_lost,$(2)) \
	test -n "$(PROOF_JOINT_DEPTH)" || fail "no depth in tests/mutants/window_reset_joint.sby"; \
	cp tests/mutants/window_reset_joint.sby $$run/; \
	sby --dumptasks $$run/window_reset_joint.sby | LC_ALL=C sort | cmp -s - $$run/groups.txt || \
	  fail "the tasks of window_reset_joint.sby are not the assertion groups of the model"; \
	start=$$(date +%s); \
	(cd $$run && timeout $(PROOF_TIMEOUT) sby -j $(PROOF_THREADS) -f window_reset_joint.sby > sby.log 2>&1); \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -h 'summary: *failed assertion.* step [0-9]*$$' $$run/sby.log | sed 's/^SBY [0-9:]* //'; \
	echo "groups: $$(sed -n 's/^SBY .* DONE (\([A-Z]*\).*/\1/p' $$run/sby.log | sort | uniq -c | xargs)"; \
	test $$status -ne 124 || fail "timed out after $(PROOF_TIMEOUT) s ($$run/sby.log)"; \
	tasks=$$(wc -l < $$run/groups.txt); \
	passed=0; \
	for group in $$(cat $$run/groups.txt); do \
	  task=$$run/window_reset_joint_$$group; \
	  grep -qs '^PASS' $$task/status && \
	    grep -qs 'No output asserted in $(PROOF_JOINT_DEPTH) frames' $$task/engine_0/logfile.txt && \
	    passed=$$((passed + 1)); \
	done; \
	test $$status -eq 0 -a "$$passed" -eq "$$tasks" || \
	  fail "$$passed of $$tasks groups hold to depth $(PROOF_JOINT_DEPTH), sby exit $$status, in $$seconds s ($$run/sby.log)"; \
	echo "PROOF PASS $(1): $$tasks groups hold together from reset to depth $(PROOF_JOINT_DEPTH) in $$seconds s"
endef
