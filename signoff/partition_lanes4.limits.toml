# Partition limits of the four-lane derivative
# Every bar is the ORCAS-DRE specification's, with LANES at 4, the top of its
# accepted range. The die area joins these limits after the first placement,
# from the measured area at 52%.

kind = "block"
kit = "asap7"

# Ceiling at twice the estimate of 24,000 cells, which covers LANES 2 to 4
cells = 48000

# Core clock, 850 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift clock on the same pin
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Share of the 2% static drop, the slice takes 1.7%
[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power for IR analysis
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_64x64 = 1.5
