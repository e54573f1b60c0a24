include = "signoff/dfs_detector.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dfs_detector/synth.v"
odb = "build/dfs_detector/final.odb"
gds = "build/dfs_detector/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray_q"]
stages = 4
reason = "FIFO write pointer, Gray coded, four stages so that the read-side flush arrives first"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_gray_q", "u_fifo.rd_bin_q[3]"]
reason = "FIFO read pointer, Gray coded; its top bit equals the binary count's, and synthesis keeps that register"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.word_q"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["adc_rst_n"]
to = ["u_fifo.u_flush_sync*"]
modes = ["func", "mbist"]
reason = "the ADC reset flushes the read side synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_n", "adc_rst_n"]
modes = ["func", "mbist"]
reason = "outside reset pins, each released by a reset_sync on its own clock"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for the whole test"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops before the power grid and are stitched by placement"

# EXTRA BENCHES
# Resets in every phase of a frame, checked from the specification at the ports: floors,
# decisions, log records and reset values. It was written for the lost reset of
# u_floor.delta_valid_q, which no port shows outside scan mode (verification notes).
[[extra_bench]]
top = "floor_reset_tb"
files = ["tb/floor_reset_tb.sv"]
plusargs = ["+seed=1 +floor_shift=2", "+seed=2 +floor_shift=0"]

# Under 3 LSB rms of noise, and 1 LSB rms with every floor under one, at most 3 records in 4,000
# frames. Tone probes then hold the floor sums within 1.5 times their bins' mean power.
[[extra_bench]]
top = "floor_noise_tb"
files = ["tb/floor_noise_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3 +noise_rms=1"]

# MAX_WIDTH lowered to 5 under an open ten-frame pulse, which the next frames extend or close.
# Neither is logged, and after the overlong frames a probe stays under the raised floors.
[[extra_bench]]
top = "width_limit_tb"
files = ["tb/width_limit_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+scenario=close +seed=3"]

# Case streams with adc_valid low for 1 to 12 periods after word 0 to 6 of every other frame:
# no assertion stops the run, and the records equal the model's for the unpaused stream.
[[extra_bench]]
top = "stream_pause_tb"
files = ["tb/stream_pause_tb.sv"]
plusargs = ["+case=chirp +seed=1", "+case=pri +seed=2"]

# tx_active high for 13 to 3,000 cycles over our own tone, with 0 to 16 samples held by the ADC,
# then adc_valid low for 40 periods: no record from any transmission, and a control pulse after
# each is logged. make bench-taps6 runs it at TAPS 6 too.
[[extra_bench]]
top = "tx_pause_tb"
files = ["tb/tx_pause_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# POWER
[power]
mode = "func"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Release 1.1 holds the block 25% below release 1.0's 71.7 mW at the workload, and its clock
# network to 15 mW.
[[goal]]
figure = "power_mw"
max = 54

[[goal]]
figure = "clock_power_mw"
max = 15

# DECKS
# The kit's extra DRC rules take about three hours on this die and are left out here, as
# the release bar leaves them out above 10,000 cells. make drc-extra runs them on the same
# GDS.
[decks]
extra_rules = false
