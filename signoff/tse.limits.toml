# Traffic steering engine, limits from the specification (both revisions)
kind = "block"
kit = "asap7"
cells = 100000

[timing]
max_delay_ns = 1.111

# Core clock, 900 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# TSF reference, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "tsf_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Host descriptor stream
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Completion streams
[[timing.port]]
name = "cpl*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Assignment streams
[[timing.port]]
name = "asg*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram7_64x28 = 0.4

# Sustained throughput, one MSDU per cycle
[[goal]]
figure = "bench_msdu_per_kcycle"
min = 1000

# Outline fixed at RTL freeze: the frozen design at 52% starting utilization, about 1.3:1
[[goal]]
figure = "die_area_um2"
max = 25160
