Release run of 1.2
==================

The release run of 1.2 is ``make signoff SIGNOFF_FLAGS=--release`` in a
fresh clone of the repository at the release commit cbd4585, with nothing in
``build/``, in a folder that has the locked files beside it. ``make signoff``
(``scripts/signoff_all.sh``) first checked that the lock is judged, then
built both speeds side by side, both levels and both revisions of each, ran
``signoff run --release`` on the eight configurations one after the other on
14 threads, and beside them, on the fifteenth core, the project checks of
both revisions of both builds, both base-layer comparisons and ``make
check-release-defs``.

Started at 16:47 UTC on 2026-12-26, it ended at 20:34:48 and exited
0 after 13,663 s (3.8 hours), against the aim of four and a
half. The largest memory in use on the machine was 34.7 GB. CI (``.ci/run`` with
an empty HOME in a clean clone of 13397cf, whose files the release commit
keeps but for documents and run tables) ran beside its first 21 minutes:
15 passed, 0 failed, 1,273 s.

Verdicts
--------

As ``make signoff`` printed them at the end::

   == signoff: verdicts
   build-partition              PASS    142 s
   build-slice                  PASS    404 s
   revb-tree                    PASS     32 s
   synth-partition-revb         PASS      5 s
   revb-layout                  PASS     85 s
   build-partition-1ghz         PASS    159 s
   build-slice-1ghz             PASS    432 s
   revb-tree-1ghz               PASS     35 s
   synth-partition-revb-1ghz    PASS      5 s
   revb-layout-1ghz             PASS     92 s
   signoff/partition            PASS    934 s  SIGNOFF PASS partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff/slice                PASS   2703 s  SIGNOFF PASS slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff/partition_revb       PASS    833 s  SIGNOFF PASS partition_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff/slice_revb           PASS   2440 s  SIGNOFF PASS slice_revb: 31 passed; not applicable: antenna, rebuilt, faults
   signoff/partition_1ghz       PASS    710 s  SIGNOFF PASS partition_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff/slice_1ghz           PASS   2320 s  SIGNOFF PASS slice_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff/partition_revb_1ghz  PASS    785 s  SIGNOFF PASS partition_revb_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff/slice_revb_1ghz      PASS   2214 s  SIGNOFF PASS slice_revb_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   checks                       PASS   1711 s
   checks-revb                  PASS   1608 s
   base-layers-speed            PASS    861 s
   checks-1ghz                  PASS   1658 s
   checks-revb-1ghz             PASS   1398 s
   base-layers-speed-1ghz       PASS    729 s
   check-release-defs           PASS      1 s
   signoff: peak memory in use 34660 MB
   == signoff: 13663 s, failed: none

Each report says ``"release": true``, and each judged the lock and passed
it. The record check passed in each configuration: its figures lie within
the bounds of ``runs/signoff.csv``. Each slice's levels check read the
verdict of its own partition's run of the same build.

Where the time went
-------------------

``build/signoff-logs/timeline.txt``, in seconds from the start (start, end,
length, step, verdict)::

   signoff: 2026-12-26 16:47:05 UTC, commit cbd4585, 15 cores: sign-off runs on 14, checks on 1
   1 143 142 build-partition PASS
   1 160 159 build-partition-1ghz PASS
   143 547 404 build-slice PASS
   547 579 32 revb-tree PASS
   579 584 5 synth-partition-revb PASS
   160 592 432 build-slice-1ghz PASS
   592 627 35 revb-tree-1ghz PASS
   627 632 5 synth-partition-revb-1ghz PASS
   584 669 85 revb-layout PASS
   632 724 92 revb-layout-1ghz PASS
   724 1658 934 signoff/partition PASS
   724 2435 1711 checks PASS
   2435 4043 1608 checks-revb PASS
   1658 4361 2703 signoff/slice PASS
   4044 4905 861 base-layers-speed PASS
   4361 5194 833 signoff/partition_revb PASS
   4905 6563 1658 checks-1ghz PASS
   5194 7634 2440 signoff/slice_revb PASS
   6563 7961 1398 checks-revb-1ghz PASS
   7634 8344 710 signoff/partition_1ghz PASS
   7961 8690 729 base-layers-speed-1ghz PASS
   8690 8691 1 check-release-defs PASS
   8344 10664 2320 signoff/slice_1ghz PASS
   10664 11449 785 signoff/partition_revb_1ghz PASS
   11449 13663 2214 signoff/slice_revb_1ghz PASS
   signoff: peak memory in use 34660 MB
   == signoff: 13663 s, failed: none

The builds took 12 minutes with both speeds side by side (20 minutes one
after the other in the release run of 1.1). The sign-off runs took
12 to 16 minutes a partition and 37 to 45 a slice on 14 threads; each
slice's DRC deck is most of its run. The checks lane, 2.4 hours on one core,
ended long before the last sign-off run.

Figures
-------

======================== =========== =========== =========== =========== =========== =========== =========== ===========
Figure                   partition   slice       partition   slice       partition   slice       partition   slice
                                                 _revb       _revb       _1ghz       _1ghz       _revb_1ghz  _revb_1ghz
======================== =========== =========== =========== =========== =========== =========== =========== ===========
core period              1,176 ps    1,176 ps    1,176 ps    1,176 ps    1,000 ps    1,000 ps    1,000 ps    1,000 ps
setup at SS, func        +54.5 ps    +76.7 ps    +25.7 ps    +76.7 ps    +43.9 ps    +4.6 ps     +44.8 ps    +4.6 ps
hold at FF, func         +8.6 ps     +13.7 ps    +8.6 ps     +13.7 ps    +9.8 ps     +12.8 ps    +0.8 ps     +12.8 ps
port skew                7.7 ps      20.8 ps     7.7 ps      20.8 ps     14.2 ps     25.6 ps     14.2 ps     25.6 ps
IR drop VDD / VSS        0.22 /      1.31 /      0.22 /      1.31 /      0.25 /      1.43 /      0.25 /      1.43 /
                         0.21%       1.55%       0.21%       1.55%       0.24%       1.69%       0.24%       1.69%
power                    98.4 mW     793.5 mW    98.4 mW     793.4 mW    107.1 mW    864.7 mW    107.1 mW    864.7 mW
mutants, all / control   29/30,      27/30,      29/30,      27/30,      29/30,      27/30,      29/30,      27/30,
                         18/20       18/20       18/20       18/20       18/20       18/20       18/20       18/20
frozen against A         --          --          no change   no change   --          --          no change   no change
record figures in bounds 17          19          17          19          17          19          17          19
======================== =========== =========== =========== =========== =========== =========== =========== ===========

Every figure of the first six columns equals that of the release run of 1.1,
and those of the last two equal the whole runs partition-revb-1ghz-signoff-1
and slice-revb-1ghz-signoff-1. The IR figures are the worst point of each
rail. The grade's revision B partition's hold figure is the flag's clear,
``rst_n`` to ``sts_word[3]``, +0.76 ps.

Project checks
--------------

Every check passed on both revisions of both builds (``make checks``,
``checks-revb``, ``checks-1ghz``, ``checks-revb-1ghz``)::

   850 MHz, A and B     flat func SS setup +49.4 ps, FF hold +8.9 ps; shift FF hold +8.9 ps
                        insertion 516.5 to 566.0 ps func, 517.5 to 576.7 ps shift; skew 49.5 / 59.1 ps
                        spares 2.83% and 3.00%; SLVT 3.0%, 6.8%, flat 3.5%; scan PASS; FOUR-STATE PASS
   1.0 GHz, A and B     flat func SS setup +17.8 ps, FF hold +10.2 ps; shift FF hold +8.3 ps (A), +8.4 ps (B)
                        insertion 504.6 to 558.7 ps func, 492.8 to 557.5 ps shift; skew 54.1 / 64.7 ps
                        spares 2.98% and 3.13%; SLVT 5.5%, 11.0%, flat 6.3%; scan PASS; FOUR-STATE PASS

The revision B runs take the four-state run on the patched RTL. Both
base-layer comparisons passed: no shape differs below M1 between the two
revisions of either build, at either level::

   base-layers: partition: PASS
   base-layers: slice: PASS
   base-layers: partition_1ghz: PASS
   base-layers: slice_1ghz: PASS

Layouts
-------

``make check-release-defs`` compared the build's DEF files of release 1.1's
six configurations with the sums of the release run of 1.1 and found each
equal::

   build/layout/partition/final.def: OK
   build/layout/slice/final.def: OK
   build/layout/partition/results/asap7/partition/revb/6_final.def: OK
   build/layout/slice/results/asap7/slice/revb/6_final.def: OK
   build/layout-1ghz/partition/final.def: OK
   build/layout-1ghz/slice/final.def: OK
   release-defs: PASS

The grade's revision B partition DEF (SHA-256 1103cacb) equals that of
revb-1ghz-layout-1, on which the whole runs partition-revb-1ghz-signoff-1
and slice-revb-1ghz-signoff-1 passed, and its slice DEF is the grade's
revision A slice DEF (734db030). The rounding script printed each product
register that it read, ``product[16]`` to ``product[0]``, and used 16 gates;
the flag script used 5.

Hand-off
--------

``make handoff`` was not run on the release build, to keep its cores for the
sign-off runs. The hand-offs of this commit's scripts ran on the
development build, whose DEF files are the same: revision B at 850 MHz
(handoff-B-3) and at the grade (handoff-B-1ghz-2) passed, with their change
scripts and both equivalence verdicts.
