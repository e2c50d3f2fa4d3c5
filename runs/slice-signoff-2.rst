Whole sign-off of the slice, route slice-route-10
=================================================

The slice was run whole with ``signoff run signoff/slice.toml --record`` on
route slice-route-10 (the hold ECO's final layout), with the partition from
its first routed pass of the 199.92 x 176.04 um shape, whose own whole run
passes. It ended ``SIGNOFF PASS``: every check passed, and frozen, antenna,
rebuilt, faults and record had nothing to judge. The run wrote the slice's
figures into ``runs/signoff.csv``.

=================================== ===========================================
Check                               Result
=================================== ===========================================
bench, coverage, gatesim            pass, lines 99.8% and branches 99.4%
mutants                             pass, 27 of 30 and 18 of 20 caught
equiv, rtl                          pass, 1248 of 1248 macro inputs
structure, crossings                pass, four lockup latches listed
slack                               pass, setup +72.2 ps at SS, hold +13.6 ps
                                    at FF
clocks                              pass, port registers within 10.2 ps of
                                    their mean at SS (at most 58.8 ps)
ir                                  pass, 1.31% VDD and 1.55% VSS (at most
                                    1.7%)
drc                                 pass, 680 of 3,400 windows, no class
                                    beyond stock blocks
lvs, routing, grid, placement       pass
goals                               pass, 340,000 um² at 2.125:1, 8,192 lane
                                    cycles a token at LANES = 2
levels                              pass, the partition's run says PASS
=================================== ===========================================

The worst setup path at SS is inside the distributor's norm engine, and the
worst hold at FF is 13.6 ps. The mutant run left three survivors at the
slice: two clock inversions (at a token buffer's read clock and at the ring's
copy of the core reset) and one bit of the ring's reply word. The control
mutants left two, in the clock gate's reset term and in the error-and-scale
unit's output step.
