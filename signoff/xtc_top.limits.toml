# Crewel-XTC top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                       # ceiling: twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                   # the top's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# core clock, functional: 87.5 MHz at the slow corner
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.34]

# register ring clock, functional: 25 MHz, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.34]

# scan shift at 25 MHz, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.34]

# scan capture at 25 MHz, every clock: test_mode = 1, one tester pulse
# between shifts; optional, because the top of release 1.0 is signed off
# in the functional and shift modes alone
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.34]
optional = true

# south edge, FFT input
[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

# south edge, error-sign return from the demappers
[[timing.port]]
name = "err_*"
modes = ["func"]
input_ns = [0.0, 5.7]
driver = "sg13g2_buf_4"
load_ff = 20

# south edge, corrected output
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 5.1]
driver = "sg13g2_buf_4"
load_ff = 20

# west edge, register ring on the ring clock
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift: every port, a quarter of the 40 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan capture: every port, a quarter of the 40 ns tester period, as in shift
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20
optional = true

# latency: corrected vector out at most 14 cycles after the last port's sample is captured,
# the worst over every run that prints it
[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# throughput: a 2,048-tone symbol clears in 4,096 cycles at two multipliers a lane (4/M cycles a tone),
# plus the 14-cycle latency; symbol_cycles counts from the last port's sample of the first tone,
# so port skew does not enter, and the product with M holds for M = 1 or 2
[[goal]]
figure = "symbol_cycles_times_multipliers"
value = "bench_symbol_cycles * bench_lane_multipliers"
max = 8220

# outline fixed at RTL freeze: 2:1, long edge south, four lanes with 29.76 um
# channels and the south strip, die 5,400.00 x 2,700.00 um
[[goal]]
figure = "die_area_um2"
min = 14579000
max = 14581000
