First synthesis of both levels
==============================

Both levels were synthesized from the RTL as it first landed, at the slow
corner (SS, 0.63 V, 100 C) with LVT as the main flavour and SLVT allowed, with
the registers kept as written and only flops that have a scan twin. The
partition was also built at ``LANES`` = 4 from a copy of the RTL in which only
the package constant differs. The slice reads the partition as a black box in
the first run and from its slow view later.

Figures
-------

Cell counts include the macros (12 in a partition, the eight partitions at the
slice). Cell area leaves the macros out. Slack is the synthesis estimate of
the layout at 1,176 ps.

============================== ======== ========= ============= ====== =========
Run                            Cells    Registers Cell area um² SLVT   Slack ps
============================== ======== ========= ============= ====== =========
partition, LANES = 2           34,771   8,171     5,034         7.4%   -1
partition, LANES = 4           45,715   10,585    6,568         7.4%   -1
slice, partition as black box  26,117   8,632     4,394         10.3%  -2,849
============================== ======== ========= ============= ====== =========

After the partition's first fixes the same flow gave these counts, which the
first placements use:

============================== ======== ========= ============= ====== =========
Run                            Cells    Registers Cell area um² SLVT   Slack ps
============================== ======== ========= ============= ====== =========
partition, LANES = 2           29,114   7,611     4,435         6.8%   0
partition, LANES = 4           36,851   9,695     5,644         6.4%   0
slice, partition as a view     25,519   8,588     4,317         5.8%   +2
============================== ======== ========= ============= ====== =========

Cause
-----

The partition at ``LANES`` = 2 holds 21% more cells than the estimate of
24,000, and the slice twice its estimate of 12,000. Registers and inverters
make up most of the difference. In the current partition netlist 7,611
registers and 5,876 inverters are 46% of the cells, and at the slice 8,588
registers and 4,134 inverters are 50%. ASAP7's only flop with a scan twin,
DFFHQN, has an inverted output alone, so many registers need an inverter
behind them, and the FP32 pipelines of the lanes, reductions, norms and
error-and-scale unit are register-heavy.

The slice missed by 2,849 ps on one path, from ``ring_rst_n`` through the gate
that holds ``ring_out_valid`` low in reset to the port. The reset was bounded
by one core period, which is shorter than the ring port's 4.0 ns output
budget. Each reset is now bounded by one period of its own clock, and the
slice meets the estimate.

Consequence
-----------

Both counts stay under the specification's ceilings (48,000 and 24,000 cells,
of which synthesis may hold 1.5 times). ``LANES`` = 2 comes nearest 24,000
cells a partition, and ``LANES`` = 4 would add 27% more cells for twice the
throughput. The planned cell areas in the plan's floorplan section follow the
measured ones, and the partition outline was taken from them.

The rounding incrementer of the scaled error is in both partition netlists,
behind its kept tie cell, with all 16 result bits depending on the increment
input (``make check-incrementer``). SLVT stays under 7.5% of cells, well
inside the 25% limit, so the flavour check in synthesis has not had to act.

Not checked
-----------

The counts of the slice do not include the scan flops, clock tree, hold
buffers and spares that layout adds. Timing is the synthesis estimate only.
Both macros have typical Liberty views only, so every figure that includes
their timing is an estimate.
