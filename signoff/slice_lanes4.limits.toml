# Slice limits of the four-lane derivative
# Every bar is the ORCAS-DRE specification's, with LANES at 4, the top of its
# accepted range.

kind = "block"
kit = "asap7"

# Ceiling at twice the estimate of 12,000 cells at the top
cells = 24000

# Clocks, all asynchronous to each other
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Token stream, west edge
[[timing.port]]
name = "tok_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.53]
against = "mean"

# Result stream, east edge
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.53]
against = "mean"

# Register ring to the adjacent slices, south edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
against = "mean"

# Scan chains to the adjacent slices, shift only
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
against = "mean"

# Driver and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Share of the 2% static drop, each partition takes 0.3%
[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput of 8,192/lanes cycles per token per head
[[goal]]
figure = "lane_cycles_per_token"
value = "bench_cycles_per_token * bench_lanes"
max = 8192

# Four lanes, the top of the accepted range
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# Outline from eight four-lane partitions at 52%, channels of at most 12 um
# and the spine, on the 40 um bump period: 840 x 440 um
[[goal]]
figure = "die_area_um2"
max = 369600

# About 2:1
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.2
