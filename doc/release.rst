Release 1.0
===========

Release 1.0 delivers the ORCAS-DRE slice in ASAP7 at 850 MHz in two
revisions. Revision A is the design as frozen at RTL freeze. Revision B is a
metal-only stepping of it, which changes the rounding of the scaled error to
round to nearest even and adds a sticky exception flag in ``PART_STATUS``.
Both revisions are built from this repository by ``make signoff`` and handed
off by ``make handoff``, as :doc:`integration` describes.

Figures marked *release run* are filled in from the release run, once
``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` have run on
the final layouts of both revisions. Each filled figure names its row in
``runs/runs.csv``.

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

============================== =============================== =============== ============= ==============
Target                         Specification                   Revision A      Revision B    Run
============================== =============================== =============== ============= ==============
sign-off verdict               SIGNOFF PASS at every level     *release run*   *release run* *release run*
core clock setup and hold      850 MHz at SS, 0.63 V, 100 C    *release run*   *release run* *release run*
ring and scan clocks           100 MHz                         *release run*   *release run* *release run*
port budgets                   590 ps in and 530 ps out on the *release run*   *release run* *release run*
                               streams, 4.0 ns on the ring
clock insertion delay          at most 590 ps at SS            *release run*   *release run* *release run*
clock skew                     at most 100 ps                  *release run*   *release run* *release run*
SLVT cells                     at most 25%                     *release run*   *release run* *release run*
slice outline                  about 2:1                       850 x 400 um    850 x 400 um  *release run*
channels between partitions    at most 12 um                   *release run*   *release run* *release run*
partition utilisation          52%                             *release run*   *release run* *release run*
static IR drop, slice grid     1.7% a rail                     *release run*   *release run* *release run*
static IR drop, partition grid 0.3% a rail                     *release run*   *release run* *release run*
spare cells                    2% of cell area, every cell     *release run*   *release run* *release run*
                               within 30 um
DRC and LVS                    no error beyond a stock block's *release run*   *release run* *release run*
revision B changes             at most 30 gates each, from     --              *release run* *release run*
                               spares only
base layers                    no difference below M1          --              *release run* *release run*
throughput                     8192/LANES cycles a token       4,096 cycles at *release run* bench workload
                               for each head                   ``LANES`` = 2
============================== =============================== =============== ============= ==============

Open items
----------

These items stand open in ``signoff/pending`` as this is written, each with
its figure and cause there. The release run either closes each one or
keeps it with its best figure.

============================ =========================================================================
Item                         State
============================ =========================================================================
``partition:sdc``            the partition's constraints name the revision B round-up register,
                             which the routed netlist of partition-route-4 predates
``partition:exceptions``     the bound on that register's paths matches no path, for the same
                             reason
``slice:levels``             the partition's whole sign-off run ended FAIL on the two rows above and
                             on rows since closed, with every measured item passing
``slice:slack``              -0.390 ns at SS in ``func`` on the scan path from ``scan_in[5]`` into
                             the ring's ``out_valid`` flop, which the hold repair padded for ``shift``
``flat-timing``              -363.4 ps on the same scan path in the project's flat timing of the slice
``slice:equiv``              the eight partition ``scan_in[0]`` pins, which the slice's chains drive,
                             differ from the RTL in the equivalence check
``slice:rtl``                the same eight pins, and 276 registers behind the collector left
                             undecided
``slice:drc``                not measured: the whole run on slice-route-8 was stopped before its DRC
                             check ended
``slice:record``             no slice sign-off run has ended with its figures recorded
``slice:ir``                 4.67% on VDD and 5.03% on VSS against the slice's share of 1.7%, on the
                             first run fed at the bump points
``slice:goals:die_area_um2`` 800 x 450 um against at most 340,000 um², which the 850 x 400 um
                             outline closes once its layout is signed off
``slice:goals:die_aspect``   1.78 against 1.9 to 2.2, for the same reason
============================ =========================================================================

Known limits
------------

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
