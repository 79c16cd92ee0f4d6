# Decoder partition, placed four times under cinclodes_fec
kind = "block"
kit = "asap7"
cells = 136000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# outline frozen at RTL freeze: 95.5 x 122.0 um
[[goal]]
figure = "die_area_um2"
max = 11652
