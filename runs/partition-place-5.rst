Partition placements 5 and 6: the 199.92 x 176.04 um outline
============================================================

These runs placed the partition on its new outline, from a netlist
synthesized again from the frozen RTL (29,183 cells, 7,612 registers, the
round-up register ``u_error_scale.round_up`` among them).

Outline
-------

The slice needs partitions of about 200 x 176 um. The bank row takes
8 x 16.72 = 133.76 um of the 197.76 um core width, which leaves four
pin-access channels of 16 um. The height comes from the routed area of
partition-route-4 at 52% utilisation:

============================== ============
Item                           Area (um2)
============================== ============
Standard cells, routed         5,504
Taps                           158
Macros (8 banks, 4 buffers)    12,172
Total                          17,834
============================== ============

17,834 um2 over 0.52 is 34,296 um2 of core, or 173.42 um at the core width.
Rounded up to 644 rows of 0.27 um, the core is 173.88 um tall and the die
199.92 x 176.04 um (35,194 um2).

Run 5: the stock pin and cell placement
---------------------------------------

Run 5 kept the old placement scripts with the new outline. It met timing,
but the picture and the density map showed the same fault as the old
outline. The logic formed one clump from about 25 to 165 um, west of the
middle, with the output stage inside it, and the east end of the lane band
and the whole spine-edge band east of the token buffers stayed empty. The
pin placer also packed each group next to the clump instead of spreading it
over its span. The collector pins, for example, took only 112 to 156 um of
their span of 112 to 196 um::

    pins: 147 broadcast at 13.6-91.1, 143 collector at 112.0-195.9, 18 others, clk at 100.0

Nothing tied the output stage or the port registers to the east end. At a
density target of 0.62 against about 35% of the free rows in use, the
placer is free to pack all cells into half of the band, and timing-driven
placement keeps them near the token buffers and the bank row's middle.

Run 6: pins, port registers and the output stage by script
----------------------------------------------------------

Run 6 places them by design:

* Every pin is placed by ``flow/partition/pins.tcl`` in name order, evenly
  over its group's span, so that each copy of the partition has the same pin
  map whatever the placement.
* Before global placement, ``flow/partition/placement.tcl`` finds the
  register behind each pin by following the pin's net through buffers and
  inverters, puts it in the lowest of eight rows with room within 3 um of the
  pin, and holds it there. ``flow/partition/release.tcl`` frees the registers
  again before repair.
* The same script keeps the output stage's other cells in a region in the
  east of the spine-edge band, from 8 um west of the first collector pin to
  the core edge and 16 um high.

::

    pins: 147 broadcast at 13.6-91.1 (0.527 um apart), 143 collector at 112.0-195.9 (0.587 um apart), 18 others, clk at 100.0
    port registers: 302 of 311 ports placed at their pins, 2.01 um from the pin on average
    output stage: 864 cells kept in x 104.2-198.8, y 1.1-17.1 um

The logic now reaches from the broadcast registers in the west to the
output stage in the east, and the global route at placement has no
overflowed edge. Setup slack fell by 24 ps. The worst paths are inside
the error-and-scale unit's multiplier and the reductions' adders, and no
path into or out of a port register is among the worst.

Results
-------

===================== ========== ==========
Figure                Run 5      Run 6
===================== ========== ==========
WNS at SS (ns)        +0.086     +0.062
TNS (ns)              0          0
Worst hold, FF (ns)   0.000      +0.001
Cell area (um2)       5,272.3    5,269.2
Utilisation           51.2%      51.2%
Overflow (tracks)     3          0
===================== ========== ==========

Two hold buffers in the channel beside token buffer 1 left a slew of 367 ps
against 320 ps at placement. Repair after the clock tree fixed them.

The floorplan check on run 6 passes every item but one. Its band for the
bank channels predates the new outline::

    FAIL  bank_channels          widths 16.00 16.00 16.00 16.00 um (8 to 12)
    PASS  spares                 2.99% of cell area, 0 cells beyond 30 um, farthest 17.4 um (input278)
    check_floorplan: 1 misses
