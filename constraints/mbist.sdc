set sdc_mode mbist

# CLOCKS
# clk: core clock, 115 MHz; it also clocks the SRAMs' BIST ports.
create_clock -name clk -period 8.695 [get_ports clk]
# adc_clk: ADC sample clock, 40 MHz, asynchronous to clk.
create_clock -name adc_clk -period 25.0 [get_ports adc_clk]

# MODE
# Memory BIST mode: mbist_en is left free, because it rises and falls at the core clock
# and every register it switches must take the change in the same cycle. This mode
# therefore times every functional path as well.
# Memory BIST mode: scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Memory BIST mode: test_mode low, the reset synchronizers are in the reset paths.
set_case_analysis 0 [get_ports test_mode]

# The shared part lies beside this file (ORFS reads a copy of it from elsewhere: FLOW_ROOT).
set dfs_sdc_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $dfs_sdc_dir common.sdc]] && [info exists ::env(FLOW_ROOT)]} {
    set dfs_sdc_dir [file join $::env(FLOW_ROOT) constraints]
}
source [file join $dfs_sdc_dir common.sdc]
