# Lesath-NLEC square derivative limits: the specification at 1.0 GHz in a
# square outline at 54% utilization
kind = "block"
kit = "asap7"
# ceiling: twice the planned size, corrected after trial synthesis to about
# 32,000 cells at NUM_PRODUCTS = 10
cells = 64000

# static IR drop per rail
[limits]
ir_drop_pct = 3

# signals up to M7, M8 and M9 carry power
[routing]
top_layer = "M7"

# macro power for IR analysis
[power.macro_mw]
fakeregfile_128x64 = 3.5
fakeregfile_64x64 = 1.0

# Core clock: 1.0 GHz at SS; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "vclk_fir"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "vclk_ffe"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Ring clock: 125 MHz, asynchronous to the core
[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.240]

[[timing.clock]]
name = "vclk_ring"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.240]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# West: transmit symbols and cancelled samples from the abutted FIR
[[timing.port]]
name = "fir_*"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
against = "mean"

# East: residuals to the distant feed-forward equalizer
[[timing.port]]
name = "ffe_*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10
against = "mean"

# North: configuration ring, 3.2 ns each way
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

# bench figures: throughput, residual latency, update visibility
[[goal]]
figure = "bench_peak_gsym_s"
min = 4.0

[[goal]]
figure = "bench_sustained_gsym_s"
min = 3.2

[[goal]]
figure = "bench_latency_cycles"
max = 4

[[goal]]
figure = "bench_table_lag_symbols"
max = 5

[[goal]]
figure = "bench_weight_lag_symbols"
max = 8

# the square outline at 54% utilization: a core of about 10,940 to 11,150 um2
# (388 to 391 rows), die margins of 1.08 um, a side of about 106.9 to 107.8 um
[[goal]]
figure = "die_area_um2"
max = 11664

[[goal]]
figure = "die_width_um"
max = 108.0

[[goal]]
figure = "die_height_um"
max = 108.0

# square: width and height equal within one placement site (0.054 um)
[[goal]]
figure = "die_side_difference_um"
value = "die_width_um - die_height_um"
min = -0.054
max = 0.054
