export DESIGN_NAME     = dfs_detector
export DESIGN_NICKNAME = dfs_detector
export PLATFORM        = ihp-sg13g2

FLOW_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_RTL_DIR ?= $(FLOW_ROOT)/rtl
export FLOW_ROOT

# SystemVerilog through yosys-slang (read_slang); the installed ORFS takes SYNTH_HDL_FRONTEND=slang.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard $(FLOW_RTL_DIR)/*.sv))
export SDC_FILE           = $(FLOW_ROOT)/constraints/func.sdc

# The ten SRAMs: two masters, slow and fast views (setup at slow, hold at slow and fast).
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
# Non-empty ADDITIONAL_LIBS makes ORFS black-box every Liberty cell for slang, so a
# behavioural SRAM model among the RTL files cannot replace the macro.
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Map at the setup corner (slow 1.08 V 125 C); the later stages load slow and fast.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis settings from the closing notes (ihp-sg13g2 at size): ABC_AREA=1 gave the faster
# logic here; -noabc leaves all mapping to ORFS's Liberty ABC pass.
export ABC_AREA      = 1
export SYNTH_ARGS    = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 8695
# Kept for the record: in this ORFS REMOVE_ABC_BUFFERS acts in the ORFS floorplan step only,
# which we do not run; flow/floorplan.tcl removes the ABC buffers itself (remove_buffers).
export REMOVE_ABC_BUFFERS = 1
# Drops yosys's src attributes, which carry the RTL's path, so that checkouts at different
# paths give the same netlist and the same stage hashes from there on.
export SYNTH_REPEATABLE_BUILD = 1
# Flat netlist with '.' as hierarchy separator (register names as in ports.md).
export SYNTH_HIERARCHICAL   = 0
export SYNTH_HIER_SEPARATOR = .

export NUM_CORES ?= $(FLOW_THREADS)
