set sdc_mode shift

# CLOCKS
# clk: shifts chains 0 to 6 at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
# adc_clk: shifts chain 7 at 25 MHz, asynchronous to clk.
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]

# MODE
# Shift mode: scan_en is left free, so that its rise and fall into every scan flop and
# clock gate are timed at the shift clock, and the capture paths with them.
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

# ---- scan_en into chain 7
# Each chain takes scan_en at its own shift clock, so in this mode scan_en also counts from
# adc_clk, and a path from one clock's budget to the other clock's registers is not a path:
# the tester aligns scan_en with the clock of the chain that takes it.
set dfs_scan_en [dfs_sdc_need ports scan_en]
set_input_delay {*}$dfs_adc_outside -max $dfs_other_io -add_delay $dfs_scan_en
set_input_delay {*}$dfs_adc_outside -min 0.0 -add_delay $dfs_scan_en
# scan_en counted from clk, into adc_clk registers: not a path (see above).
set_false_path -from [get_clocks clk] -through $dfs_scan_en -to [get_clocks adc_clk]
# scan_en counted from adc_clk, into clk registers: not a path (see above).
set_false_path -from [get_clocks adc_clk] -through $dfs_scan_en -to [get_clocks clk]
