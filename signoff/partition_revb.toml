include = "signoff/partition.limits.toml"
design = "designs/partition_revb.json"

# Revision B's partition, made by the ECO from revision A's routed one
[vars]
revb = "build/layout/partition/results/asap7/partition/revb"

[files]
synth = "build/revb/synth/dre_partition.v"
def = "$revb/6_final.def"
gds = "$revb/6_final.gds"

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
files = ["build/revb/rtl/dre_clock_mux.sv", "build/revb/rtl/dre_sync.sv", "build/revb/rtl/dre_reset_sync.sv", "build/revb/rtl/dre_handshake.sv", "build/revb/rtl/dre_spine_fifo.sv", "build/revb/rtl/dre_norm_engine.sv", "build/revb/rtl/dre_distributor.sv", "build/revb/rtl/dre_merge_node.sv", "build/revb/rtl/dre_collector.sv", "build/revb/rtl/dre_ring_node.sv", "build/revb/rtl/dre_ring.sv", "build/revb/rtl/dre_slice.sv", "tests/slice/dre_slice_reset_tb.sv"]
inc = []
plusargs = ["+test=reset_in_record +cases=build/revb/tests/cases/"]

[[mode]]
name = "func"
sdc = ["constraints/partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/partition_shift.sdc"]

# Boundary budgets, the spine side of each path
[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.85]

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

# Metal-only change on revision A's routed partition. The start is the copy
# of revision A's final DEF that the ECO began from.
[frozen]
start = "$revb/6_start.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

# Spares only: no cell is added, removed, resized or moved. Each change
# script stops when it needs more than 30 gates.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
