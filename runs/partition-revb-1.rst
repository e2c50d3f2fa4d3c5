Revision B 1: both changes on the routed partition
==================================================

Both change scripts ran on revision A's routed partition of 09:09, the one
whose whole sign-off passed (``make eco-partition-revb`` with
``REVB_START`` at that database, then ``views-partition-revb`` and
``slice-revb`` on the slice of 09:40). Each script finds its spares by query
next to the inputs of each gate, rewires them, routes only the touched nets
again and leaves the fill as it was. Neither change moved, added or removed a
cell.

Rounding
--------

The scaled error's low half is not in the layout (``runs/revb-round-inputs.rst``),
so the round-up bit is formed from ``u_error_scale.u_mul.product[16:0]`` and
replaces the tie in front of ``u_error_scale.round_up``::

   eco: round-up register u_error_scale.round_up$_SDFF_PP0_, tied at _52416_/A
   eco: round gate 16 spare_26_7 (NOR2xp33_ASAP7_75t_L) from _01955_, round_14, 14.9 um from its inputs
   eco: _52416_/A now on round_15
   eco: round uses 16 spare gates (at most 30)
   eco: round slow setup slack 916.0 ps MET, arrival at round_15 368.7 ps
   eco: increment slow setup slack 324.6 ps MET, arrival at _07430_ 271.3 ps

The tree is eight NAND2, four NOR2, two NAND2 and one NOR2 on the product's
complement outputs, and a NOR2 with the guard bit. The incrementer's paths
from the round-up register are the same as in revision A, with 324.6 ps to
spare against the 926 ps bound.

Revision B therefore keeps revision A's constraint files. The bound on
``u_error_scale.round_up*`` still names the register at the incrementer's
input, which now carries the rounding, and the new gates lie on an ordinary
path of one period from the product register into it. Had the gates gone in
front of the incrementer, as planned, the register would have kept only its
scan hop, and revision B would have needed its own func constraints without
that bound.

Exception flag
--------------

Revision A already detects an all-ones exponent in each lane's result, for
the reductions. The script finds both detectors by their inputs, the lanes'
output multiplexers, through the buffers and inverter pairs that repair put
in front of them::

   eco: _28478_ from _50188_ is already the AND of _09304_, _09303_, ...
   eco: _28822_ from _50482_ is already the AND of _09703_, _09706_, ...
   eco: flag uses 6 spare gates (at most 30)
   eco: flag-after slow setup slack 81.4 ps MET, arrival at flag_5 1194.6 ps
   eco: flag-after slow hold slack 55.4 ps MET, arrival at flag_5 242.3 ps

``rst_n`` is taken where ``rst_q`` reads it, behind that path's hold buffers.
Taken at the port, the first try missed hold by 14.3 ps at SS, because the
port has no minimum input delay.

Results
-------

========================================== ==============================
Figure                                     Revision B
========================================== ==============================
spare gates used, rounding / flag          16 / 6
free spares, share of cell area            2.81% (2.83% before)
farthest cell from a free spare cluster    18.9 um
nets routed again                          56
router violations                          0
cells added, removed or moved              0
base layers, partition and slice           no difference
flat timing, func, SS setup / hold         +49.4 / +27.6 ps
flat timing, func, FF setup / hold         +270.9 / +8.9 ps
flat timing, shift, SS / FF hold           +27.6 / +8.9 ps
slice insertion and skew, func, SS         493.0 to 564.8 ps, 71.9 ps
SLVT share, partition / slice              3.0% / 3.4%
scan chains, partition / slice             2 and 8, every chain shifts
========================================== ==============================

The free spares are counted by the change scripts, which leave out the 22
spares in use. The project's ``make check-spares`` counts every spare by its
name and reads 2.83% on both revisions, with the farthest cell 17.6 um from a
spare. The base-layer comparison read every layer below M1 of both GDS files,
flattened: 16 layers, 11.7 million shapes in the partition and 231 million in
the slice, with no shape on one side only. Every project check passed on revision B's partition inside revision A's
slice (``make checks`` with both ``*_FINAL`` names pointed at revision B, in
31 minutes): flat timing, clock tree, spares, SLVT, scan and the four-state
run. The base-layer demonstration moved one cell in a copy of revision B's
partition GDS (a DECAPx10) and failed on 13 of the 16 layers, as it should.

Sign-off
--------

The whole run of ``signoff/partition_revb.toml`` on this layout (51 minutes
under the lock, ``--record``) passed 28 checks, among them frozen (7 of 7:
ports, placement, base layers, clock tree, pins, pin order, outline), equiv
and rtl against the patched RTL, gatesim (24 runs), lvs, drc, ir, mutants and
goals, and failed one::

   FAIL  slack        35 of 36 items passed, 265 s
         fail setup/func/SS: -0.018434 ns (at least 0), rst_n to sts_word[3]$_DFF_P_/D; 1 of 16609 endpoints miss

The flag's clear took ``rst_n`` behind the four hold buffers of ``rst_q``'s
path and then two spare gates, 10 um apart. Sign-off counts the port's
850 ps from the mean arrival of the port registers (282 ps at SS), where the
change script's own report counted from 188 ps, so the script read +81 ps on
the same path. The status bits 4 to 7 clear through one NAND of ``rst_n``
and ``rst_q`` ahead of their hold buffers, with 54.5 ps to spare in the same
run. The flag now takes that net (run partition-revb-2): the script finds it
as the one input that the D gates of ``sts_word[7:4]`` share, and the flag
needs 5 gates in place of 6.

======================================== ================= =================
Flag's reset path, SS, func              partition-revb-1  partition-revb-2
======================================== ================= =================
clear taken from                         ``rst_q``'s D     shared clear
gates                                    6                 5
setup slack, script's own report         +81.4 ps          +150.3 ps
worst setup slack, sign-off              -18.4 ps          +25.7 ps
hold slack at FF, script's own report    +29.6 ps          +15.5 ps
======================================== ================= =================

On the second layout, sign-off's slack, frozen and equiv checks were run
alone (19 minutes with the wait for the lock): every timing item passes,
with +25.7 ps of setup and +8.6 ps of hold as the partition's worst, and
frozen and equiv pass as in the whole run.

The whole run of ``signoff/partition_revb.toml`` on the second layout
(``-j 12``, ``--record``, about 22 minutes) then ended::

   SIGNOFF PASS partition_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with +25.7 ps of setup at SS, +8.6 ps of hold at FF, gatesim 24 of 24, drc,
lvs, ir, mutants, frozen and the goals of no added, removed or moved cell
passing, and 54 nets routed again.
