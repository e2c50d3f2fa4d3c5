# The bump feed points for the IR analysis are written by the layout rules
include = ["signoff/slice.limits.toml", "flow/slice/power_sources.toml"]
design = "designs/slice.json"

# The partition's views and GDS, from its own build unless a copy is given
# with -D partition_views=... -D partition_gds=...
[vars]
partition_views = "build/layout/partition/views"
partition_gds = "build/layout/partition/final.gds"

[files]
synth = "build/synth/slice/dre_slice.v"
def = "build/layout/slice/final.def"
gds = "build/layout/slice/final.gds"

# State banks, from the kit
[[macro]]
name = "fakeram_256x128"

# Token buffers; the kit's model has the wrong ports
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# The hardened partition, placed eight times
[[macro]]
name = "dre_partition"
lef = "$partition_views/dre_partition.lef"
gds = "$partition_gds"
lib = { slow = "$partition_views/dre_partition_slow.lib", typical = "$partition_views/dre_partition_typical.lib", fast = "$partition_views/dre_partition_fast.lib" }

# Runs of the slice's own bench beyond the design's twelve: a short token and
# two unloads on every head, and status reads from the first ring edge that a
# packet may use after a ring reset
[[extra_bench]]
top = "dre_slice_tb"
files = ["tb/dre_slice_tb.sv"]
inc = []
plusargs = ["+test=collector_unloads", "+test=ring_reset_status"]

# A second bench of the slice: a core reset inside a token record on each
# head, then that head's first four tokens back to back, every result checked
# (tests/slice/README.rst)
[[extra_bench]]
top = "dre_slice_reset_tb"
files = ["tests/slice/dre_slice_reset_tb.sv"]
inc = []
plusargs = ["+test=reset_in_record"]

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

# The scan ports keep the stream budgets in func
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.59]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.53]

# Every port keeps the scan budget in shift, since the neighbours shift too
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Lockup latches where a scan chain passes from the core tree to the ring tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds the last core flop's scan output for half a scan_clk period, so the hop onto the ring tree meets hold in shift"

# scan_mode selects the clocks and holds the resets, and is fixed while the slice runs
[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "a strap that is fixed while the slice runs"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through the reset synchronisers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronisers run on scan_clk, and scan_mode holds their outputs inactive"

# Settings and status handshakes between the ring and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_settings.request", "u_ring.u_settings.acknowledge", "u_ring.u_status.request", "u_ring.u_status.acknowledge"]
reason = "request and acknowledge toggles, each into a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_core_reset.stages[0]", "u_ring_reset_sync.stages[2]"]
reason = "each domain sees the other's synchronised reset through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_settings.held", "u_ring.u_status.held"]
reason = "held words, taken when the request toggle leaves its synchroniser"
