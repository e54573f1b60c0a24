CHECKS_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CHECKS_ROOT    := $(abspath $(CHECKS_DIR)/../..)
CHECKS_BUILD   ?= $(CHECKS_ROOT)/build/checks
CHECKS_DB_DIR  ?= $(CHECKS_ROOT)/build/dfs_detector
CHECKS_CASES   := $(CHECKS_ROOT)/tests/cases
CHECKS_PYTHON  ?= python3
CHECKS_TIMEOUT ?= 600
OPENROAD       ?= openroad
CHECKS_SIM      = $(CHECKS_PYTHON) $(CHECKS_DIR)/netlist_sim.py

# NETLIST
# The final database once the flow has written one, the placed database until then.
ifneq ($(wildcard $(CHECKS_DB_DIR)/final.odb),)
NETLIST ?= $(CHECKS_BUILD)/final.v
else
NETLIST ?= $(CHECKS_BUILD)/placed.v
endif
SCAN_REPORT ?= $(CHECKS_DB_DIR)/reports/scan_chains.txt

define checks_write_netlist
	@mkdir -p $(dir $@)
	@echo "writing $@ from $<"
	@CHECKS_DB=$< CHECKS_NETLIST=$@.tmp $(OPENROAD) -no_init -threads 1 -exit $(CHECKS_DIR)/write_netlist.tcl \
	  > $@.log 2>&1 || { tail -n 20 $@.log; echo "write_verilog failed, log in $@.log"; exit 1; }
	@grep -q '^endmodule' $@.tmp || { echo "no netlist in $@.tmp"; exit 1; }
	@mv $@.tmp $@
endef

$(CHECKS_BUILD)/placed.v: $(CHECKS_DB_DIR)/7_placed.odb $(CHECKS_DIR)/write_netlist.tcl
	$(checks_write_netlist)

$(CHECKS_BUILD)/final.v: $(CHECKS_DB_DIR)/final.odb $(CHECKS_DIR)/write_netlist.tcl
	$(checks_write_netlist)

# BAD INPUTS
# The scan edit swaps the scan inputs of two neighbours on chain 3.
SCAN_BAD_EDIT    := $(CHECKS_CASES)/scan_swap_si.json
SCAN_BAD_EXPECT  := ^chain 3 .*MISMATCH
MBIST_STUCK_MODEL := $(CHECKS_CASES)/sram_stuck_bit.v
MBIST_STUCK_BANK := +stuck_macro=g_bank[5]. +stuck_address=300 +stuck_bit=11 +stuck_value=1
MBIST_STUCK_LOG  := +stuck_macro=u_sram_hi +stuck_address=77 +stuck_bit=30 +stuck_value=0
XPROP_BAD_EDIT   := $(CHECKS_CASES)/xprop_unreset_fail.json
XPROP_BAD_EXPECT := ^XPROP FAIL:.* mbist_fail unknown

.PHONY: checks checks-bad check-scan check-scan-bad check-mbist check-mbist-bad check-xprop check-xprop-bad

checks: check-scan check-mbist check-xprop

checks-bad: check-scan-bad check-mbist-bad check-xprop-bad

# SCAN SHIFT
check-scan: $(NETLIST)
	$(CHECKS_SIM) scan --netlist $(NETLIST) --scan-report '$(SCAN_REPORT)' --build $(CHECKS_BUILD)/scan \
	  --timeout $(CHECKS_TIMEOUT)

check-scan-bad: $(NETLIST)
	$(CHECKS_SIM) scan --netlist $(NETLIST) --scan-report '$(SCAN_REPORT)' --build $(CHECKS_BUILD)/scan_bad \
	  --timeout $(CHECKS_TIMEOUT) --edit $(SCAN_BAD_EDIT) --expect-fail '$(SCAN_BAD_EXPECT)'

# MEMORY BIST
check-mbist: $(NETLIST)
	$(CHECKS_SIM) mbist --netlist $(NETLIST) --build $(CHECKS_BUILD)/mbist --timeout $(CHECKS_TIMEOUT)

check-mbist-bad: $(NETLIST)
	$(CHECKS_SIM) mbist --netlist $(NETLIST) --build $(CHECKS_BUILD)/mbist_bad_bank --timeout $(CHECKS_TIMEOUT) \
	  --sram-model $(MBIST_STUCK_MODEL) --plusargs '$(MBIST_STUCK_BANK)' --expect-fail 'mbist_fail=1 .*fail_bits=0x020 '
	$(CHECKS_SIM) mbist --netlist $(NETLIST) --build $(CHECKS_BUILD)/mbist_bad_log --timeout $(CHECKS_TIMEOUT) \
	  --sram-model $(MBIST_STUCK_MODEL) --plusargs '$(MBIST_STUCK_LOG)' --expect-fail 'mbist_fail=1 .*fail_bits=0x200 '

# X PROPAGATION
check-xprop: $(NETLIST)
	$(CHECKS_SIM) xprop --netlist $(NETLIST) --build $(CHECKS_BUILD)/xprop --timeout $(CHECKS_TIMEOUT)

check-xprop-bad: $(NETLIST)
	$(CHECKS_SIM) xprop --netlist $(NETLIST) --build $(CHECKS_BUILD)/xprop_bad --timeout $(CHECKS_TIMEOUT) \
	  --edit $(XPROP_BAD_EDIT) --expect-fail '$(XPROP_BAD_EXPECT)'

# OWN LAYOUT CHECKS
# On the routed database and on the sign-off command's output, which make signoff writes to
# SIGNOFF_OUT. Each check's log is kept in CHECKS_BUILD and its result lines are shown.
SIGNOFF_OUT     ?= $(CHECKS_ROOT)/build/signoff/dfs_detector
CHECKS_FINAL_DB ?= $(CHECKS_DB_DIR)/final.odb
CHECKS_THREADS  ?= 3
CHECKS_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECKS_MODES    := func shift mbist
CHECKS_CORNERS  := slow fast
CHECKS_SLEW_CORNERS := slow typ fast
CHECKS_SPEF_slow := slow_1p08V_125C
CHECKS_SPEF_typ  := typ_1p20V_25C
CHECKS_SPEF_fast := fast_1p32V_m40C
CHECKS_NOISE    := ^(OpenROAD |Features included|This program is licensed|Components of this program|\[INFO|\[WARNING)

# $(call checks_or,ENVIRONMENT,SCRIPT)
checks_or = env FLOW_ROOT=$(CHECKS_ROOT) FLOW_BUILD=$(CHECKS_BUILD) FLOW_THREADS=$(CHECKS_THREADS) $(1) \
  timeout $(CHECKS_TIMEOUT) $(OPENROAD) -no_init -threads $(CHECKS_THREADS) -exit $(2)

# $(call checks_log,LOG,COMMAND): the command's exit status, with its result lines shown
checks_log = { $(2) > $(1) 2>&1; rc=$$?; grep -v -E '$(CHECKS_NOISE)' $(1); (exit $$rc); }

# $(call checks_bad,LOG,COMMAND,REGEX): passes only if the command fails with REGEX in its log
define checks_bad
	@mkdir -p $(dir $(1))
	@if $(2) > $(1) 2>&1; then echo "   NOT caught: the check passed on its bad input, log in $(1)"; exit 1; fi; \
	if grep -E '$(3)' $(1) | sed 's/^/   /' | grep .; then echo "   caught, log in $(1)"; \
	else echo "   the check failed, but not with /$(3)/, log in $(1)"; exit 1; fi
endef

CHECKS_CURRENTS  = $(foreach f,$(wildcard $(SIGNOFF_OUT)/ir/*.current.csv),--current $(notdir $(f:.current.csv=))=$(f))
CHECKS_EM        = timeout $(CHECKS_TIMEOUT) $(CHECKS_PYTHON) $(CHECKS_DIR)/em.py --tech-lef $(CHECKS_TECH_LEF) --shapes $(CHECKS_BUILD)/em/shapes.tsv
CHECKS_EM_BAD    := --current VDD=$(CHECKS_CASES)/em_bad_VDD.csv --current VSS=$(CHECKS_CASES)/em_bad_VSS.csv
CHECKS_EM_BAD_UNPARSED := --current VDD=$(CHECKS_CASES)/em_bad_VDD.csv --current VSS=$(CHECKS_CASES)/em_bad_unparsed_VSS.csv
CHECKS_SLEW_BAD  := $(CHECKS_CASES)/clock_slew_bad_root.tcl
CHECKS_TREE_SPEF ?= $(CHECKS_DB_DIR)/final_slow.spef
CHECKS_TREE_BAD  := $(CHECKS_CASES)/clock_tree_bad_chain.tcl
CHECKS_TREE_BAD_CHAIN   := ^FAIL: [0-9]+ balancing buffers in series from delaybuf_bad_0 to
CHECKS_TREE_BAD_SIBLING := ^FAIL: ECO sibling eco_clock_sibling_bad [(]

# $(call checks_slew,MODE,CORNER,PRELOAD,DIR)
checks_slew = $(call checks_or,CHECKS_DB=$(CHECKS_FINAL_DB) CHECKS_MODE=$(1) CHECKS_CORNER=$(2) CHECKS_PRELOAD=$(3) \
  CHECKS_SPEF=$(SIGNOFF_OUT)/parasitics/$(CHECKS_SPEF_$(2)).spef CHECKS_OUT=$(CHECKS_BUILD)/$(4)/$(1)_$(2),$(CHECKS_DIR)/clock_slew.tcl)

# $(call checks_tree,PRELOAD)
checks_tree = $(call checks_or,CHECKS_DB=$(CHECKS_FINAL_DB) CHECKS_SPEF=$(CHECKS_TREE_SPEF) CHECKS_PRELOAD=$(1),$(CHECKS_DIR)/clock_tree_check.tcl)

.PHONY: check-own check-own-bad check-em check-em-bad check-clock-width check-clock-width-bad \
        check-utilization check-utilization-bad check-clock-slew check-clock-slew-bad \
        check-clock-tree check-clock-tree-bad check-scan-enable check-scan-enable-bad

check-own: check-em check-clock-width check-utilization check-clock-slew check-clock-tree check-scan-enable \
           check-antenna-gds

check-own-bad: check-em-bad check-clock-width-bad check-utilization-bad check-clock-slew-bad check-clock-tree-bad \
               check-scan-enable-bad check-antenna-gds-bad

# ELECTROMIGRATION
$(CHECKS_BUILD)/em/shapes.tsv: $(CHECKS_FINAL_DB) $(CHECKS_DIR)/em_shapes.tcl $(CHECKS_ROOT)/flow/settings.tcl
	@mkdir -p $(dir $@)
	@$(call checks_or,CHECKS_DB=$< CHECKS_SHAPES=$@,$(CHECKS_DIR)/em_shapes.tcl) > $@.log 2>&1 \
	  || { tail -n 20 $@.log; echo "supply shapes not written, log in $@.log"; exit 1; }

check-em: $(CHECKS_BUILD)/em/shapes.tsv
	@$(call checks_log,$(CHECKS_BUILD)/em/em.log,$(CHECKS_EM) $(CHECKS_CURRENTS))

check-em-bad: $(CHECKS_BUILD)/em/shapes.tsv
	$(call checks_bad,$(CHECKS_BUILD)/em/em_bad.log,$(CHECKS_EM) $(CHECKS_EM_BAD),^FAIL: VDD strap Metal1 )
	$(call checks_bad,$(CHECKS_BUILD)/em/em_bad_unparsed.log,$(CHECKS_EM) $(CHECKS_EM_BAD_UNPARSED),^ERROR: .*em_bad_unparsed_VSS.csv:3: unparsed line)

# IR DROP MAPS
# Pictures of the command's static drop per rail, from its voltage files and the die outline.
DROP_MAP_DIR    ?= $(CHECKS_BUILD)/drop_map
DROP_MAP_RAILS  ?= VDD VSS
DROP_MAP_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_FINAL_DEF ?= $(CHECKS_DB_DIR)/final.def

.PHONY: report-drop-map

report-drop-map:
	@timeout $(CHECKS_TIMEOUT) $(DROP_MAP_PYTHON) $(CHECKS_ROOT)/scripts/report/drop_map.py --def $(CHECKS_FINAL_DEF) \
	  --out $(DROP_MAP_DIR) $(foreach r,$(DROP_MAP_RAILS),$(SIGNOFF_OUT)/ir/$(r).voltage.csv)

# CLOCK WIRE WIDTH
check-clock-width: $(CHECKS_FINAL_DB)
	@mkdir -p $(CHECKS_BUILD)
	@$(call checks_log,$(CHECKS_BUILD)/clock_width.log,$(call checks_or,CHECKS_DB=$<,$(CHECKS_DIR)/clock_width.tcl))

check-clock-width-bad: $(CHECKS_FINAL_DB)
	$(call checks_bad,$(CHECKS_BUILD)/clock_width_bad.log,$(call checks_or,CHECKS_DB=$< \
	  CHECKS_PRELOAD=$(CHECKS_CASES)/clock_width_bad_trunk.tcl,$(CHECKS_DIR)/clock_width.tcl),^FAIL: .* um wide, needs )
	$(call checks_bad,$(CHECKS_BUILD)/clock_width_bad_gate.log,$(call checks_or,CHECKS_DB=$< \
	  CHECKS_PRELOAD=$(CHECKS_CASES)/clock_width_bad_gate.tcl,$(CHECKS_DIR)/clock_width.tcl),^FAIL: .* um wide, needs )

# UTILIZATION
check-utilization: $(CHECKS_FINAL_DB)
	@mkdir -p $(CHECKS_BUILD)
	@$(call checks_log,$(CHECKS_BUILD)/utilization.log,$(call checks_or,CHECKS_DB=$<,$(CHECKS_DIR)/utilization.tcl))

check-utilization-bad: $(CHECKS_FINAL_DB)
	$(call checks_bad,$(CHECKS_BUILD)/utilization_bad.log,$(call checks_or,CHECKS_DB=$< \
	  CHECKS_PRELOAD=$(CHECKS_CASES)/util_bad_extra_cells.tcl,$(CHECKS_DIR)/utilization.tcl),^UTILIZATION FAIL: .* above )
	$(call checks_bad,$(CHECKS_BUILD)/utilization_bad_few.log,$(call checks_or,CHECKS_DB=$< \
	  CHECKS_PRELOAD=$(CHECKS_CASES)/util_bad_fewer_cells.tcl,$(CHECKS_DIR)/utilization.tcl),^UTILIZATION FAIL: .* below )

# CLOCK SLEW
# One session for each mode and corner, so that no session holds two corners.
check-clock-slew: $(CHECKS_FINAL_DB)
	@mkdir -p $(CHECKS_BUILD)/clock_slew
	@failed=0; \
	$(foreach m,$(CHECKS_MODES),$(foreach c,$(CHECKS_SLEW_CORNERS),\
	  $(call checks_log,$(CHECKS_BUILD)/clock_slew/$(m)_$(c).log,$(call checks_slew,$(m),$(c),,clock_slew)) || failed=1;)) \
	test $$failed -eq 0

# The resized buffer must be named in a failing pin of some session.
check-clock-slew-bad: $(CHECKS_FINAL_DB)
	@mkdir -p $(CHECKS_BUILD)/clock_slew_bad
	@passed=0; \
	$(foreach m,$(CHECKS_MODES),$(foreach c,$(CHECKS_SLEW_CORNERS),\
	  $(call checks_slew,$(m),$(c),$(CHECKS_SLEW_BAD),clock_slew_bad) > $(CHECKS_BUILD)/clock_slew_bad/$(m)_$(c).log 2>&1 \
	    && passed=1;)) \
	if [ $$passed -eq 1 ]; then echo "   NOT caught: a session passed on the bad input"; exit 1; fi; \
	buffer=$$(sed -n 's/^bad case: \([^ ]*\) .*/\1/p' $(CHECKS_BUILD)/clock_slew_bad/func_slow.log); \
	if [ -n "$$buffer" ] && grep -h "^FAIL: .* $$buffer/[^ ]*: slew .* over" $(CHECKS_BUILD)/clock_slew_bad/*.log | sed 's/^/   /' | grep .; \
	then echo "   caught, logs in $(CHECKS_BUILD)/clock_slew_bad"; \
	else echo "   every session failed, but none on the resized buffer '$$buffer'"; exit 1; fi

# CLOCK TREE
# Insertion and spread of clk, balancing buffers in series and ECO siblings, at slow with the
# parasitics that the report stage writes beside the final database.
check-clock-tree: $(CHECKS_FINAL_DB)
	@mkdir -p $(CHECKS_BUILD)
	@$(call checks_log,$(CHECKS_BUILD)/clock_tree.log,$(call checks_tree,))

# Both the renamed chain and the renamed sibling must be named in a failure.
check-clock-tree-bad: $(CHECKS_FINAL_DB)
	@mkdir -p $(CHECKS_BUILD)
	@log=$(CHECKS_BUILD)/clock_tree_bad.log; \
	if $(call checks_tree,$(CHECKS_TREE_BAD)) > $$log 2>&1; then echo "   NOT caught: the check passed on its bad input, log in $$log"; exit 1; fi; \
	missed=0; \
	for expect in '$(CHECKS_TREE_BAD_CHAIN)' '$(CHECKS_TREE_BAD_SIBLING)'; do \
	  grep -E "$$expect" $$log | head -n 3 | sed 's/^/   /' | grep . || { echo "   not named: /$$expect/"; missed=1; }; \
	done; \
	if [ $$missed -eq 0 ]; then echo "   caught, log in $$log"; \
	else echo "   the check failed, but not on all that the bad case changed, log in $$log"; exit 1; fi

# REPORTS
# Clock tree quality on the final database, one session a corner, with the parasitics that
# the report stage writes beside it. The text goes to REPORT_BUILD/reports.
REPORT_BUILD     ?= $(CHECKS_DB_DIR)
REPORT_DB        ?= $(CHECKS_FINAL_DB)
REPORT_SPEF_slow ?= $(CHECKS_DB_DIR)/final_slow.spef
REPORT_SPEF_fast ?= $(CHECKS_DB_DIR)/final_fast.spef
REPORT_THREADS   ?= 4

# $(call report_clock_tree,CORNER)
report_clock_tree = env FLOW_ROOT=$(CHECKS_ROOT) FLOW_BUILD=$(REPORT_BUILD) FLOW_THREADS=$(REPORT_THREADS) \
  CLOCK_TREE_CORNER=$(1) CLOCK_TREE_DB=$(REPORT_DB) CLOCK_TREE_SPEF=$(REPORT_SPEF_$(1)) \
  timeout $(CHECKS_TIMEOUT) $(OPENROAD) -no_init -threads $(REPORT_THREADS) -exit $(CHECKS_ROOT)/scripts/report/clock_tree.tcl

.PHONY: report-clock-tree

report-clock-tree: $(REPORT_DB)
	@mkdir -p $(REPORT_BUILD)/reports
	@failed=0; \
	$(foreach c,$(CHECKS_CORNERS),\
	  $(call checks_log,$(REPORT_BUILD)/reports/clock_tree_$(c).log,$(call report_clock_tree,$(c))) || failed=1;) \
	test $$failed -eq 0

# Worst setup endpoints at slow and hold endpoints at fast, by mode and path group, with the
# clock arrivals at both ends and the pin where their clock paths part. One session for each
# mode and corner, so that no session holds two corners.
REPORT_PATHS_COUNT ?= 5

# $(call report_paths,MODE,CORNER,PRELOAD)
report_paths = env FLOW_ROOT=$(CHECKS_ROOT) FLOW_BUILD=$(REPORT_BUILD) FLOW_THREADS=$(REPORT_THREADS) \
  WORST_PATHS_MODE=$(1) WORST_PATHS_CORNER=$(2) WORST_PATHS_DB=$(REPORT_DB) WORST_PATHS_SPEF=$(REPORT_SPEF_$(2)) \
  WORST_PATHS_COUNT=$(REPORT_PATHS_COUNT) WORST_PATHS_PRELOAD=$(3) \
  timeout $(CHECKS_TIMEOUT) $(OPENROAD) -no_init -threads $(REPORT_THREADS) -exit $(CHECKS_ROOT)/scripts/report/worst_paths.tcl

.PHONY: report-paths report-paths-bad

report-paths: $(REPORT_DB)
	@mkdir -p $(REPORT_BUILD)/reports
	@failed=0; \
	$(foreach m,$(CHECKS_MODES),$(foreach c,$(CHECKS_CORNERS),\
	  $(call checks_log,$(REPORT_BUILD)/reports/worst_paths_$(m)_$(c).log,$(call report_paths,$(m),$(c),)) || failed=1;)) \
	test $$failed -eq 0

REPORT_PATHS_BAD := $(CHECKS_CASES)/paths_bad_spef.tcl

report-paths-bad:
	$(call checks_bad,$(CHECKS_BUILD)/worst_paths_bad_spef.log,$(call report_paths,func,slow,$(REPORT_PATHS_BAD)),^ERROR: no parasitics .*_missing.spef)
	$(call checks_bad,$(CHECKS_BUILD)/worst_paths_bad_mode.log,$(call report_paths,scan,slow,),^ERROR: mode scan is not )

# Integration figures for the notes, one OpenROAD run a corner, from the final database with its
# parasitics, the hand-off abstract and the sign-off command's IR output. REPORT_RUN names the
# run in the report's title.
REPORT_RUN ?=
REPORT_LEF ?= $(abspath $(CHECKS_DB_DIR)/../handoff/dfs_detector.lef)

# $(call report_integration,CORNER)
report_integration = env FLOW_ROOT=$(CHECKS_ROOT) FLOW_BUILD=$(REPORT_BUILD) FLOW_THREADS=$(REPORT_THREADS) \
  INTEGRATION_CORNER=$(1) INTEGRATION_RUN='$(REPORT_RUN)' INTEGRATION_DB=$(REPORT_DB) INTEGRATION_SPEF=$(REPORT_SPEF_$(1)) \
  INTEGRATION_LEF=$(REPORT_LEF) SIGNOFF_OUT=$(SIGNOFF_OUT) \
  timeout $(CHECKS_TIMEOUT) $(OPENROAD) -no_init -threads $(REPORT_THREADS) -exit $(CHECKS_ROOT)/scripts/report/integration.tcl

.PHONY: report-integration

report-integration: $(REPORT_DB)
	@mkdir -p $(REPORT_BUILD)/reports
	@failed=0; \
	$(foreach c,$(CHECKS_CORNERS),\
	  $(call checks_log,$(REPORT_BUILD)/reports/integration_$(c).log,$(call report_integration,$(c))) || failed=1;) \
	test $$failed -eq 0

# POWER BREAKDOWN
# The sign-off command's power per instance, by class and by unit, on the flow's final netlist.
POWER_INSTANCES ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_NETLIST   ?= $(CHECKS_DB_DIR)/final.v
POWER_REPORT    ?= $(CHECKS_BUILD)/power_breakdown.txt
POWER_TABLE     ?= $(CHECKS_BUILD)/power_breakdown.tsv
CHECKS_POWER     = timeout $(CHECKS_TIMEOUT) $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/report/power_breakdown.py
POWER_BAD_UNPARSED_EXPECT := ^ERROR: .*power_bad_unparsed.tsv:5: unparsed row
POWER_BAD_UNKNOWN_EXPECT  := ^ERROR: 1 instances of .*power_bad_unknown.tsv are not in the netlist, first _999999_

.PHONY: report-power report-power-bad

report-power:
	@mkdir -p $(dir $(POWER_REPORT)) $(dir $(POWER_TABLE))
	@$(CHECKS_POWER) --power $(POWER_INSTANCES) --netlist $(POWER_NETLIST) --tsv $(POWER_TABLE) \
	  > $(POWER_REPORT).tmp || { cat $(POWER_REPORT).tmp; exit 1; }
	@mv $(POWER_REPORT).tmp $(POWER_REPORT)
	@cat $(POWER_REPORT)

report-power-bad:
	$(call checks_bad,$(CHECKS_BUILD)/power_bad_unparsed.log,$(CHECKS_POWER) \
	  --power $(CHECKS_CASES)/power_bad_unparsed.tsv --netlist $(POWER_NETLIST),$(POWER_BAD_UNPARSED_EXPECT))
	$(call checks_bad,$(CHECKS_BUILD)/power_bad_unknown.log,$(CHECKS_POWER) \
	  --power $(CHECKS_CASES)/power_bad_unknown.tsv --netlist $(POWER_NETLIST),$(POWER_BAD_UNKNOWN_EXPECT))

# PIN AND TAP MOVES
# Every pin and supply tap of the hand-off abstract against the abstract of an earlier release,
# which PIN_MOVES_OLD must name. Missing pins and changes of port count, face or layer fail.
PIN_MOVES_OLD    ?=
PIN_MOVES_NEW    ?= $(FLOW_HANDOFF)/dfs_detector.lef
PIN_MOVES_REPORT ?= $(CHECKS_BUILD)/pin_moves.txt
CHECKS_PIN_MOVES  = timeout $(CHECKS_TIMEOUT) $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/report/pin_moves.py
PIN_MOVES_BAD_EXPECT := ^ERROR: pin irq is in .*pin_moves_bad_old.lef and not in .*pin_moves_bad_new.lef

.PHONY: report-pin-moves report-pin-moves-bad

report-pin-moves:
	@test -n '$(PIN_MOVES_OLD)' || { echo "ERROR: PIN_MOVES_OLD is not set, give the abstract of the earlier release"; exit 1; }
	@mkdir -p $(dir $(PIN_MOVES_REPORT))
	@rm -f $(PIN_MOVES_REPORT)
	@$(CHECKS_PIN_MOVES) $(PIN_MOVES_OLD) $(PIN_MOVES_NEW) > $(PIN_MOVES_REPORT).tmp || { cat $(PIN_MOVES_REPORT).tmp; exit 1; }
	@mv $(PIN_MOVES_REPORT).tmp $(PIN_MOVES_REPORT)
	@cat $(PIN_MOVES_REPORT)

report-pin-moves-bad:
	$(call checks_bad,$(CHECKS_BUILD)/pin_moves_bad.log,$(CHECKS_PIN_MOVES) \
	  $(CHECKS_CASES)/pin_moves_bad_old.lef $(CHECKS_CASES)/pin_moves_bad_new.lef,$(PIN_MOVES_BAD_EXPECT))

# GATING EQUIVALENCE
# Formal proofs that the clock gates of release 1.1 change nothing that a reader takes, against
# the RTL of release 1.0 from the repository's history. About six minutes on two cores.
GATING_BUILD      ?= $(CHECKS_BUILD)/gating
GATING_RELEASE    ?= 958b082
GATING_JOBS       ?= 2
GATING_TIMEOUT    ?= 1800
GATING_PROVE       = $(CHECKS_PYTHON) $(CHECKS_DIR)/gating/prove.py --release $(GATING_RELEASE) \
  --jobs $(GATING_JOBS) --timeout $(GATING_TIMEOUT)
GATING_BAD_PATCH  := $(CHECKS_CASES)/gating_bad_bank.patch
GATING_BAD_EXPECT := ^FAILED hist_bank: FAIL

.PHONY: prove-gating prove-gating-bad

prove-gating:
	@$(GATING_PROVE) --build $(GATING_BUILD)

prove-gating-bad:
	$(call checks_bad,$(GATING_BUILD)/bad/prove.log,$(GATING_PROVE) --build $(GATING_BUILD)/bad \
	  --patch $(GATING_BAD_PATCH) hist_bank,$(GATING_BAD_EXPECT))

# SCAN ENABLE IN SHIFT
# One session a corner: setup at slow, hold at fast, on the flow's final parasitics.
CHECKS_SCAN_EN_BAD := $(CHECKS_CASES)/scan_enable_bad_budget.tcl

# $(call checks_scan_en,CORNER,PRELOAD)
checks_scan_en = $(call checks_or,CHECKS_DB=$(CHECKS_FINAL_DB) CHECKS_CORNER=$(1) CHECKS_PRELOAD=$(2) \
  CHECKS_SPEF=$(CHECKS_DB_DIR)/final_$(1).spef,$(CHECKS_DIR)/scan_enable.tcl)

.PHONY: check-scan-enable check-scan-enable-bad

check-scan-enable: $(CHECKS_FINAL_DB)
	@mkdir -p $(CHECKS_BUILD)
	@$(call checks_log,$(CHECKS_BUILD)/scan_enable_slow.log,$(call checks_scan_en,slow,))
	@$(call checks_log,$(CHECKS_BUILD)/scan_enable_fast.log,$(call checks_scan_en,fast,))

check-scan-enable-bad: $(CHECKS_FINAL_DB)
	$(call checks_bad,$(CHECKS_BUILD)/scan_enable_bad.log,$(call checks_scan_en,slow,$(CHECKS_SCAN_EN_BAD)),^FAIL: scan_en to adc_clk misses max by )

# ANTENNAS ON THE GDS
# The kit's antenna deck, edited to count a diode or a driver only from the metal that joins
# it, on the final GDS with the SRAMs' own wiring and gates, which check_antennas does not
# see. It takes over half an hour at eight threads.
CHECKS_GDS             ?= $(CHECKS_DB_DIR)/final.gds
CHECKS_ANTENNA_THREADS ?= 8
CHECKS_ANTENNA_TIMEOUT ?= 5400
CHECKS_KIT_LEFS         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                          $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x*_c2_bm_bist.lef)
CHECKS_ANTENNA          = $(CHECKS_PYTHON) $(CHECKS_DIR)/antenna_gds.py --threads $(CHECKS_ANTENNA_THREADS) \
                          --timeout $(CHECKS_ANTENNA_TIMEOUT)
CHECKS_ANTENNA_BAD     := $(CHECKS_BUILD)/antenna_bad/antenna_bad.gds
CHECKS_ANTENNA_PYTHON  ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-antenna-gds check-antenna-gds-bad

check-antenna-gds: $(CHECKS_GDS)
	@mkdir -p $(CHECKS_BUILD)/antenna
	@$(call checks_log,$(CHECKS_BUILD)/antenna/check.log,$(CHECKS_ANTENNA) --gds $(CHECKS_GDS) --top dfs_detector \
	  --build $(CHECKS_BUILD)/antenna --def $(CHECKS_FINAL_DEF) $(addprefix --lef ,$(CHECKS_KIT_LEFS)))

# A gate under a Metal1 plate, whose diode only Metal2 joins.
check-antenna-gds-bad:
	@mkdir -p $(dir $(CHECKS_ANTENNA_BAD))
	$(CHECKS_ANTENNA_PYTHON) $(CHECKS_CASES)/antenna_bad_plate.py $(CHECKS_ANTENNA_BAD) antenna_bad
	$(call checks_bad,$(CHECKS_BUILD)/antenna_bad/check.log,$(CHECKS_ANTENNA) --gds $(CHECKS_ANTENNA_BAD) --top antenna_bad \
	  --build $(CHECKS_BUILD)/antenna_bad,^FAIL: Ant.b_Metal1 769 against 200)
