set sdc_mode shift

# CLOCKS
# clk: shifts chains 0 to 6 at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
# adc_clk: shifts chain 7 at 25 MHz, asynchronous to clk.
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]

# MODE
# Shift mode: scan_en at 1, every scan flop takes its scan input and the clock gates are open.
# Free here, scan_en would reach chain 7 from clk's budget as a crossing, which no bound of at
# most 8 ns covers with its 16 ns budget. The own check check-scan-enable times its rise and
# fall into each chain from that chain's own clock instead.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test_mode high, the reset synchronizers pass their reset input straight through.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the tester holds the core reset inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]
# Shift mode: the tester holds the ADC reset inactive while the chains shift.
set_case_analysis 1 [get_ports adc_rst_n]

# The shared part lies beside this file (ORFS reads a copy of it from elsewhere: FLOW_ROOT).
set dfs_sdc_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $dfs_sdc_dir common.sdc]] && [info exists ::env(FLOW_ROOT)]} {
    set dfs_sdc_dir [file join $::env(FLOW_ROOT) constraints]
}
source [file join $dfs_sdc_dir common.sdc]
