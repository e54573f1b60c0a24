SHELL := /bin/bash
CONFIG := signoff/dfs_detector.toml
SIGNOFF := signoff
PYTHON := python3
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include scripts/checks/checks.mk

.PHONY: all cases model-check bench bench-mutants early ci signoff drc-extra clean

all: flow

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/dfs_model.py --self-test
	! $(PYTHON) model/dfs_model.py --self-test --flip-twiddle 3 > build/model_bad.log 2>&1
	! $(PYTHON) model/dfs_model.py --self-test --floor-fraction 15 > build/model_bad_floors.log 2>&1
	! $(PYTHON) model/dfs_model.py --self-test --own-reads 8 > build/model_bad_mask.log 2>&1

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

bench-mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

# CONSTRAINTS ON THE PLACED DATABASE
early: flow-detail
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/7_placed.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# CI
CI_STEPS := model-check bench-mutants prove-gating prove-gating-bad flow early flow-fpcheck-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== make $$step FAILED"; break; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# The whole layout, then the command, then the own checks on the final netlist and layout,
# then the hand-off views with the checks that read them back, and the gating proofs on the
# RTL. The command's verdict is kept in its log, every own check runs after an open or
# failing verdict, and the target fails unless all of them pass and the verdict is
# SIGNOFF PASS.
OWN_CHECKS := checks checks-bad check-own check-own-bad handoff handoff-lef-bad handoff-check-bad \
              prove-gating prove-gating-bad

signoff: flow-layout
	@mkdir -p build
	-$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff.log
	@passed=0; failed=0; : > build/own_checks.log; \
	for target in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -k $$target; then passed=$$((passed + 1)); echo "PASS $$target" >> build/own_checks.log; \
	  else failed=$$((failed + 1)); echo "FAIL $$target" >> build/own_checks.log; fi; \
	done; \
	cat build/own_checks.log; echo "own checks: $$passed passed, $$failed failed"; \
	grep -q '^SIGNOFF PASS' build/signoff.log && test $$failed -eq 0

# The kit's extra DRC rules, which the configuration leaves out: the same configuration with
# them in, written to build/, on the same GDS.
drc-extra: flow-layout
	@mkdir -p build
	sed '/^\[decks\]/,/^extra_rules/d' $(CONFIG) > build/dfs_detector_drc.toml
	$(SIGNOFF) run build/dfs_detector_drc.toml --only drc -j $(SIGNOFF_JOBS) --out build/signoff/drc_extra

clean: flow-clean
	rm -rf build/signoff
