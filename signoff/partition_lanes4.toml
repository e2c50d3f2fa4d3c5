# The four-lane derivative of the partition: the frozen RTL with LANES = 4,
# from the derivative's own tree and build
include = "signoff/partition_lanes4.limits.toml"
design = "designs/partition_lanes4.json"

[files]
synth = "build/synth-lanes4/partition/dre_partition.v"
def = "build/layout-lanes4/partition/final.def"
gds = "build/layout-lanes4/partition/final.gds"

# State banks, from the kit
[[macro]]
name = "fakeram_256x128"

# Token buffers; the kit's model has the wrong ports
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# A second bench of the slice: a core reset inside a token record on each
# head, then that head's first four tokens back to back, every result checked
# (tests/slice/README.rst)
[[extra_bench]]
top = "dre_slice_reset_tb"
files = ["build/lanes4/rtl/dre_clock_mux.sv", "build/lanes4/rtl/dre_sync.sv", "build/lanes4/rtl/dre_reset_sync.sv", "build/lanes4/rtl/dre_handshake.sv", "build/lanes4/rtl/dre_spine_fifo.sv", "build/lanes4/rtl/dre_norm_engine.sv", "build/lanes4/rtl/dre_distributor.sv", "build/lanes4/rtl/dre_merge_node.sv", "build/lanes4/rtl/dre_collector.sv", "build/lanes4/rtl/dre_ring_node.sv", "build/lanes4/rtl/dre_ring.sv", "build/lanes4/rtl/dre_slice.sv", "tests/slice/dre_slice_reset_tb.sv"]
inc = []
plusargs = ["+test=reset_in_record"]

[[mode]]
name = "func"
sdc = ["constraints/partition_func.sdc"]
vars = { PARTITION_MIN_INPUT_PS = "bc_* 24 cfg_* 20 col_* 49 rst_n 14" }

[[mode]]
name = "shift"
sdc = ["constraints/partition_shift.sdc"]
vars = { PARTITION_MIN_INPUT_PS = "bc_* 24 cfg_* 20 col_* 49 rst_n 14" }

# Boundary budgets, the spine side of each path. The minimum input delays are
# the shortest spine-side delays of the flat layout at FF, less a fifth (as in
# the derivative's flow settings); scan_in keeps 0.
[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.024, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.049, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.020, 0.85]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.014, 0.85]

# part_id is registered at its pin like every other input, and tied at the slice
[[timing.port]]
name = "part_id*"
modes = ["func"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

# Every port keeps the scan budget in shift, since the neighbours shift too
[[timing.port]]
name = "bc_*"
modes = ["shift"]
input_ns = [0.024, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "col_*"
modes = ["shift"]
input_ns = [0.049, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.020, 4.0]

[[timing.port]]
name = "sts_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.014, 4.0]

[[timing.port]]
name = "part_id*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Driver and load at every port, as at the slice
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
