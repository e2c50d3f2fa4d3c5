Release run of 1.0
==================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of the repository at the release commit, with nothing in ``build/``,
followed by ``make handoff``. ``make signoff`` synthesizes and lays out both
levels, applies revision B's two change scripts, runs ``signoff run
--release`` on the four configurations one after the other (partition,
slice, partition_revb, slice_revb, each at ``-j 11``) and then ``make
checks`` and ``make base-layers``. ``make handoff`` ran beside the sign-off
runs once the layouts were built, on four threads.

Two attempts came first and are recorded here too.

Attempt 1, commit 5e7009e: no configuration ran
-----------------------------------------------

Every build step and every project check passed, but each of the four
sign-off runs stopped at once::

   == signoff: signoff/partition.toml
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   ...
   == signoff: 2764 s, failed: signoff/partition signoff/slice signoff/partition_revb signoff/slice_revb

Cause: ``make signoff`` passed ``--record`` together with ``--release``. A
release run compares each configuration's figures with ``runs/signoff.csv``
and refuses to write it. Fix (commit 9be8efb): the Makefile leaves
``--record`` out when ``SIGNOFF_FLAGS`` holds ``--release``.

The same attempt showed that the clean build comes out as before: the flat
slice timing (+49.4 ps setup at SS, +8.9 ps hold at FF), the clock tree
(517 to 566 ps in func and 518 to 577 ps in shift at SS), spares (2.83% and
3.00%), SLVT, scan shift through all ten chains of both levels, the
four-state run and the base-layer comparison all passed with the figures of
routes partition-route-5 and slice-route-11. ``make handoff`` on that build
passed for both revisions in 35 minutes.

The record of revision B's slice
--------------------------------

``runs/signoff.csv`` held no figures of revision B's slice, so its release
run would have had nothing to compare with. On the build of attempt 1,
``signoff run -j 11 signoff/slice_revb.toml --record`` (run
slice-revb-signoff-1, 51 minutes) passed 29 checks, DRC among them (680
windows, no class beyond stock blocks), and failed one::

   FAIL  levels       0 of 1 items passed, 0 s
           fail dre_partition: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL slice_revb (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

That build's folder held no run of revision B's partition, since attempt 1
had run none. Reading the report showed a second effect of the same cause:
the power check counted no partition power (6.5 mW against revision A's
793.5 mW), and the static drop came out at 0.26% VDD and 0.31% VSS, far
below revision A's 1.31% and 1.55%. The figures it wrote (commit 4cf0269)
were therefore wrong in ``power_mw``.

A second clean clone at 4cf0269 was built again (10 minutes), revision B's
partition was run whole with ``--record`` (SIGNOFF PASS, 15 minutes, the
same figures as partition-revb-signoff-2), and then ``signoff run
signoff/slice_revb.toml --only power --record``, which counted each
partition at its own run's 98.36 mW and wrote ``power_mw`` = 793.42 (commit
64daf1e). The release run is the one that judges revision B's slice whole.

Attempt 2, commit 4cf0269, was stopped in its first minute, once the power
figure was seen to be wrong.

The partition's timing views
----------------------------

The views that the slice is timed with are written one corner to a session,
from constraints without the clock pin's driving cell. Their clock-to-output
arcs were read from the Liberty files of the clean build: 330 to 424 ps in
the slow view, 243 to 308 ps in the typical view and 194 to 241 ps in the fast
view, so the fast view carries fast delays.

The release run, commit 64daf1e
-------------------------------

Started at 17:27 in a fresh clone, it ended at 20:07 with ``make signoff``
exiting 0 after 9,548 s. The builds took 8 minutes, and ``make handoff``
ran beside the first two sign-off runs (31 minutes, both revisions, exit
0)::

   == signoff: signoff/partition.toml
   SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == signoff: signoff/slice.toml
   SIGNOFF PASS slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == signoff: signoff/partition_revb.toml
   SIGNOFF PASS partition_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == signoff: signoff/slice_revb.toml
   SIGNOFF PASS slice_revb: 31 passed; not applicable: antenna, rebuilt, faults
   == signoff: checks
   == signoff: base-layers
   base-layers: partition: PASS
   base-layers: slice: PASS
   base-layers: PASS
   == signoff: 9548 s, failed: none

Each report says ``"release": true``. The record check passed in each
configuration (15, 17, 15 and 17 figures within 2% of ``runs/signoff.csv``),
and the slice's levels check read each partition's verdict from the run of
its own revision.

============================== ============== ============== ============== ==============
Figure                         partition      slice          partition_revb slice_revb
============================== ============== ============== ============== ==============
setup at SS, func              +54.5 ps       +76.7 ps       +25.7 ps       +76.7 ps
hold at FF, func               +8.6 ps        +13.7 ps       +8.6 ps        +13.7 ps
IR drop VDD / VSS              0.22 / 0.21%   1.31 / 1.55%   0.22 / 0.21%   1.31 / 1.55%
power                          98.4 mW        793.5 mW       98.4 mW        793.4 mW
DRC                            pass           pass, 680      pass           pass, 680
                                              windows                       windows
mutants, all / control         29/30, 18/20   27/30, 18/20   29/30, 18/20   27/30, 18/20
coverage, lines / branches     99.6 / 99.2%   99.8 / 99.4%   99.6 / 99.2%   99.8 / 99.4%
frozen against revision A      --             --             no change      no change
============================== ============== ============== ============== ==============

Project checks on the same build (``make checks``)::

   flat: slow  func  setup worst slack     49.4 ps  ok
   flat: fast  func  hold  worst slack      8.9 ps  ok
   flat: slow  shift setup worst slack   4729.4 ps  ok
   flat: fast  shift hold  worst slack      8.9 ps  ok
   clocks: slow  func  core_clk  70343 sinks  insertion 516.5 to 566.0 ps  skew  49.5 ps  ok
   clocks: slow  shift scan_clk  70545 sinks  insertion 517.5 to 576.7 ps  skew  59.1 ps  ok
   spares: PASS
   slvt: PASS
   scan: partition chain 0  to scan_out[0]   3798 flops in the layout, upright , shifts in 3798 cycles  ok
   scan: slice     chain 7  to scan_out[7]   8668 flops in the layout, upright , shifts in 8668 cycles  ok
   (and the other eight chains likewise)
   FOUR-STATE PASS

The release build's DEF files of both levels and both revisions are byte
for byte those of the earlier builds (routes partition-route-5 and
slice-route-11, and revision B's layout partition-revb-2), by their SHA-256
sums.

``make handoff`` (both revisions, ``failed: none``): flat slice timing
+49.4 ps setup at SS and +8.9 ps hold at FF in func for both revisions;
revision B's partition alone +20.1 ps setup at SS; the hand-off IR estimate
of the slice 1.23% VDD and 1.44% VSS; revision B's partition uses 21 of its
1,456 spare cells.
