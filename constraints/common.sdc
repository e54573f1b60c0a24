if {![info exists sdc_mode] || $sdc_mode ni {func shift mbist}} {
    error "common.sdc: set sdc_mode to func, shift or mbist before sourcing it"
}

# Every object list below must match something; an empty one stops the read.
proc dfs_sdc_need {kind patterns} {
    set found [get_$kind $patterns]
    if {[llength $found] == 0} { error "common.sdc: no $kind matches $patterns" }
    return $found
}

# CLOCKS, ALL OF THEM
# Specification: 0.26 ns setup and 0.05 ns hold uncertainty on every clock in every mode.
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
# After clock tree synthesis the flow sets ::clock_tree_built and reads this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ELECTRICAL
# Every input, clocks included, is driven by an sg13g2_buf_2; every output loads 20 fF.
# The session that writes the timing models for integration sets dfs_model_view and leaves
# the clock ports undriven, since a model counts their driver into every clock arc.
if {[info exists ::dfs_model_view] && $::dfs_model_view} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
# Clock paths: 0.2 ns at most at every corner. At the slow corner this keeps the clock pins
# near the 150 ps that sign-off allows at the typical corner.
set_max_transition 0.2 -clock_path [all_clocks]

# DERATES
# 5% on-chip variation, early and late, on cells and on nets.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# PORT BUDGETS
# Counted from the mean clock arrival at the registers ('signoff help timing'): before the
# tree this gives '-clock CLOCK', after it '-clock CLOCK -reference_pin PIN'.
source /opt/signoff/sdc.tcl
set dfs_adc_outside [at_mean_arrival adc_clk]
set dfs_clk_outside [at_mean_arrival clk]

if {$sdc_mode eq "shift"} {
    # Shift mode: every port 16 ns in and out.
    set dfs_sample_in 16.0
    set dfs_reg_io    16.0
    set dfs_tx_in     16.0
    set dfs_irq_out   16.0
    set dfs_other_io  16.0
} else {
    set dfs_sample_in 9.0
    set dfs_reg_io    4.3
    set dfs_tx_in     3.9
    set dfs_irq_out   4.3
    set dfs_other_io  4.3
}

# ---- adc_clk: sample bus
set dfs_sample [dfs_sdc_need ports {adc_valid adc_i* adc_q*}]
set_input_delay {*}$dfs_adc_outside -max $dfs_sample_in $dfs_sample
set_input_delay {*}$dfs_adc_outside -min 0.0 $dfs_sample

# ---- adc_clk: ADC reset
# Asynchronous: every path from it is bounded by a maximum delay below, counted from the pin,
# so it takes no port budget and its delay is stated at the clock's edge.
set dfs_adc_reset [dfs_sdc_need ports adc_rst_n]
set_input_delay -clock adc_clk 0.0 $dfs_adc_reset

# ---- adc_clk: scan chain 7 holds every adc_clk register
set dfs_adc_scan_in  [dfs_sdc_need ports {scan_in[7]}]
set dfs_adc_scan_out [dfs_sdc_need ports {scan_out[7]}]
set_input_delay  {*}$dfs_adc_outside -max $dfs_other_io $dfs_adc_scan_in
set_input_delay  {*}$dfs_adc_outside -min 0.0 $dfs_adc_scan_in
set_output_delay {*}$dfs_adc_outside -max $dfs_other_io $dfs_adc_scan_out
set_output_delay {*}$dfs_adc_outside -min 0.0 $dfs_adc_scan_out

# ---- clk: register port
set dfs_reg_in  [dfs_sdc_need ports {reg_req reg_write reg_addr* reg_wdata*}]
set dfs_reg_out [dfs_sdc_need ports {reg_ack reg_rdata*}]
set_input_delay  {*}$dfs_clk_outside -max $dfs_reg_io $dfs_reg_in
set_input_delay  {*}$dfs_clk_outside -min 0.0 $dfs_reg_in
set_output_delay {*}$dfs_clk_outside -max $dfs_reg_io $dfs_reg_out
set_output_delay {*}$dfs_clk_outside -min 0.0 $dfs_reg_out

# ---- clk: own transmission marker and interrupt
set dfs_tx  [dfs_sdc_need ports tx_active]
set dfs_irq [dfs_sdc_need ports irq]
set_input_delay  {*}$dfs_clk_outside -max $dfs_tx_in $dfs_tx
set_input_delay  {*}$dfs_clk_outside -min 0.0 $dfs_tx
set_output_delay {*}$dfs_clk_outside -max $dfs_irq_out $dfs_irq
set_output_delay {*}$dfs_clk_outside -min 0.0 $dfs_irq

# ---- clk: core reset
# Asynchronous, as adc_rst_n above.
set dfs_core_reset [dfs_sdc_need ports rst_n]
set_input_delay -clock clk 0.0 $dfs_core_reset

# ---- clk: test ports (scan chains 0 to 6, scan enable, test mode, memory BIST)
set dfs_test_in  [dfs_sdc_need ports {test_mode scan_en mbist_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dfs_test_out [dfs_sdc_need ports {mbist_done mbist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$dfs_clk_outside -max $dfs_other_io $dfs_test_in
set_input_delay  {*}$dfs_clk_outside -min 0.0 $dfs_test_in
set_output_delay {*}$dfs_clk_outside -max $dfs_other_io $dfs_test_out
set_output_delay {*}$dfs_clk_outside -min 0.0 $dfs_test_out

# CROSSINGS AND ASYNCHRONOUS INPUTS
# Each is bounded by 8.0 ns (the locked maximum) without clock latency, and has no hold check.
# The registers are named by their RTL instance: names of single bits inside them are left
# to synthesis, which flattens arrays and merges equal bits (the top bits of a binary and a
# Gray count), so the sources are given by their clock and the synchronizers by their D pins.
set dfs_max_cross 8.0

set dfs_wr_gray_d [dfs_sdc_need pins u_fifo.u_wr_gray_sync.*/D]
# FIFO write Gray pointer (adc_clk) into its 4-stage synchronizer on clk: asynchronous crossing.
set_max_delay $dfs_max_cross -ignore_clock_latency -from [get_clocks adc_clk] -to $dfs_wr_gray_d
# FIFO write Gray pointer into clk: asynchronous crossing, no hold relation between the clocks.
set_false_path -hold -from [get_clocks adc_clk] -to $dfs_wr_gray_d

set dfs_rd_gray_d [dfs_sdc_need pins u_fifo.u_rd_gray_sync.*/D]
# FIFO read Gray pointer (clk) into its 2-stage synchronizer on adc_clk: asynchronous crossing.
set_max_delay $dfs_max_cross -ignore_clock_latency -from [get_clocks clk] -to $dfs_rd_gray_d
# FIFO read Gray pointer into adc_clk: asynchronous crossing, no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk] -to $dfs_rd_gray_d

set dfs_words [dfs_sdc_need cells u_fifo.word_q*]
# FIFO words, written on adc_clk and read on clk once the synchronized write pointer shows
# them stable: asynchronous crossing, bounded so that a word settles before its pointer.
set_max_delay $dfs_max_cross -ignore_clock_latency -from $dfs_words -to [get_clocks clk]
# FIFO words into clk: asynchronous crossing, no hold relation between the clocks.
set_false_path -hold -from $dfs_words -to [get_clocks clk]

set dfs_flush_d [dfs_sdc_need pins u_fifo.u_flush_sync.*/D]
# ADC-side reset into the clk read-side flush synchronizer: asynchronous crossing.
set_max_delay $dfs_max_cross -ignore_clock_latency -from [get_clocks adc_clk] -to $dfs_flush_d
# ADC-side reset into the flush synchronizer: asynchronous crossing, no hold relation.
set_false_path -hold -from [get_clocks adc_clk] -to $dfs_flush_d

set dfs_async_resets [dfs_sdc_need ports {rst_n adc_rst_n}]
# rst_n and adc_rst_n assert asynchronously into the reset synchronizers (u_core_reset on clk,
# u_fifo.u_wr_reset on adc_clk, which both feed) and every register in test mode, and the
# synchronizers take the release. Assertion is bounded from the pin, without clock latency.
set_max_delay $dfs_max_cross -ignore_clock_latency -from $dfs_async_resets
# Asynchronous reset inputs: no removal check, since a reset pulse lasts at least 200 ns and
# the synchronizers take the release.
set_false_path -hold -from $dfs_async_resets
