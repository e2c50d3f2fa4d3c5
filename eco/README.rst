Revision B patches
==================

Revision B is a metal-only stepping of revision A. Its RTL and bench changes
are kept here as patches against the frozen tree, so that ``rtl/`` and
``tb/`` still build revision A. The layout changes are scripts on revision A's
routed partition in ``flow/revb/``.

============================ =================================================================
File                         Contents
============================ =================================================================
``rounding.patch``           ``dre_error_scale``: the round-up register, which feeds the
                             rounding incrementer, takes the round-to-nearest-even bit of the
                             product in place of the tie
``exception.patch``          ``dre_bank_ctrl`` flags an Inf or NaN lane result that a
                             write-back takes, and ``dre_partition`` holds it in bit 3 of
                             ``sts_word`` until the partition's reset
``bench.patch``              the testbench reads its cases from ``+cases=DIR`` (default
                             ``tests/cases/``) and gains the run ``revision_b``
``tb/dre_slice_tb_revb.svh`` the ``revision_b`` run, included by the patched testbench
============================ =================================================================

Building the patched copy
-------------------------

``make revb-tree`` copies ``rtl/``, ``tb/``, ``sim/`` and ``tests/`` to
``build/revb/``, applies the three patches in the order of the table with
``patch -p1``, adds the bench include and writes every case again with the
model's revision B switch. It stops on a patch that does not apply. Sign-off
of revision B reads this copy through ``designs/partition_revb.json`` and
``designs/slice_revb.json``.

Then you can run:

========================================= ============================================================
Command                                   Result
========================================= ============================================================
``make bench-revb``                       all twelve bench runs on the patched copy
``make synth-partition-revb``             the patched partition, synthesized into ``build/revb/synth``
``make synth-revb-changes``               revision A and each change alone, synthesized, with
                                          their cell counts
``make equiv-partition-revb``             the ECO'd routed partition against the patched RTL,
                                          by way of the patched synthesis
                                          (``REVB_NETLIST=FILE`` names another netlist)
``make equiv-partition-revb-synth``       the same check on the patched synthesis
``make equiv-partition-revb-demo``        the same check on revision A's synthesis, which must
                                          fail
========================================= ============================================================

Making a patch again
--------------------

Edit a copy of the frozen files under ``b/`` beside an untouched copy under
``a/``, and write the patch from the folder that holds both::

    diff -u a/rtl/dre_error_scale.sv b/rtl/dre_error_scale.sv > rounding.patch

Each patch must apply to the frozen tree alone, in the order above.
