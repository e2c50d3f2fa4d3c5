Revision B rounding: the scaled error's low half is missing from the layout
===========================================================================

The rounding change of revision B was planned on bits 16 to 0 of the scaled
error ``u_error_scale.error_whole``. Synthesis keeps all 32 registers, but
the partition's routed database holds only bits 31 to 16. The first change
script stopped on the first missing register::

   Error: round.tcl, 25 eco: register u_error_scale.error_whole[14] matches 0 cells, expected one

Cause
-----

In revision A, bits 15 to 0 of ``error_whole`` feed nothing but their own
hold multiplexer, because the truncation drops them. The stock floorplan step
runs ``eliminate_dead_logic`` before any hook of the flow, and it removes such
loops::

   Removed 48 unused instances and 48 unused nets.

The 48 cells are the 16 registers ``u_error_scale.error_whole[15:0]``, their
16 output inverters and their 16 hold multiplexers (AO32), found by comparing
the instance names of ``1_synth.odb`` and ``2_1_floorplan.odb`` of the
partition built at 09:07 from the current netlist. The routed partition of
09:09, on which revision B is built, has the same 16 registers missing. The
five other names that the floorplan drops are tie cells, which it replaces by
its own, the kept tie cell ``u_error_scale.u_round_tie.u_tie`` among them.

Two ways out
------------

The first keeps the registers in revision A. A hook before the floorplan
step (``PRE_FLOORPLAN_TCL``) that sets dont_touch on the cells driving the D
pins of ``error_whole`` keeps their loops alive. Run on a copy of the same
``1_synth.odb``::

   Removed 0 unused instances and 0 unused nets.
   error_whole cells left 32

A partition built with that hook took the planned change (run
partition-revb-trial-1): 16 spare gates in front of the incrementer, whose
input then switched 92 ps after the tied register's output had at SS, well
inside the 250 ps that revision A keeps. But revision A would have to be
routed and signed off again.

The second leaves revision A as it is. ``error_whole`` copies the
multiplier's ``product`` register on the step ``KEEP_ERROR``, so the
round-up bit of ``product[16:0]``, taken on the same edge into the tied
``round_up`` register, is the round-up bit of ``error_whole`` one cycle
later, at ``ROUND_ERROR``, where the incrementer reads it. The round-up
register runs on the unit's clock, which ticks on both steps. The change
script now does this. It rewires the register's reset AND from its tie cell
to 16 spare gates on ``product``, and the incrementer keeps its input and the
926 ps bound on it.

====================================== ======================== ========================
Figure at SS, func                     Gates before the         Gates before
                                       incrementer              ``round_up``
====================================== ======================== ========================
run                                    partition-revb-trial-1   partition-revb-1
revision A database                    rebuilt with the hook    routed at 09:09
spare gates                            16                       16
arrival of the new bit                 345.0 ps                 368.7 ps
setup slack through the new bit        484.8 ps                 916.0 ps
incrementer input, revision A and B    253.2 and 345.0 ps       271.3 and 271.3 ps
====================================== ======================== ========================

The RTL
-------

The second way changes which register holds the round-up bit, so the patched
RTL says the same. In ``dre_error_scale``, ``round_up`` takes the round-up
bit of ``mul_out`` in place of the tie, and ``error`` adds ``round_up`` as in
revision A::

   -      round_up <= round_low;
   +      round_up <= round_low || (mul_out[15] && (mul_out[16] || mul_out[14:0] != 15'd0));

Tried first on a copy of the patches in the build folder, sign-off passed on
the routed revision B netlist::

   PASS  equiv        6 of 6 items passed, 40 s
   PASS  rtl          7 of 7 items passed, 281 s

The rounding patch in ``eco/`` now has this form, and the whole revision B
run passed equiv and rtl on it (``runs/partition-revb-1.rst``). The
project's own equivalence target, run straight against the patched RTL,
ended without an answer after its 1,200 s budget (413 registers undecided),
as it did on the first way's netlist.
