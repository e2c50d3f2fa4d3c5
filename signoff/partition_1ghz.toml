# The 1.0 GHz speed grade of the partition: the same design and constraints
# with the core clock at 1000 ps, from the grade's own build
include = "signoff/partition_1ghz.limits.toml"
design = "designs/partition_1ghz.json"

[files]
synth = "build/synth-1ghz/partition/dre_partition.v"
def = "build/layout-1ghz/partition/final.def"
gds = "build/layout-1ghz/partition/final.gds"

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
files = ["rtl/dre_clock_mux.sv", "rtl/dre_sync.sv", "rtl/dre_reset_sync.sv", "rtl/dre_handshake.sv", "rtl/dre_spine_fifo.sv", "rtl/dre_norm_engine.sv", "rtl/dre_distributor.sv", "rtl/dre_merge_node.sv", "rtl/dre_collector.sv", "rtl/dre_ring_node.sv", "rtl/dre_ring.sv", "rtl/dre_slice.sv", "tests/slice/dre_slice_reset_tb.sv"]
inc = []
plusargs = ["+test=reset_in_record +period_ns=1.0"]

[[mode]]
name = "func"
sdc = ["constraints/partition_func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/partition_shift.sdc"]

# Boundary budgets, the spine side of each path: 674 ps of the 1000 ps period
[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.674]
output_ns = [0.0, 0.674]

[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 0.674]
output_ns = [0.0, 0.674]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.674]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.674]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.674]

# part_id is registered at its pin like every other input, and tied at the slice
[[timing.port]]
name = "part_id*"
modes = ["func"]
input_ns = [0.0, 0.674]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.674]
output_ns = [0.0, 0.674]

# Every port keeps the scan budget in shift, since the neighbours shift too
[[timing.port]]
name = "*"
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
