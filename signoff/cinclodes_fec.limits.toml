# Top level with four fec_decoder partitions
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.8

[timing]
max_delay_ns = 0.709

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# port budgets by interface
[[timing.port]]
name = "lane_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = "flit_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "degrade_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# bench figures
[[goal]]
figure = "bench_latency_cycles"
max = 130

[[goal]]
figure = "bench_codeword_interval_cycles"
max = 17

# outline frozen at RTL freeze: 430.7 x 179.8 um
[[goal]]
figure = "die_area_um2"
max = 77450
