# Sculptor-BSE limits, 1.2 GHz speed grade
kind = "block"
kit = "asap7"

# planned size, as a ceiling
cells = 104000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM model has no power data: 2 mW at 1.0 GHz, scaled to the clock
[power]
macro_mw.fakeram7_256x32 = 2.4

# compute clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.030]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# RE input, at the requirements' share of the period
[[timing.port]]
name = ["re_valid", "re_sos", "re_last", "re_data*"]
modes = ["func"]
input_pct = [0, 45]

# forward bus
[[timing.port]]
name = "fwd_in*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "fwd_out*"
modes = ["func"]
output_pct = [0, 50]

# slot timing
[[timing.port]]
name = "slot_strobe"
modes = ["func"]
input_pct = [0, 45]

# steering
[[timing.port]]
name = "steer_*"
modes = ["func"]
output_pct = [0, 55]

# APB and interrupt
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
output_ns = [0.0, 4.5]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# throughput: one RE every ceil(64/6) cycles at the six lanes chosen by trial synthesis, 109 M REs/s at 1.2 GHz
[[goal]]
figure = "bench_re_interval_cycles"
max = 11

# steering latency after an occasion's last RE
[[goal]]
figure = "bench_max_steering_latency_cycles"
max = 400

# eight 256x32 SRAMs
[[goal]]
figure = "macro_area_um2"
min = 2808
max = 2810

# outline frozen with the RTL: 54% utilization at 1.6:1, core 211.140 x 132.030 um, die 215.460 x 136.350 um
[[goal]]
figure = "die_area_um2"
min = 29370
max = 29390
