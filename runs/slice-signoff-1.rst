Whole sign-off of the slice, route slice-route-8
================================================

The slice was run whole with ``signoff run signoff/slice.toml -j 4`` on
route slice-route-8 (the hold ECO's final layout), with the partition taken
from its views of route partition-route-4.

=================================== =========================================
Check                               Result
=================================== =========================================
lock, design, bench, coverage       pass
size, structure, crossings          pass (25,554 synthesized cells)
placement, macros, grid, routing    pass
parasitics, corners, electrical     pass
sdc, constrained, exceptions        pass
clocks                              pass
power, lvs                          pass
gatesim                             pass, 22 of 22 runs from random and
                                    all-ones starts
slack                               open, 46 of 48 items
equiv                               open, 5 of 6 items
rtl                                 open, 4 of 6 items
ir                                  open, 0 of 2 items
=================================== =========================================

The slack check fails on one endpoint::

   fail setup/func/SS: -0.38997 ns, scan_in[5] to u_ring.u_node.out_valid$_DFF_P_/SI
   fail setup/func/TT: -0.12798 ns, the same path

The hold ECO padded this scan hop for mode shift, where it missed hold by
120 ps, and in func the padding exceeds the period. A lockup latch at the
ring's scan entry, or a chain order that does not enter the ring from a
port, would take the padding out of func.

Equivalence and the RTL check fail on the same cause::

   fail macros: 8 of 1248 macro inputs differ from the synthesised netlist:
   g_part[7].u_part/scan_in[0], ... and 3 more

The slice's chains pass through the spine's share of scan flops before each
partition's first chain, so each partition's ``scan_in[0]`` is driven by a
spine flop in the netlist and by the slice's ``scan_in`` port in the RTL.
Stitching the spine's share after the partition's two chains keeps the
RTL's connection and is the next layout change.

The IR check fails on both rails::

   fail drop/VDD: 4.6723 % (at most 1.7), 32.7 mV at g_part[2].u_part
   fail drop/VSS: 5.0313 % (at most 1.7), 35.2 mV at g_part[7].u_part

Each partition draws about 140 mA, and the M7 straps (0.544 um at a
10.8 um pitch) that land on the partitions' M6 pins are the first suspect.
The slice grid is the next layout work.

The mutants, drc, levels, goals, faults and record checks had not ended when
this record was written. The levels check cannot pass while the partition's
own run ends in FAIL.
