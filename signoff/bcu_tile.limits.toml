# Lagan-BCU tile: the specification's limits for the hardened tile.

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 23,000 cells of one tile
cells = 46000

[limits]
# 3% per rail for the whole unit, shared as 1% here and 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Outline at 62% utilization: 3,379 um2 of routed cells on a 1.5:1 die with its 1.08 um core margin
[[goal]]
figure = "die_area_um2"
max = 5800.0
