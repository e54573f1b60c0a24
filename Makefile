SHELL := /bin/bash
CONFIG := signoff/dfs_detector.toml
SIGNOFF := signoff
PYTHON := python3
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include scripts/checks/checks.mk

.PHONY: all cases model-check bench bench-mutants bench-taps6 bench-fourstate bench-fourstate-bad early ci signoff \
        drc-extra clean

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

# FOUR-STATE REGISTER READS
# The register read bench in Icarus, which keeps unknown values that Verilator's two states
# turn into 0 or 1. The bad case drops the default of the control word mux.
FOURSTATE_BUILD     := build/bench_fourstate
FOURSTATE_BAD_BUILD := build/bench_fourstate_bad
FOURSTATE_BAD_PATCH := tests/cases/reg_read_bad_default.patch
FOURSTATE_KIT        = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOURSTATE_RTL        = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# $(call bench_fourstate,BUILD,RTL_DIR) leaves the bench's output in BUILD/sim.log.
# Icarus 12 leaves the delayed signals of the kit's timing checks undriven, so the clock gate
# cells never open and gated registers keep their reset value. Icarus does not support the
# concurrent assertions of the RTL, so -gsupported-assertions drops them and keeps the
# immediate ones.
define bench_fourstate
test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }; \
for tool in iverilog vvp; do \
  command -v $$tool > /dev/null || { echo "$$tool not found"; exit 1; }; \
done; \
iverilog -V 2>&1 | head -n 1 | grep -Eq 'version (1[3-9]|[2-9][0-9])\.' \
  || { echo "iverilog 13 or later is needed"; exit 1; }; \
mkdir -p $(1); rm -f $(1)/bench.vvp $(1)/sim.log; \
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s reg_read_tb -o $(1)/bench.vvp \
  $(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
  $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(patsubst rtl/%,$(2)/%,$(FOURSTATE_RTL)) tb/reg_read_tb.sv > $(1)/compile.log 2>&1 \
  || { grep -v 'ifnone with an edge' $(1)/compile.log | tail -n 20; echo "iverilog failed, log in $(1)/compile.log"; exit 1; }; \
timeout 120 vvp -n $(1)/bench.vvp +period_ns=8.695 > $(1)/sim.log 2>&1; status=$$?; \
if [ $$status -eq 124 ]; then echo "vvp timed out after 120 s, log in $(1)/sim.log"; exit 1; fi; \
if [ $$status -ne 0 ]; then tail -n 5 $(1)/sim.log; echo "vvp failed (exit $$status)"; exit 1; fi
endef

bench-fourstate:
	@$(call bench_fourstate,$(FOURSTATE_BUILD),rtl); \
	tail -n 3 $(FOURSTATE_BUILD)/sim.log; \
	if grep -q 'BENCH FAIL' $(FOURSTATE_BUILD)/sim.log || [ "$$(tail -n 1 $(FOURSTATE_BUILD)/sim.log)" != "BENCH PASS" ]; then \
	  echo "bench-fourstate: failed, log in $(FOURSTATE_BUILD)/sim.log"; exit 1; \
	fi

bench-fourstate-bad:
	@rm -rf $(FOURSTATE_BAD_BUILD)
	@mkdir -p $(FOURSTATE_BAD_BUILD)
	cp -r rtl $(FOURSTATE_BAD_BUILD)/rtl
	patch -p1 -F0 --no-backup-if-mismatch -d $(FOURSTATE_BAD_BUILD) -i $(CURDIR)/$(FOURSTATE_BAD_PATCH)
	test "$$(diff rtl/reg_block.sv $(FOURSTATE_BAD_BUILD)/rtl/reg_block.sv | grep -c '^[<>]')" = 1
	@$(call bench_fourstate,$(FOURSTATE_BAD_BUILD),$(FOURSTATE_BAD_BUILD)/rtl); \
	caught=$$(grep -m 1 'BENCH FAIL.* read unknown value' $(FOURSTATE_BAD_BUILD)/sim.log); \
	if [ -z "$$caught" ]; then \
	  tail -n 3 $(FOURSTATE_BAD_BUILD)/sim.log; \
	  echo "bench-fourstate-bad: no unknown read reported, log in $(FOURSTATE_BAD_BUILD)/sim.log"; exit 1; \
	fi; \
	echo "$$caught"; echo "bench-fourstate-bad: failed as expected"

# CONSTRAINTS ON THE PLACED DATABASE
early: flow-detail
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/7_placed.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# CI
CI_STEPS := model-check bench-mutants bench-taps6 bench-fourstate bench-fourstate-bad prove-gating prove-gating-bad \
            check-antenna-gds-bad flow early flow-fpcheck-bad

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
              prove-gating prove-gating-bad bench-taps6 bench-fourstate bench-fourstate-bad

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
