RTL changes of the first full pass
==================================

Three RTL changes followed the first whole sign-off run of the routed
partition and a review of revision B. Each keeps the design's function, and
the testbench passes before and after with the same figures
(``FIGURE cycles_per_token 4096``, ``FIGURE lanes 2``).

Mutation testing could not start
--------------------------------

Sign-off's mutants check stopped before its first mutant, because the
workload failed with no mutant on. The check reads the RTL and writes it out
again, and its Verilog for a write to a variable part-select
(``output_words[32*row[1:0] +: 32]`` in ``dre_error_scale``) masks the word
with a shift that the simulator evaluates at 32 bits. Elements 1 and 2 of
every output word then stayed 0::

   head 0 record 0 index 0: got 3c20b07c 00000000 00000000 baf75a73

The two writes (``output_words`` and ``error_words``) became a case on
``row[1:0]``. Mutation testing then ran: 27 of 30 mutants caught over all
modules and 17 of 20 in control logic at the partition. After the survivors
got their own tests, the figures were 29 of 30 and 18 of 20 at the
partition, and 26 of 30 and 16 of 20 at the slice.

Assertions fired before the reset
---------------------------------

Every gate-level run from a random or all-ones start stopped at an RTL
assertion in the first nanoseconds (``dre_norm_engine``: "beat sum during
the finishing steps"), because the synchronised reset reached the units only
a few cycles after the clocks started, and the assertions looked at state
that was still random. The reset synchronisers and every stage of the reset
tree are now asynchronously cleared flops (``DFFASRHQNx1``, behind the
``dre_reset_sync`` wrapper), so each unit's reset is low from time zero while
the slice pin is low, and its release is unchanged. The partition's
assertions also wait for its ``rst_n`` pin. All runs then pass from three
random starts and from all ones, on the RTL and on the partition netlist.
Every functional flop still resets synchronously.

The rounding incrementer was never timed
----------------------------------------

The increment input of revision A's BF16 rounding incrementer came straight
from a kept tie cell. Static timing propagates that constant, so the carry
chain was neither timed nor sized, and revision B, which drives the input
from spare gates, might not close. The input is now a register
(``u_error_scale.round_up``) fed by the kept tie cell, and the partition's
functional constraints bound its paths to 926 ps, which keeps 250 ps for the
spare gates and their wires. ``make check-incrementer`` finds the
incrementer behind that register. A trial revision B on the routed database
has not run yet.

========================== =========================== ===========================
Item                       Before                      After
========================== =========================== ===========================
mutants, partition         could not run               27/30 and 17/20, then 29/30
                                                       and 18/20 with new tests
gate-level runs            stopped at an assertion     pass (random and all ones)
incrementer carry paths    untimed                     timed, bound to 926 ps
========================== =========================== ===========================
