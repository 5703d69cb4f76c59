kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.04167
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# share of the 3% rail budget left inside a lane
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 2.5
macro_mw.fakeram7_64x28 = 1.0

# outline fixed at RTL freeze: 116.992 x 116.640 um, the core at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 13645
max = 13646
