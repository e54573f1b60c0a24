set sdc_mode func

# CLOCKS
# clk: core clock, 115 MHz.
create_clock -name clk -period 8.695 [get_ports clk]
# adc_clk: ADC sample clock, 40 MHz, asynchronous to clk (its crossings are bounded below).
create_clock -name adc_clk -period 25.0 [get_ports adc_clk]

# MODE
# Functional mode: scan shift off, reset synchronizers not bypassed, memory BIST idle.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode low, so the reset synchronizers are in the reset paths.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the memory BIST is not requested.
set_case_analysis 0 [get_ports mbist_en]

# The shared part lies beside this file (ORFS reads a copy of it from elsewhere: FLOW_ROOT).
set dfs_sdc_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $dfs_sdc_dir common.sdc]] && [info exists ::env(FLOW_ROOT)]} {
    set dfs_sdc_dir [file join $::env(FLOW_ROOT) constraints]
}
source [file join $dfs_sdc_dir common.sdc]
