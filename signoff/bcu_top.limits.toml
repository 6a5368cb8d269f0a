# Lagan-BCU top: the specification's limits for the top level.

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 17,000 cells of the top's own logic
cells = 34000

[limits]
# 3% per rail for the whole unit, shared as 2% here and 1% in each tile
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated power of each SRAM for the drop analysis
[power.macro_mw]
fakeram7_64x256 = 5.0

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

# Drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Input stream
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Output stream
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Control ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports carry no function in the functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Sustained throughput of one source residue per cycle, from every bench run that measures it
[[goal]]
figure = "bench_min_residues_per_cycle"
min = 0.99

# Outline from tiles at 62% utilization (5,800 um2, 1.5:1): two rows of eight with channels of at most
# 8 um, the 60 um spine and the 10 um east and west edges
[[goal]]
figure = "die_area_um2"
max = 154100.0
