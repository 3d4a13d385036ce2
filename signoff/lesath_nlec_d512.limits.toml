# Lesath-NLEC derivative with a 512-symbol delay buffer: the specification at
# 1.0 GHz, bulk delay 16 to 496, in a 2:1 outline sized anew at 54% utilization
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

# macro power for IR analysis: each table counts as 3.5 mW. The delay buffer
# is a fakeregfile_128x64 here, and macro power is keyed by master, so it
# counts as 3.5 mW too, above the 1.0 mW given for the 64x64 buffer
[power.macro_mw]
fakeregfile_128x64 = 3.5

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

# 2:1 outline at 54% utilization: five 128x64 macros (1,404.5 um2) and about
# 4,590 um2 of standard cells give 275 or 276 rows; 276 rows are a core of
# 149.04 x 74.52 um and a die of 153.36 x 76.68 um (11,759.6 um2)
[[goal]]
figure = "die_area_um2"
max = 11760

[[goal]]
figure = "die_width_um"
max = 153.4

[[goal]]
figure = "die_height_um"
max = 76.7

# 2:1: the width is twice the height within one placement site (0.054 um)
[[goal]]
figure = "die_aspect_difference_um"
value = "die_width_um - 2.0 * die_height_um"
min = -0.054
max = 0.054
