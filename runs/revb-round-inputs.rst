Revision B rounding: the scaled error's low half is missing from the layout
=========================================================================

The rounding change of revision B reads bits 16 to 0 of the scaled error
``u_error_scale.error_whole``. Synthesis keeps all 32 registers, but the
partition's routed database holds only bits 31 to 16. The change script
stops on the first missing register::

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
partition built at 09:07 from the current netlist. The same step also
replaces the kept tie cell ``u_error_scale.u_round_tie.u_tie`` by the flow's
own tie cells, which does not matter, because the tied ``round_up`` register
stays.

Without these registers no metal-only change can round the scaled error,
since the bits below the BF16 value no longer exist in silicon. Revision A
must keep them.

Fix
---

A hook before the floorplan step (``PRE_FLOORPLAN_TCL``) sets dont_touch on
the cells that drive the D pins of the ``error_whole`` registers. Their loops
then stay live, and the registers can still be swapped to scan flops after
the floorplan. Run on a copy of the same ``1_synth.odb``::

   muxes 32
   Removed 0 unused instances and 0 unused nets.
   error_whole cells left 32

========================================= ========= ===========
Figure                                    Stock     With hook
========================================= ========= ===========
instances removed as dead logic           48        0
``error_whole`` registers after the step  16        32
========================================= ========= ===========

The hook belongs to revision A's partition flow, which must be run again
before revision B can be built on its routed database. Not checked here:
whether dont_touch on these 32 multiplexers costs timing after repair.
