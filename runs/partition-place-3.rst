Partition placement 3: netlist of the project synthesis
=======================================================

This run placed the netlist that the project's synthesis writes
(``build/synth/partition/dre_partition.v``, 29,114 cells, 7,611 registers),
on the outline of run 1.

===================== ==========
Figure                Run 3
===================== ==========
WNS at SS (ns)        +0.102
TNS (ns)              0
Worst hold, FF (ns)   +0.004
Cell area (um2)       5,262.9
Utilisation           51.1%
Overflow (tracks)     12
Scan flops            7,595 in two chains of 3,797 and 3,798
Spares                2.88%, farthest cell 17.1 um
===================== ==========

The netlist is smaller than the one of run 1, so utilisation fell to 51.1%,
inside the band of 49% to 55% that the floorplan check holds. The outline is
kept until the RTL is frozen. At 52% the core would be 194.8 um tall.

The worst setup path runs from ``u_output.col_data[5]`` to its port, with the
850 ps spine budget, 102 ps to spare. Among internal paths, the worst runs from
the lane's apply delay register into the key reduction's multiplier, 121 ps to
spare. The early sign-off run on ``build/partition/placed.def`` passed lock,
placement (taps), constrained, exceptions and sdc.

The floorplan check fails as it should on a copy of the placed DEF with bank 0
turned from MY to R0::

    FAIL  bank_orientation       west to east: R0 R0 MY R0 MY R0 MY R0
    check_floorplan: 1 misses

Not run here: clock tree, routing, DRC and IR drop.
