Revision B in function: patches, bench, synthesis and equivalence
=================================================================

The two revision B changes were written as patches against the frozen RTL
(``eco/rounding.patch``, ``eco/exception.patch``), with the bench change in
``eco/bench.patch`` and the new run in ``eco/tb/``. ``make revb-tree``
applied them to a copy in ``build/revb/`` and wrote every case again with
the model's revision B switch. Synthesis ran on the frozen RTL, on each
change alone and on both, with the same script and constraints as revision A.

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

======================= ======= ========= ============= ========= ==========================
Run                     Cells   Registers Cell area um² Slack ps  Build
======================= ======= ========= ============= ========= ==========================
revb-synth-frozen-1     29,183  7,612     4,436.3       +2        frozen RTL
revb-synth-rounding-1   29,148  7,611     4,438.9       +2        rounding alone
revb-synth-exception-1  29,191  7,612     4,435.7       +2        exception flag alone
revb-synth-1            29,181  7,611     4,440.1       0         both changes
======================= ======= ========= ============= ========= ==========================

The totals move by less than synthesis moves between runs, so the cost of
each change was read from the cells that build it:

* Rounding: the round-up bit is two OR4, two OR5, an AND2, an AO221 and an
  inverter (7 cells), which synthesis merges into the incrementer's first
  stage. The 17 inverters that give ``error_whole[16:0]`` in true polarity
  already exist in revision A, where they feed the registers' hold
  multiplexers. The round-up register loses its load and synthesis drops it
  (7,611 registers); the routed database keeps it.
* Exception flag: an OA22 and an OA211 (2 cells). The two exponent tests are
  the AND4 and AND5 of each lane that revision A already has for the
  reductions' Inf and NaN handling.

From the spare cells, which hold only two-input gates, half adders, an AO22
and inverters, the changes take about 16 gates (rounding) and 5 gates
(flag), or 19 if the layout does not find the exponent tests. Both are under
the limit of 30.

Nets in revision A
------------------

The names are those of ``build/revb/change-frozen/synth/dre_partition.v``.
A second run from another folder gave the same netlist byte for byte.

======================= ===================================== ==============================================
Change                  Net in revision A                     Role
======================= ===================================== ==============================================
rounding                ``_07430_``, the QN of                the increment input today, on pin A of
                        ``u_error_scale.round_up``            ``_41266_`` (OR2) and pin B of ``_41267_``
                                                              (NAND2). The new bit goes there in the
                                                              same polarity, active low.
rounding                ``u_error_scale.error_whole[0]``      inputs, true polarity, from the inverters on
                        to ``[16]``                           the registers' QN
exception               ``_31296_`` at ``sts_word[3]``/D      the tie that the D pin leaves. It also ties
                                                              17 other D pins.
exception               ``_28478_``, ``_28822_``              lane 0 and lane 1 exponent all ones (AND5
                                                              ``_50188_`` and ``_50482_``)
exception               ``_07379_``, ``_07393_``              QN of ``u_bank_ctrl.pipe_valid[7]`` and
                                                              ``[8]``
exception               ``_19017_``                           the status register's reset, NAND2
                                                              ``_40994_`` of ``rst_n`` and ``rst_q``
exception               ``_07486_``                           QN of ``sts_word[3]``
======================= ===================================== ==============================================

Bench
-----

``make bench-revb`` ran all twelve runs on the patched copy in Verilator::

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

To see that ``revision_b`` catches a fault, it ran on copies of the tree:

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

``make equiv-partition-revb-synth`` proved the patched synthesis equal to the
patched RTL in about three minutes::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The same job on revision A's synthesis found it different at the flag::

   Verdict: NOT-EQUIVALENT (exit 1)
   Found difference for PO: sts_word[3] (index 0)

A netlist with the flag but without the rounding (``revb-synth-exception-1``)
was found different only after 17 of the 20 minutes of the budget, because
the checker has to reach the rounding through the multiplier::

   diagnosis: suspect: u_error_scale.round_up$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_L) net _07431_,
   should be the complement of the golden's u_error_scale.round_even
   Verdict: NOT-EQUIVALENT (exit 1)

The layout ECO's first trial (``build/revb-layout/trial``, 09:37) differs from
its revision A base in exactly the 25 instances of the two changes. The base
itself is equivalent to the frozen RTL (exit 0 in two minutes). The same job
on the trial against the patched RTL did not end::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
   share at 1085 s; no-proof no relation between the registers was found

It stayed so with hints from revision A's synthesis, with both sets of hints,
without the unloaded round-up register, and with each change alone against
its own RTL. The checker's hints are synthesis's intermediate netlists, and
no synthesis made the ECO's structure, so it has no near design to step
from. The trial against the patched synthesis, netlist against netlist with
no hints, was proved at once::

   Verdict: EQUIVALENT (exit 0) ... (14 s)

``make equiv-partition-revb`` therefore proves a netlist in two steps: the
patched synthesis against the patched RTL, kept once proved, then the netlist
against the patched synthesis. The netlist step on the wrong inputs:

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

* Only the layout ECO's trial was checked. The final ECO'd partition does
  not exist yet, and ``revision_b`` has not run on any ECO'd netlist, which
  revision B's sign-off (gate-level runs) will do.
* The names above come from synthesis of the frozen RTL. The routed revision A
  of 09:09 keeps all of them except ``error_whole[15:0]``, which its floorplan
  step removed before the hook that now keeps them. On the current hook the
  rounding's inputs must be found again in the rebuilt database.
* ``make signoff`` builds neither ``build/revb`` nor its synthesis yet, which
  both revision B configurations read.
