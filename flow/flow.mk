FLOW_MK_DIR    := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT      := $(abspath $(FLOW_MK_DIR)..)
FLOW_THREADS   ?= 8
# Exported, so that the stage stamps hash the same count whether or not it was given on
# the command line.
export FLOW_THREADS
FLOW_RTL_DIR   ?= $(FLOW_ROOT)/rtl
FLOW_BUILD     ?= $(FLOW_ROOT)/build/dfs_detector
OPENROAD       ?= openroad

override FLOW_RTL_DIR := $(abspath $(FLOW_RTL_DIR))
override FLOW_BUILD   := $(abspath $(FLOW_BUILD))
FLOW_STAMPS    := $(FLOW_BUILD)/stamps
FLOW_ORFS_WORK := $(FLOW_BUILD)/orfs
FLOW_ORFS_OUT  := $(FLOW_ORFS_WORK)/results/ihp-sg13g2/dfs_detector/base
FLOW_RUN       := $(FLOW_ROOT)/scripts/flow/run_stage.sh
FLOW_ENV       := env FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS)
FLOW_OR        := $(FLOW_ENV) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit
FLOW_COMMON    := $(FLOW_ROOT)/flow/settings.tcl $(FLOW_ROOT)/scripts/flow/lib.tcl
FLOW_SDC       := $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc \
                  $(FLOW_ROOT)/constraints/mbist.sdc $(FLOW_ROOT)/constraints/common.sdc
FLOW_RTL_FILES  = $(sort $(wildcard $(FLOW_RTL_DIR)/*.sv))

.PHONY: flow flow-synth flow-floorplan flow-scan flow-pdn flow-place flow-stitch flow-detail \
        flow-check flow-fpcheck flow-fpcheck-bad flow-clean \
        flow-cts flow-groute flow-route flow-extract flow-eco flow-final flow-gds flow-report flow-layout

flow: flow-check flow-fpcheck

# ORFS synthesis only; its own make is run clean each time our stamp says the inputs changed,
# with our environment and make flags kept out of it.
flow-synth:
	@test -n "$(FLOW_RTL_FILES)" || { echo "flow-synth: no SystemVerilog in $(FLOW_RTL_DIR)"; exit 1; }
	@$(FLOW_RUN) synth $(FLOW_STAMPS)/synth.stamp $(FLOW_BUILD)/synth.v \
	  -- $(FLOW_ROOT)/flow/config.mk $(FLOW_RTL_FILES) $(FLOW_SDC) \
	  -- sh -c 'set -e; \
	    mkdir -p $(FLOW_BUILD); \
	    for t in clean_synth synth; do \
	      env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(MAKE) -C $(FLOW_HOME) \
	        DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_ORFS_WORK) \
	        FLOW_ROOT=$(FLOW_ROOT) FLOW_RTL_DIR=$(FLOW_RTL_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	        NUM_CORES=$(FLOW_THREADS) $$t; \
	    done; \
	    cp $(FLOW_ORFS_OUT)/1_2_yosys.v $(FLOW_BUILD)/synth.v; \
	    cp $(FLOW_ORFS_WORK)/reports/ihp-sg13g2/dfs_detector/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt'

# $(call flow_stage,NAME,SCRIPT,IN_DB,OUT_DB)
define flow_stage
	@$(FLOW_RUN) $(1) $(FLOW_STAMPS)/$(1).stamp $(FLOW_BUILD)/$(4) \
	  -- $(FLOW_ROOT)/flow/$(2) $(FLOW_COMMON) $(FLOW_BUILD)/$(3) $(5) \
	  -- $(FLOW_OR) $(FLOW_ROOT)/flow/$(2)
endef

flow-floorplan: flow-synth
	$(call flow_stage,floorplan,floorplan.tcl,synth.v,2_floorplan.odb)
flow-scan: flow-floorplan
	$(call flow_stage,scan_replace,scan_replace.tcl,2_floorplan.odb,3_scan.odb)
flow-pdn: flow-scan
	$(call flow_stage,pdn,pdn.tcl,3_scan.odb,4_pdn.odb)
flow-place: flow-pdn
	$(call flow_stage,global_place,global_place.tcl,4_pdn.odb,5_gplace.odb)
flow-stitch: flow-place
	$(call flow_stage,scan_stitch,scan_stitch.tcl,5_gplace.odb,6_stitch.odb)
flow-detail: flow-stitch
	$(call flow_stage,detail_place,detail_place.tcl,6_stitch.odb,7_placed.odb,$(FLOW_SDC))

# LAYOUT
# From the placed database to the routed one, the GDS and the closing report. Detailed
# routing takes about an hour on eight threads.
flow-cts: flow-detail
	$(call flow_stage,clock_tree,clock_tree.tcl,7_placed.odb,8_cts.odb,$(FLOW_SDC))
flow-groute: flow-cts
	$(call flow_stage,global_route,global_route.tcl,8_cts.odb,9_groute.odb,$(FLOW_SDC))
flow-route: flow-groute
	$(call flow_stage,detail_route,detail_route.tcl,9_groute.odb,10_route.odb)
flow-extract: flow-route
	@$(FLOW_RUN) extract $(FLOW_STAMPS)/extract.stamp $(FLOW_BUILD)/10_route_fast.spef \
	  -- $(FLOW_ROOT)/flow/extract.tcl $(FLOW_COMMON) $(FLOW_BUILD)/10_route.odb \
	  -- env DFS_EXTRACT_DB=10_route.odb DFS_EXTRACT_PREFIX=10_route $(FLOW_OR) $(FLOW_ROOT)/flow/extract.tcl
flow-eco: flow-extract
	$(call flow_stage,eco,eco.tcl,9_groute.odb,11_eco.odb,$(FLOW_SDC) $(FLOW_BUILD)/10_route_slow.spef $(FLOW_BUILD)/10_route_fast.spef)
flow-final: flow-eco
	$(call flow_stage,finish,finish.tcl,11_eco.odb,final.odb)
flow-gds: flow-final
	$(call flow_stage,stream,stream.tcl,final.def,final.gds)
flow-report: flow-gds
	$(call flow_stage,report,report.tcl,final.odb,reports/final_summary.txt,$(FLOW_SDC) $(FLOW_BUILD)/final.gds)
flow-layout: flow-report

flow-check: flow-detail
	@for m in func shift mbist; do \
	  $(FLOW_RUN) check_$$m $(FLOW_STAMPS)/check_$$m.stamp $(FLOW_BUILD)/reports/8_check_$$m.txt \
	    -- $(FLOW_ROOT)/flow/check.tcl $(FLOW_COMMON) $(FLOW_BUILD)/7_placed.odb $(FLOW_SDC) \
	    -- env DFS_CHECK_MODE=$$m $(FLOW_OR) $(FLOW_ROOT)/flow/check.tcl || exit 1; \
	done

flow-fpcheck: flow-detail
	@$(FLOW_RUN) check_floorplan $(FLOW_STAMPS)/check_floorplan.stamp $(FLOW_BUILD)/reports/check_floorplan.txt \
	  -- $(FLOW_ROOT)/scripts/flow/check_floorplan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/7_placed.odb \
	  -- $(FLOW_OR) $(FLOW_ROOT)/scripts/flow/check_floorplan.tcl

# Each bad case edits the placed database in memory before the check; the target passes only
# if check_floorplan exits non-zero on every case.
flow-fpcheck-bad: flow-detail
	@for c in $(sort $(wildcard $(FLOW_ROOT)/tests/cases/fp_bad_*.tcl)); do \
	  echo "== bad case $$(basename $$c)"; \
	  if $(FLOW_ENV) FP_CHECK_PRELOAD=$$c FP_CHECK_REPORT=$(FLOW_BUILD)/reports/check_floorplan_$$(basename $$c .tcl).txt \
	       $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/scripts/flow/check_floorplan.tcl \
	       > $(FLOW_BUILD)/reports/check_floorplan_$$(basename $$c .tcl).log 2>&1; then \
	    echo "   NOT caught: check_floorplan passed"; exit 1; \
	  else \
	    grep -E '^(MISS|ERROR)' $(FLOW_BUILD)/reports/check_floorplan_$$(basename $$c .tcl).log | sed 's/^/   /'; \
	    echo "   caught (check_floorplan exited non-zero)"; \
	  fi; \
	done

flow-clean:
	rm -rf $(FLOW_BUILD)

# HAND-OFF
# Views for chip integration, from the final database of FLOW_BUILD (make flow-layout first).
# Each timing view is written in a session of its own, with only its corner loaded.
FLOW_HANDOFF    ?= $(FLOW_BUILD)/../handoff
override FLOW_HANDOFF := $(abspath $(FLOW_HANDOFF))
FLOW_HANDOFF_OR := $(FLOW_ENV) FLOW_HANDOFF=$(FLOW_HANDOFF) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit
FLOW_HANDOFF_IN := $(FLOW_ROOT)/flow/handoff.tcl $(FLOW_COMMON) $(FLOW_BUILD)/final.odb
FLOW_HANDOFF_COPIES := $(addprefix $(FLOW_HANDOFF)/dfs_detector,.gds .v _slow.spef _fast.spef)
FLOW_HANDOFF_VIEWS  := $(FLOW_HANDOFF_COPIES) $(addprefix $(FLOW_HANDOFF)/dfs_detector,.lef _slow.lib _fast.lib .sdc)

.PHONY: handoff handoff-copy handoff-lef handoff-slow handoff-fast handoff-lef-bad

handoff: handoff-copy handoff-lef handoff-slow handoff-fast
	@ls -l $(FLOW_HANDOFF_VIEWS)

handoff-copy: $(FLOW_HANDOFF_COPIES)
$(FLOW_HANDOFF)/dfs_detector.gds: $(FLOW_BUILD)/final.gds
$(FLOW_HANDOFF)/dfs_detector.v: $(FLOW_BUILD)/final.v
$(FLOW_HANDOFF)/dfs_detector_slow.spef: $(FLOW_BUILD)/final_slow.spef
$(FLOW_HANDOFF)/dfs_detector_fast.spef: $(FLOW_BUILD)/final_fast.spef
$(FLOW_HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# The abstract is read back against the hand-off netlist and the floorplan's L.
handoff-lef: $(FLOW_HANDOFF)/dfs_detector.v
	@$(FLOW_RUN) handoff_abstract $(FLOW_STAMPS)/handoff_abstract.stamp $(FLOW_HANDOFF)/dfs_detector.lef \
	  -- $(FLOW_HANDOFF_IN) \
	  -- env DFS_HANDOFF_VIEW=abstract $(FLOW_HANDOFF_OR) $(FLOW_ROOT)/flow/handoff.tcl
	@$(FLOW_RUN) check_abstract $(FLOW_STAMPS)/check_abstract.stamp $(FLOW_BUILD)/reports/check_abstract.txt \
	  -- $(FLOW_ROOT)/scripts/flow/check_abstract.tcl $(FLOW_COMMON) $(FLOW_HANDOFF)/dfs_detector.lef \
	     $(FLOW_HANDOFF)/dfs_detector.v \
	  -- $(FLOW_HANDOFF_OR) $(FLOW_ROOT)/scripts/flow/check_abstract.tcl
	@cat $(FLOW_BUILD)/reports/check_abstract.txt

# The slow session also writes the SDC.
handoff-slow handoff-fast: handoff-%:
	@$(FLOW_RUN) handoff_$* $(FLOW_STAMPS)/handoff_$*.stamp $(FLOW_HANDOFF)/dfs_detector_$*.lib \
	  -- $(FLOW_HANDOFF_IN) $(FLOW_BUILD)/final_$*.spef $(FLOW_SDC) \
	  -- env DFS_HANDOFF_VIEW=$* $(FLOW_HANDOFF_OR) $(FLOW_ROOT)/flow/handoff.tcl

# Passes only if check_abstract fails on the tool's own abstract (bounding box, no OVERLAP)
# and on the hand-off abstract without its VDD pin.
handoff-lef-bad: handoff-lef
	@mkdir -p $(FLOW_BUILD)/handoff_bad
	@sed '/^  PIN VDD$$/,/^  END VDD$$/d' $(FLOW_HANDOFF)/dfs_detector.lef > $(FLOW_BUILD)/handoff_bad/no_vdd.lef
	@for lef in $(FLOW_BUILD)/handoff_abstract_raw.lef $(FLOW_BUILD)/handoff_bad/no_vdd.lef; do \
	  name=$(FLOW_BUILD)/handoff_bad/$$(basename $$lef .lef); \
	  echo "== bad case $$(basename $$lef)"; \
	  if env ABSTRACT_LEF=$$lef ABSTRACT_REPORT=$$name.txt \
	       $(FLOW_HANDOFF_OR) $(FLOW_ROOT)/scripts/flow/check_abstract.tcl > $$name.log 2>&1; then \
	    echo "   NOT caught: check_abstract passed"; exit 1; \
	  else \
	    grep -E '^MISS' $$name.log | sed 's/^/   /'; \
	    echo "   caught (check_abstract exited non-zero)"; \
	  fi; \
	done
