Revision B in function: patches, bench, synthesis and equivalence
=================================================================

The two revision B changes were written as patches against the frozen RTL
(``eco/rounding.patch``, ``eco/exception.patch``), with the bench change in
``eco/bench.patch`` and the new run in ``eco/tb/``. ``make revb-tree``
applied them to a copy in ``build/revb/`` and wrote every case again with
the model's revision B switch. Synthesis ran on the frozen RTL, on each
change alone and on both, with the same script and constraints as revision A.

The rounding patch went through two forms. The first formed the round-up bit
from ``error_whole[16:0]`` and fed it to the incrementer in place of the
round-up register. Revision A's routed partition has no ``error_whole[15:0]``,
because its floorplan step removes them as dead logic, and revision A is not
built again. The second and final form therefore takes the bit from the
multiplier's product into the round-up register, at the edge at which
``error_whole`` takes the product, and the incrementer adds it in the next
step as it added the tie::

   round_up <= round_low || (mul_out[15] && (mul_out[16] || mul_out[14:0] != 15'd0));

Both forms give the same results at every port, so the cases, the model and
the bench did not change. The figures below are the final form's unless a
row says otherwise.

Where the exception flag lives
------------------------------

The slice already carries all eight bits of each partition's ``sts_word``
through the status handshake of ``dre_ring`` to ``PART_STATUS``, and its
netlist keeps bit 3 because it sees the partition as a hardened block. The
change therefore stays inside the partition. Bit 3 of ``sts_word`` is itself
the sticky flag, so no register is added: revision A already has the
register ``sts_word[3]``, with its D pin on a tie cell.

The flag is set from the lane results rather than from the 128-bit
write-data bus. Each lane result of a pass goes into exactly one write-back,
group 0 of a word when ``pipe_valid[7]`` is set and group 1 when
``pipe_valid[8]`` is set, so two 8-bit exponent tests and a qualifier cover
the whole word. Testing the bus would need four exponent tests.

Synthesis
---------

Cell counts include the 12 macros, and cell area leaves them out. Slack is
the synthesis estimate of the layout at 1,176 ps.

======================= ======= ========= ============= ========= ==============================
Run                     Cells   Registers Cell area um² Slack ps  Build
======================= ======= ========= ============= ========= ==============================
revb-synth-frozen-1     29,183  7,612     4,436.3       +2        frozen RTL
revb-synth-rounding-2   29,337  7,612     4,449.0       +1        rounding alone
revb-synth-exception-1  29,191  7,612     4,435.7       +2        exception flag alone
revb-synth-2            29,194  7,612     4,439.7       +1        both changes
revb-synth-rounding-1   29,148  7,611     4,438.9       +2        rounding alone, first form
revb-synth-1            29,181  7,611     4,440.1       0         both changes, first form
======================= ======= ========= ============= ========= ==============================

The totals move by less than synthesis moves between runs, so the cost of
each change was read from the cells that build it:

* Rounding: the round-up bit is two AND4 and two AND5 on the product
  registers' QN outputs, a NAND2 and an inverter, and an AO32 that takes the
  place of revision A's AND2 of the tie and the reset (6 cells more than
  revision A). The first form built the bit from ``error_whole`` with two
  OR4, two OR5, an AND2, an AO221 and an inverter, merged into the
  incrementer, and left the round-up register without a load.
* Exception flag: an OA22 and an OA211 (2 cells). The two exponent tests are
  the AND4 and AND5 of each lane that revision A already has for the
  reductions' Inf and NaN handling.

The spare cells hold only two-input gates, half adders, an AO22 and
inverters. The layout ECO (run partition-revb-1) built the rounding from 16
of them and the flag from 6, both under the limit of 30.

Nets in revision A
------------------

The ECO'd partition of run partition-revb-1 differs from its revision A base
(the routed partition of 09:09) in 25 instances: the 22 spare gates, the D
pin of ``sts_word[3]`` and the A pin of ``_52416_``. The nets that the
changes read and drive there:

========== ============================================= =====================================================
Change     Net in revision A                             Role
========== ============================================= =====================================================
rounding   ``_01940_`` to ``_01956_``                    QN of ``u_error_scale.u_mul.product[0]`` to
                                                         ``[16]``, the inputs in complement
rounding   ``net19`` at ``_52416_``/A                    the tie that the AND2 in front of
                                                         ``u_error_scale.round_up``/D leaves, for the bit
                                                         ``round_15``
exception  ``net1`` at ``sts_word[3]``/D                 the tie that the D pin leaves, for ``flag_5``
exception  ``_28478_``, ``_28822_``                      lane 0 and lane 1 exponent all ones (AND5
                                                         ``_50188_`` and ``_50482_``)
exception  ``_07379_``, ``_07393_``                      QN of ``u_bank_ctrl.pipe_valid[7]`` and ``[8]``
exception  ``_07486_``                                   QN of ``sts_word[3]``
exception  ``net4533``, ``_07373_``                      ``rst_n`` at ``rst_q``/D behind its hold buffers,
                                                         and the QN of ``rst_q``
========== ============================================= =====================================================

The same names, apart from the tie nets, are in the synthesis of the frozen
RTL (``build/revb/change-frozen/synth``). A second synthesis from another
folder gave that netlist byte for byte.

Bench
-----

``make bench-revb`` ran all twelve runs on the patched copy in Verilator,
with each form of the rounding and with the runs that the frozen bench gained
since::

   bench: workload                 pass    2.18 s
   FIGURE cycles_per_token 4096
   bench: revision_b               pass    2.48 s
   12 passed, 0 failed

``make sim-revb`` ran ``revision_b`` in the four-state simulator, which ended
``BENCH PASS`` at core cycle 126,478 as Verilator did. Sign-off's design and
bench checks passed at both levels with ``designs/partition_revb.json`` and
``designs/slice_revb.json`` (15 and 17 bench items), from scratch
configurations in ``build/``. ``python3 model/check.py --revision B`` gave
112 passed, 0 failed.

Sign-off's coverage and mutants checks of revision B's partition
configuration (run revb-mutants-1) passed on the patched copy, with 99.6% of
lines, 99.2% of branches, and 29 of 30 and 18 of 20 mutants caught. The
three survivors lie in revision A's code (``dre_reduction``,
``dre_token_ctrl``), and no mutant was drawn in the lines that the patches
change.

To see that ``revision_b`` catches a fault, it ran on copies of the tree. The
three faults of the rounding gave the same first failures in both forms.

==================================== ============================================================
Copy                                 First failure of ``revision_b``
==================================== ============================================================
revision A's RTL                     head 1 record 0 output 0: ``...3f80ffff``, expected
                                     ``...3f81ffff``
rounding alone                       rounding checkpoint 0: ``PART_STATUS4`` 0070, expected 0078
exception flag alone                 head 1 record 0 output 0: ``...3f80ffff``, expected
                                     ``...3f81ffff``
sticky bit 0 left out                head 0 record 1 output 0: ``...3f7fffff``, expected
                                     ``...3f80ffff``
sticky bit 14 left out               head 2 record 4 output 0: ``...3f7fffff``, expected
                                     ``...3f80ffff``
lsb left out                         head 1 record 0 output 0: ``...3f80ffff``, expected
                                     ``...3f81ffff``
exponent bit 23 left out             rounding checkpoint 0: ``PART_STATUS0`` 0078, expected 0070
lane 1 left out                      exception checkpoint 5: ``PART_STATUS7`` 0010, expected 0018
group 1 (``pipe_valid[8]``) left out exception checkpoint 5: ``PART_STATUS7`` 0010, expected 0018
flag not held                        rounding checkpoint 0: ``PART_STATUS1`` 0070, expected 0078
flag set outside a write-back        exception checkpoint 0, after the core reset:
                                     ``PART_STATUS1`` 0038, expected 0030
==================================== ============================================================

Equivalence
-----------

``make equiv-partition-revb`` proves a netlist in two steps: the patched
synthesis against the patched RTL, kept once proved, then the netlist
against the patched synthesis. On the final form::

   equivalence: build/revb/synth/dre_partition.v against the revision B RTL of dre_partition
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
   equivalence: build/layout/partition/results/asap7/partition/revb/6_final.v against the revision B synthesis of dre_partition
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The first step took 13 s and the second 5 s (run revb-equiv-3). The ECO's
later form, which clears the flag through ``_19017_`` as revision A clears
the other status bits and so builds it from 5 gates, was proved the same way
in 5 s (run revb-equiv-4).
``make equiv-partition-revb-demo`` sends revision A's synthesis through the
second step::

   Found difference for PO: sts_word[3] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

Why two steps
~~~~~~~~~~~~~

On the first form, the layout ECO's first trial (``build/revb-layout/trial``,
09:37) against the patched RTL did not end::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
   share at 1085 s; no-proof no relation between the registers was found

The trial differs from its revision A base in exactly the 25 instances of
the two changes, and the base is equivalent to the frozen RTL (exit 0 in two
minutes). The direct proof stayed undecided with hints from revision A's
synthesis, with both sets of hints, without the unloaded round-up register,
and with each change alone against its own RTL. The checker's hints are
synthesis's intermediate netlists, and no synthesis made the ECO's
structure, so it has no near design to step from. The trial against the
patched synthesis, netlist against netlist, was proved in 14 s (run
revb-equiv-2). The netlist step on wrong inputs, all on the first form:

=========================================== ================== ==============
Netlist against the patched synthesis       Verdict            Time
=========================================== ================== ==============
the trial ECO                               EQUIVALENT (0)     14 s
the trial's revision A base                 NOT-EQUIVALENT (1) 3 min
the trial with only its rounding gates      NOT-EQUIVALENT (1) 3 min
the trial with only its flag gates          NOT-EQUIVALENT (1) 10.5 min
revision A's synthesis (the demo)           NOT-EQUIVALENT (1) 2 min
=========================================== ================== ==============

The first three failures point at ``sts_word[3]`` and the fourth at
``u_error_scale.round_up``. A fault in the rounding alone takes longest to
show and could end as no answer (exit 2) on a busier machine. That still
fails the target, since only exit 0 passes, and ``revision_b`` catches such
a fault in seconds.

What is open
------------

* ``revision_b`` has not run here on an ECO'd netlist. Revision B's
  sign-off runs every bench run on its netlists.
* The direct proof of an ECO'd netlist against the patched RTL was not tried
  again on the final form, since the two steps decide it.
* ``make signoff`` builds neither ``build/revb`` nor its synthesis yet, which
  both revision B configurations read.
