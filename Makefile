SHELL := /bin/bash
CONFIG := signoff/dfs_detector.toml
SIGNOFF := signoff
PYTHON := python3
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include scripts/checks/checks.mk

.PHONY: all cases model-check bench bench-mutants bench-taps6 early ci signoff drc-extra clean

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

# The sign-off command runs every bench at the top's TAPS of 3. The transmit mask bench also
# runs on a copy of the top with TAPS 6, the top of the accepted range, whose guard and filter
# span are the longest.
TAPS6_BUILD := build/bench_taps6
TAPS6_KIT    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TAPS6_FILES := $(filter-out rtl/dfs_detector.sv,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

bench-taps6:
	@test -n "$(PDK_ROOT)" || { echo "bench-taps6: PDK_ROOT is not set"; exit 1; }
	@rm -rf $(TAPS6_BUILD)
	@mkdir -p $(TAPS6_BUILD)
	sed 's/parameter int TAPS = 3/parameter int TAPS = 6/' rtl/dfs_detector.sv > $(TAPS6_BUILD)/dfs_detector.sv
	grep -q 'parameter int TAPS = 6' $(TAPS6_BUILD)/dfs_detector.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 4 \
	  --Mdir $(TAPS6_BUILD)/obj --top-module tx_pause_tb -o bench \
	  $(TAPS6_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(TAPS6_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(TAPS6_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
	  $(TAPS6_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	  $(TAPS6_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(TAPS6_FILES) $(TAPS6_BUILD)/dfs_detector.sv tb/tx_pause_tb.sv > $(TAPS6_BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(TAPS6_BUILD)/build.log; exit 1; }
	@for seed in 1 2; do \
	  log=$(TAPS6_BUILD)/seed$$seed.log; \
	  timeout 300 $(TAPS6_BUILD)/obj/bench +seed=$$seed +taps=6 +period_ns=8.695 > $$log 2>&1; \
	  grep -v '^- ' $$log | tail -n 3; \
	  if grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log || \
	     [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "bench-taps6: seed $$seed failed, log in $$log"; exit 1; \
	  fi; \
	done

# CONSTRAINTS ON THE PLACED DATABASE
early: flow-detail
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/7_placed.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# CI
CI_STEPS := model-check bench-mutants bench-taps6 prove-gating prove-gating-bad flow early flow-fpcheck-bad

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
              prove-gating prove-gating-bad bench-taps6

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
