Release run of 1.1
==================

The release run of 1.1 is ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=11`` in a fresh clone of the repository at the release commit
fd3838c, with nothing in ``build/``, followed by ``make handoff`` on the
same build. ``make signoff`` synthesizes and lays out both levels at
850 MHz, applies revision B's two change scripts, builds both levels of the
1.0 GHz grade, runs ``signoff run --release`` on the six configurations one
after the other (partition, slice, partition_revb, slice_revb,
partition_1ghz, slice_1ghz, each at ``-j 11``) and then ``make checks``,
``make base-layers`` and ``make checks-1ghz``. ``make handoff`` ran beside
the first two sign-off runs, on four threads.

Started at 05:04 UTC on 2026-12-26, ``make signoff`` ended at 09:21 and
exited 0 after 15,375 s. The builds took 20 minutes; ``make handoff``
ran from 05:26 to 06:12 (46 minutes, three hand-offs, exit 0).

Verdicts
--------

::

   == signoff: signoff/partition.toml
   SIGNOFF PASS partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   == signoff: signoff/slice.toml
   SIGNOFF PASS slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   == signoff: signoff/partition_revb.toml
   SIGNOFF PASS partition_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == signoff: signoff/slice_revb.toml
   SIGNOFF PASS slice_revb: 31 passed; not applicable: antenna, rebuilt, faults
   == signoff: signoff/partition_1ghz.toml
   SIGNOFF PASS partition_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == signoff: signoff/slice_1ghz.toml
   SIGNOFF PASS slice_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == signoff: checks
   == signoff: base-layers
   base-layers: partition: PASS
   base-layers: slice: PASS
   base-layers: PASS
   == signoff: checks-1ghz
   == checks: failed: none
   == signoff: 15375 s, failed: none

Each report says ``"release": true``. The record check passed in each
configuration (17 figures at each partition and 19 at each slice within
their bounds of ``runs/signoff.csv``), and each slice's levels check read
its partition's verdict from the run of the same build: slice from
partition, slice_revb from partition_revb, slice_1ghz from partition_1ghz.

The lock check of the first two runs
------------------------------------

The clone stood in a folder of its own under the build cache, with no lock
folder beside it, so the runs of partition and slice found nothing to
compare and gave the lock check as not applicable. Once this was seen in
the partition's log, the locked files were linked beside the clone; the
slice's run had already read that there was none. The four later runs
judged the lock and passed it, and ``signoff lock`` in the clone after the
run printed::

   pass files: 0 of 8 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

The locked files are the same for all six configurations, so the first two
runs judged the same files that the last four compared with the lock.

Figures
-------

============================== ============== ============== ============== ============== ============== ==============
Figure                         partition      slice          partition_revb slice_revb     partition_1ghz slice_1ghz
============================== ============== ============== ============== ============== ============== ==============
core period                    1,176 ps       1,176 ps       1,176 ps       1,176 ps       1,000 ps       1,000 ps
setup at SS, func              +54.5 ps       +76.7 ps       +25.7 ps       +76.7 ps       +43.9 ps       +4.6 ps
hold at FF, func               +8.6 ps        +13.7 ps       +8.6 ps        +13.7 ps       +9.8 ps        +12.8 ps
port skew                      7.7 ps         20.8 ps        7.7 ps         20.8 ps        14.2 ps        25.6 ps
IR drop VDD / VSS              0.22 / 0.21%   1.31 / 1.55%   0.22 / 0.21%   1.31 / 1.55%   0.25 / 0.24%   1.43 / 1.69%
power                          98.4 mW        793.5 mW       98.4 mW        793.4 mW       107.1 mW       864.7 mW
cells as placed, cell area     34,731,        41,414,        34,731,        41,414,        34,637,        41,463,
                               5,571.7 um²    6,518.0 um²    5,571.7 um²    6,518.0 um²    5,602.1 um²    6,494.1 um²
DRC                            pass           pass, 680      pass           pass, 680      pass           pass, 680
                                              windows                       windows                       windows
mutants, all / control         29/30, 18/20   27/30, 18/20   29/30, 18/20   27/30, 18/20   29/30, 18/20   27/30, 18/20
coverage, lines / branches     99.6 / 99.2%   99.8 / 99.4%   99.6 / 99.2%   99.8 / 99.4%   99.6 / 99.2%   99.8 / 99.4%
frozen against revision A      --             --             no change      no change      --             --
============================== ============== ============== ============== ============== ============== ==============

The slice_1ghz VSS drop is 11.85 mV, 1.692% against 1.7%. The IR figures
are the worst point of each rail, from the ir check's items.

Project checks
--------------

850 MHz build (``make checks``)::

   flat: slow  func  setup worst slack     49.4 ps  ok
   flat: fast  func  hold  worst slack      8.9 ps  ok
   flat: slow  shift setup worst slack   4729.4 ps  ok
   flat: fast  shift hold  worst slack      8.9 ps  ok
   clocks: slow  func  core_clk  70343 sinks  insertion 516.5 to 566.0 ps  skew  49.5 ps  ok
   clocks: slow  shift scan_clk  70545 sinks  insertion 517.5 to 576.7 ps  skew  59.1 ps  ok
   spares: PASS
   slvt: partition         34731 cells,   1051 SLVT, share   3.0% (at most 25%)  ok
   slvt: slice             41414 cells,   2834 SLVT, share   6.8% (at most 25%)  ok
   slvt: slice, flat      319262 cells,  11242 SLVT, share   3.5% (at most 25%)  ok
   scan: PASS (both partition chains of 3,798 flops, all eight slice chains of 8,667 or 8,668)
   FOUR-STATE PASS
   base-layers: partition: PASS
   base-layers: slice: PASS

1.0 GHz build (``make checks-1ghz``)::

   flat: slow  func  setup worst slack     17.8 ps  ok   from res_ready to u_collector.g_node[3].u_node.u_buffer.count[2]
   flat: fast  func  hold  worst slack     10.2 ps  ok
   flat: slow  shift setup worst slack   4566.4 ps  ok
   flat: fast  shift hold  worst slack      8.3 ps  ok   from tok_data[100] to u_distributor.in_beat[100]
   clocks: slow  func  core_clk  70396 sinks  insertion 504.6 to 558.7 ps  skew  54.1 ps  ok
   clocks: slow  shift scan_clk  70598 sinks  insertion 492.8 to 557.5 ps  skew  64.7 ps  ok
   spares: partition 1540 spare cells in 55 clusters, 166.8 of 5602.1 um2, share 2.98% (at least 2.0%)  ok
   spares: slice     1876 spare cells in 134 clusters, 203.2 of 6494.1 um2, share 3.13% (at least 2.0%)  ok
   spares: PASS (farthest cell 17.9 um from a spare in the partition, 20.8 um at the slice)
   slvt: partition         34637 cells,   1921 SLVT, share   5.5% (at most 25%)  ok
   slvt: slice             41463 cells,   4546 SLVT, share  11.0% (at most 25%)  ok
   slvt: slice, flat      318559 cells,  19914 SLVT, share   6.3% (at most 25%)  ok
   scan: PASS (both partition chains of 3,798 flops, all eight slice chains of 8,667 or 8,668)
   FOUR-STATE PASS

Layouts
-------

The release build's final DEF files equal byte for byte those signed off
before, by their SHA-256 sums:

=============================== ============================== ==============================
Build                           Final DEF, SHA-256 (first 8)   Same as
=============================== ============================== ==============================
850 MHz partition               c304b9c5                       release 1.0 (partition-route-5)
850 MHz slice                   53bc1520                       release 1.0 (slice-route-11)
850 MHz partition, revision B   982b340d                       release 1.0 (partition-revb-2)
850 MHz slice, revision B       53bc1520                       release 1.0
1.0 GHz partition               c85db6c7                       partition-1ghz-route-3
1.0 GHz slice                   734db030                       slice-1ghz-route-11
=============================== ============================== ==============================

Hand-off
--------

``make handoff`` (revisions A and B at 850 MHz, revision A at 1.0 GHz;
``failed: none``) built every view from the same layouts. Its own reports:

=================================== ================ ================ ================
Figure                              A, 850 MHz       B, 850 MHz       A, 1.0 GHz
=================================== ================ ================ ================
flat slice, func, setup at SS       +49.4 ps         +49.4 ps         +17.8 ps
flat slice, func, hold at FF        +8.9 ps          +8.9 ps          +10.2 ps
flat slice, shift, hold at FF       +8.9 ps          +8.9 ps          +8.3 ps
partition alone, setup at SS        +49.4 ps         +20.1 ps         +50.1 ps
IR estimate of the slice, VDD / VSS 1.23 / 1.44%     1.23 / 1.44%     1.37 / 1.59%
spares, partition                   2.83%, 0 in use  2.83%, 21 in use 2.98%, 0 in use
spares, slice                       3.00%            3.00%            3.13%
GDS merge, views read back          pass             pass             pass
=================================== ================ ================ ================

The hand-off's IR estimate takes a fixed current map and is not the
sign-off figure; the sign-off figures are in the table above.
