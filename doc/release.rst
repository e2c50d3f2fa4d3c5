Release 1.0
===========

Release 1.0 delivers the ORCAS-DRE slice in ASAP7 at 850 MHz in two
revisions. Revision A is the design as frozen at RTL freeze. Revision B is a
metal-only stepping of it, which changes the rounding of the scaled error to
round to nearest even and adds a sticky exception flag in ``PART_STATUS``.
Both revisions are built from this repository by ``make signoff`` and handed
off by ``make handoff``, as :doc:`integration` describes.

Release 1.0 is not made yet. Its release run, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout followed by ``make handoff``,
has not been run, because the whole sequence takes about five hours. Until it
runs, the figures below come from the whole sign-off runs of each
configuration, made one at a time on layouts built from the committed
scripts, and each names its run in ``runs/runs.csv``.

Contents
--------

===================================== =======================================================
Item                                  Where
===================================== =======================================================
slice GDS of revisions A and B, with  ``build/handoff/A/gds``, ``build/handoff/B/gds``
the partitions merged
partition abstract (LEF, and Liberty  ``build/handoff/<revision>/abstract``
at SS, TT and FF)
netlists, SPEF and SDC of both levels ``build/handoff/<revision>/netlist``, ``spef``, ``sdc``
timing, IR and spare-cell reports     ``build/handoff/<revision>/reports``
revision B change scripts             ``flow/revb/``
revision B RTL and bench changes      ``eco/``, patches against the frozen tree
equivalence results of the changes    sign-off reports of the revision B configurations,
                                      *release run*
base-layer comparison of the two GDS  ``make base-layers``, *release run*
files
===================================== =======================================================

Results
-------

============================== =============================== ========================== ========================== ==========================
Target                         Specification                   Revision A                 Revision B                 Run
============================== =============================== ========================== ========================== ==========================
sign-off verdict               SIGNOFF PASS at every level     PASS, partition and slice  PASS, partition; slice not partition-route-5, slice-
                                                                                          run whole                  signoff-3, partition-revb-
                                                                                                                     signoff-2
core clock, setup and hold     850 MHz at SS, 0.63 V, 100 C    partition +54.5 / +8.6 ps, partition +25.7 / +8.6 ps  the same
                                                               slice +76.7 / +13.7 ps
flat timing of the slice       setup at SS, hold at FF         +49.4 / +8.9 ps            +49.4 / +8.9 ps            make checks
clock insertion delay          at most 590 ps at SS            566 ps func, 577 ps shift  unchanged (frozen tree)    slice-route-11
clock skew                     at most 100 ps                  49.5 ps func, 59.1 ps      unchanged                  slice-route-11
                                                               shift
SLVT cells                     at most 25%                     3.0% partition, 6.8% slice 3.0% partition             make check-slvt
slice outline                  about 2:1                       850 x 400 um, 2.125:1      the same                   slice-signoff-3
channels between partitions    at most 12 um                   10 um                      the same                   slice-route-11
partition utilisation          52%                             52.0%                      the same                   partition-route-5
static IR drop, slice grid     1.7% a rail                     1.31% VDD, 1.55% VSS       the same grid              slice-signoff-3
static IR drop, partition grid 0.3% a rail                     0.22% VDD, 0.21% VSS       the same grid              partition-route-5
spare cells                    2% of cell area, every cell     partition 2.83%, 17.6 um;  2.81% free after the       make check-spares,
                               within 30 um                    slice 3.00%, 21.2 um       changes, 18.9 um           partition-revb-2
DRC and LVS                    no error beyond a stock block's pass at both levels        pass (partition)           the whole runs
revision B changes             at most 30 gates each, from     --                         16 (rounding), 5 (flag)    partition-revb-2
                               spares only
base layers                    no difference below M1          --                         none at either level       make base-layers
throughput                     8192/LANES cycles a token for   4,096 cycles at LANES = 2  the same                   bench run workload
                               each head
============================== =============================== ========================== ========================== ==========================

Open items
----------

``signoff/pending`` lists each open item with its figure and cause. As this
is written they are:

* Revision B's slice: no whole run yet. Its single checks, run on the
  slice streamed from route slice-route-11, pass, and its DRC has not run.
* The release run of both revisions from a clean checkout.

Known limits
------------

* The shift insertion delay at SS is 576.7 ps against 590 ps, 13.3 ps of
  margin.
* The state banks and token buffers are the kit's ``fakeram_256x128`` and
  ``fakeregfile_64x64``, which have a typical Liberty view only and no
  layout. Every timing figure of a path through them is an estimate, and
  they are empty cells in the GDS.
* The kit's extraction rules hold one RC corner, so the SPEF files of the
  three corners are one extraction.
* The kit has no DRC sign-off deck beyond the flow's own rules. The flow's
  ``make lvs`` fails as installed, so LVS is the sign-off command's.
* The hand-off IR reports take a fixed switching activity and the
  specification's macro power, and at the slice each partition's load is
  taken at one node of its abstract. The sign-off command's IR check gives
  the figure that counts.
* Revision B's rounding change waits on the accuracy qualification.
  Revision A ships first.
* ``LANES`` is 2. A build at ``LANES`` = 4 passes the testbench, but it has
  no layout.
