# Partition limits of the 1.0 GHz speed grade
# Every bar is the ORCAS-DRE specification's except the core clock's period.

kind = "block"
kit = "asap7"

# Ceiling at twice the estimate of 24,000 cells
cells = 48000

# Core clock, 1.0 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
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

# Outline at 52% utilisation of the frozen RTL's measured area
# Cells, taps and macros take about 17,830 um2, which needs a core of about
# 34,300 um2 and a die of about 35,100 um2; the bounds allow 51.6% to 53.6%.
[[goal]]
figure = "die_area_um2"
min = 34000
max = 35400
