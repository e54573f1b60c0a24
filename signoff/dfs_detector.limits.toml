kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "mbist"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["adc_valid", "adc_i*", "adc_q*"]
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["tx_active"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["irq"]
modes = ["func", "mbist"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_dropped_samples"
max = 0

[[goal]]
figure = "bench_max_update_cycles"
max = 96

[[goal]]
figure = "die_area_um2"
max = 5870000
