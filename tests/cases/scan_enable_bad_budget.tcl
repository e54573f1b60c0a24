# A budget from adc_clk that leaves scan_en less than its buffer tree: 39 ns of the 40 ns
# shift period.
set ::dfs_other_io 39.0
puts "bad case: scan_en budget 39.0 ns"
