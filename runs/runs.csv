run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilisation_pct,note
partition-place-1,2026-12-25,partition,placed,0.084,0.000,0.007,12,,5920.8,53.0,first placement of the synthesized RTL at 175.92 x 200.34 um; scan_en left driving 8301 pins
partition-place-2,2026-12-25,partition,placed,0.080,0.000,0.004,12,,5978.1,53.2,scan enable tree by location (512+32+2 buffers) and spread pin groups
slice-place-1,2026-12-25,slice,placed,0.071,0.000,0.002,13,,5458.8,80.6,spares missed: 2 cells beyond 30 um (35.6 um) after repair
partition-place-3,2026-12-25,partition,placed,0.102,0.000,0.004,12,,5262.9,51.1,netlist from the project synthesis (29114 cells); early sign-off passes its checks; check_floorplan 0 misses
slice-place-2,2026-12-25,slice,placed,0.035,0.000,0.002,17,,5593.0,80.7,rows cut above and below the partition rows and spares after repair; check_floorplan 0 misses
partition-synth-1,2026-12-25,partition,synthesis,-0.001,,,,,5033.6,,First synthesis at LANES = 2: 34771 cells with 8171 registers and 12 macros against the 24000 estimate. SLVT 7.4%. Slack by the synthesis estimate.
partition-synth-lanes4-1,2026-12-25,partition,synthesis,-0.001,,,,,6568.0,,First synthesis at LANES = 4 from a copy of the RTL: 45715 cells with 10585 registers. SLVT 7.4%.
slice-synth-1,2026-12-25,slice,synthesis,-2.849,,,,,4393.7,,First synthesis with the partition as a black box: 26117 cells with 8632 registers against the 12000 estimate. SLVT 10.3%. Miss from ring_rst_n to ring_out_valid under a one-core-period reset bound.
slice-synth-2,2026-12-25,slice,synthesis,0.003,,,,,4345.7,,The ring reset bounded by one ring period: 25913 cells. SLVT 6.1%.
partition-synth-2,2026-12-25,partition,synthesis,0.000,,,,,4434.7,,RTL after the partition's first fixes at LANES = 2: 29114 cells with 7611 registers. SLVT 6.8%. The placed netlist of partition-place-3 is proved equal to the RTL.
partition-synth-lanes4-2,2026-12-25,partition,synthesis,0.000,,,,,5643.5,,The same RTL at LANES = 4: 36851 cells with 9695 registers. SLVT 6.4%.
slice-synth-3,2026-12-25,slice,synthesis,0.002,,,,,4317.2,,Partition read from its slow view: 25519 cells with 8588 registers and the 8 partitions. SLVT 5.8%.
partition-route-1,2026-12-25,partition,routed,0.074,0.000,0.006,0,0,5793.8,52.6,tree 179-246 ps at SS; M5 straps at 2.7 um; 10 ps hold margin; about 4950 hold buffers; extracted by the router's own extraction
slice-route-1,2026-12-25,slice,routed,0.039,0.000,0.003,0,0,7019.5,81.1,spine registers 478-589 ps at SS with 112 ps of skew; about 15300 hold buffers take the slice to 48397 cells
partition-route-2,2026-12-25,partition,routed,0.060,0.000,0.006,0,0,5479.7,51.7,scan chains reordered by clock leaf after the tree: 1175 hold buffers in place of about 4950
slice-route-2,2026-12-25,slice,routed,0.063,0.000,-0.020,0,0,6276.4,80.9,scan reorder: 6266 hold buffers in place of about 15300 and 39377 cells; res_data outputs miss hold at FF by 20 ps
slice-route-3,2026-12-25,slice,routed,0.063,0.000,-0.004,0,0,6308.2,80.9,ring tree balanced to the core mean and hold repaired in shift too; sign-off slack and clocks: 2 hold endpoints miss by 4.4 ps at FF; shift output setup fails on core_rst_n to res_valid and tok_ready
partition-place-4,2026-12-25,partition,placed,0.084,0.000,0.002,19,,5230.9,51.0,committed flow from a clean clone (M5 straps at 2.7 um; buffers on M4 tracks); same placed DEF as the working build; check_floorplan 0 misses
slice-place-3,2026-12-25,slice,placed,0.039,0.000,0.010,1,,5428.5,80.6,committed flow from a clean clone; route-slice ran from scratch in 4 min 10 s with no router violations
partition-route-3,2026-12-25,partition,routed,,,,0,0,,,token buffers on their own M5 straps at 0.54 um; sign-off IR 0.227% VDD and 0.481% VSS at a clock leaf buffer in a token buffer channel
slice-route-4,2026-12-25,slice,routed,,,,0,0,,,BUFx24 root and BUFx12f trunk; scan_clk entry sized as clock buffers; hold ECO of 1241 buffers; flat insertion 466-512 ps func and 484-531 ps shift at SS
slice-route-5,2026-12-25,slice,routed,0.061,0.000,0.012,0,0,,,on partition route 4; sign-off slack and clocks pass; partition clk 291-314 ps; flat shift insertion 592 ps at SS over the 590 ps limit (ring chain late)
slice-route-6,2026-12-25,slice,routed,,,,0,0,,,ring delay chain stops at the core mean; flat insertion 500-573 ps func and 497-570 ps shift at SS; built from a slice netlist synthesized before the RTL change to asynchronously cleared reset synchronisers
partition-route-4,2026-12-25,partition,routed,0.086,0.000,0.007,0,0,5503.9,51.8,core M5 straps at 1.35 um; whole sign-off: IR 0.221% VDD and 0.240% VSS; fails sdc and exceptions on a round-up register that the netlist predates
slice-route-7,2026-12-25,slice,routed,,,,0,0,,,slice resynthesized from the current RTL (25554 cells); flat shift insertion 610 ps at SS: repairs rebuffered the scan clock entry and sized the core mux to AO22x1
slice-route-8,2026-12-25,slice,routed,,,,0,0,,,scan clock entry and both muxes kept after the ring balance; flat insertion 503-555 ps func and 499-585 ps shift at SS; func max_delay miss -0.355 ns on the scan hop into u_ring.u_node.out_valid
revb-synth-frozen-1,2026-12-25,partition,synthesis,0.002,,,,,4436.3,,Frozen RTL synthesized in build/revb as revision B's reference: 29183 cells with 7612 registers. SLVT 6.8%.
revb-synth-rounding-1,2026-12-25,partition,synthesis,0.002,,,,,4438.9,,Frozen RTL with the rounding patch alone: 29148 cells with 7611 registers since the unloaded round-up register goes. The round-up bit is 7 cells.
revb-synth-exception-1,2026-12-25,partition,synthesis,0.002,,,,,4435.7,,Frozen RTL with the exception patch alone: 29191 cells with 7612 registers. The flag adds an OA22 and an OA211 to the lanes' existing exponent tests.
revb-synth-1,2026-12-25,partition,synthesis,0.000,,,,,4440.1,,Revision B with both changes: 29181 cells with 7611 registers. SLVT 6.6%.
revb-bench-1,2026-12-25,partition,bench,,,,,,,,All 12 bench runs pass on the patched copy and revision_b passes four-state; revision_b fails on revision A's RTL and on each change alone and on 8 hand-made faults
revb-equiv-1,2026-12-25,partition,equivalence,,,,,,,,revb-synth-1 proved equal to the patched RTL (exit 0); revision A's synthesis found different at sts_word[3] (exit 1)
slice-grid-1,2026-12-25,slice,floorplan,,,,,,,,route 8's grid at 850 x 400 um with the reshaped partition: drop 5.06% VDD by the layer analysis; M8 14 mV and M7 15 mV of it
slice-grid-2,2026-12-25,slice,floorplan,,,,,,,,M8 and M9 meshes of 1.6 um at 5.2 um and M7 at 2.16 um over the partitions: drop 1.66% VDD and 1.77% VSS
slice-grid-3,2026-12-25,slice,floorplan,,,,,,,,M8 and M9 meshes of 2 um at 6 um and M7 at 1.44 um over the partitions: drop 1.40% VDD and 1.62% VSS
slice-grid-4,2026-12-25,slice,floorplan,,,,,,,,grid 3 with each bump pad feeding its straps over 16 um: drop 1.32% VDD and 1.55% VSS
slice-route-9,2026-12-25,slice,routed,0.049,0.000,0.009,15,0,,85.2,850 x 400 um on the reshaped partition's first routed pass; chains through the partitions first and two lockup latches onto the ring; flat insertion 491-565 ps at SS in both modes; flat setup +49.4 ps and hold +8.9 ps; drop 1.32% VDD and 1.55% VSS by the layer analysis
handoff-1,2026-12-25,slice,handoff,-0.363,-0.363,0.010,,,,,make handoff-A on partition-route-4 and slice-route-8: every view read back; flat func SS -363.4 ps on the scan hop; IR in OpenROAD 0.49% VDD and 0.46% VSS in the partition and 4.55% VDD and 4.90% VSS at the slice partition nodes; revision B inputs missing
partition-synth-3,2026-12-25,partition,synthesis,0.002,,,,,4436.3,,Synthesis of the frozen RTL with the round-up register: 29183 cells with 7612 registers. SLVT 6.8%. Slack by the synthesis estimate.
partition-place-5,2026-12-25,partition,placed,0.086,0.000,0.000,3,,5272.3,51.2,outline 199.92 x 176.04 um with 16 um bank channels; stock pin placement; logic clumped west of the middle with the output stage in it and the east end empty
partition-place-6,2026-12-25,partition,placed,0.062,0.000,0.001,0,,5269.2,51.2,pins in name order; port registers held at their pins and the output stage in a region in the east through global placement; check_floorplan fails only bank_channels (band 8 to 12 um)
partition-route-5,2026-12-25,partition,routed,0.054,0.000,0.009,0,0,5571.7,52.0,whole sign-off PASS with --record; tree 264-286 ps at SS; 1658 hold buffers; IR 0.22% VDD and 0.21% VSS; spares 2.83% and 17.6 um
partition-mutants-1,2026-12-25,partition,mutants,,,,,,,,29 of 30 and 18 of 20 caught before the directed tests. Survivors 17 and 95 and 104 show at no slice port
slice-mutants-1,2026-12-25,slice,mutants,,,,,,,,26 of 30 and 16 of 20 caught before the directed tests. Survivors 18 22 23 24 91 95 107 and 109
partition-mutants-2,2026-12-25,partition,mutants,,,,,,,,29 of 30 and 18 of 20 caught with the directed tests. Lines 99.6% and branches 99.2%. All 11 runs in 21.5 s
slice-mutants-2,2026-12-25,slice,mutants,,,,,,,,27 of 30 and 18 of 20 caught: 23 91 and 107 now caught. Lines 99.8% and branches 99.4%. All 11 runs in 23.1 s
partition-revb-trial-1,2026-12-25,partition,eco,,,,0,0,5532.8,,both changes on a partition rebuilt with the scaled error's low half kept: 16 spare gates in front of the incrementer delay its input by 92 ps at SS (484.8 ps of slack) and the flag takes 6; base layers equal
partition-revb-1,2026-12-25,partition,eco,-0.018,,0.009,0,0,5571.7,,on the routed partition of 09:09: round-up bit from the product register into the tied round-up register with 16 spare gates (916.0 ps of slack at SS) and the flag with 6 on the lanes' exponent detectors; 56 nets routed again; free spares 2.81%; base layers equal; whole sign-off passes 28 checks and fails slack by 18 ps at SS on rst_n to sts_word[3] through the flag's clear
slice-revb-1,2026-12-25,slice,streamed,0.049,0.000,0.009,0,0,,,revision A's slice of 09:40 streamed with partition-revb-1; flat timing at SS and FF in both modes and the clock tree check pass (insertion 493.0 to 564.8 ps in func at SS); sign-off slack clocks and LVS pass (setup +0.064 and hold +0.013 ns); base layers equal
revb-equiv-2,2026-12-25,partition,equivalence,,,,,,,,layout ECO trial (09:37) proved equal to revb-synth-1 netlist against netlist in 14 s; the direct proof against the patched RTL ran out of its 1200 s budget
handoff-2,2026-12-25,slice,handoff,0.049,0.000,0.009,,,,,make handoff of both revisions on partition-route-5 and slice-route-9: every view read back; revision B partition alone -23.0 ps at SS from rst_n to sts_word[3] against its port budget and met flat; IR in OpenROAD 0.46% VDD and 0.54% VSS in the partition and 1.23% VDD and 1.43% VSS at the slice partition nodes; 22 spares in use in revision B
revb-synth-rounding-2,2026-12-25,partition,synthesis,0.001,,,,,4449.0,,Frozen RTL with the final rounding patch alone: 29337 cells with 7612 registers. The round-up bit into the round-up register is 6 cells more than revision A.
revb-synth-2,2026-12-25,partition,synthesis,0.001,,,,,4439.7,,Revision B with the final rounding and the flag: 29194 cells with 7612 registers. SLVT 6.5%.
revb-equiv-3,2026-12-25,partition,equivalence,,,,,,,,revb-synth-2 proved equal to the patched RTL in 13 s and the ECO'd partition of partition-revb-1 equal to revb-synth-2 in 5 s; revision A's synthesis found different at sts_word[3]
revb-mutants-1,2026-12-25,partition,mutants,,,,,,,,revision B's configuration with the patched copy: lines 99.6% and branches 99.2%; 29 of 30 and 18 of 20 mutants caught; the three survivors lie in revision A's code
slice-route-10,2026-12-25,slice,routed,0.072,0.000,0.014,15,0,6341.1,,every chain ends on the core tree behind a second lockup latch; sign-off structure crossings slack equiv rtl clocks grid routing lvs and ir pass (1.31% VDD and 1.55% VSS); flat insertion 527-571 ps func and 540-584 ps shift at SS
slice-revb-2,2026-12-25,slice,streamed,,,,0,0,,,revision A's slice of 10:40 streamed with partition-revb-1 (make slice-revb); make base-layers finds no shape that differs below M1 at either level
revb-equiv-4,2026-12-25,partition,equivalence,,,,,,,,the ECO with the flag cleared through _19017_ (build/revb-layout/realC of 11:30) proved equal to revb-synth-2 in 5 s and so to the patched RTL
partition-revb-2,2026-12-25,partition,eco,0.026,,0.009,0,0,5571.7,,flag cleared through the net that clears sts_word[7:4] (5 gates): the script's own report gives +150.3 ps setup at SS and +15.5 ps hold at FF on that path; every project check passes in revision A's slice (flat timing +49.4 ps setup at SS and +8.9 ps hold at FF); sign-off slack frozen and equiv run alone pass (+0.026 ns setup and +0.009 ns hold); base layers equal
slice-signoff-2,2026-12-25,slice,signoff,0.072,0.000,0.014,,0,6341.1,86.1,whole sign-off of slice-route-10 with --record: SIGNOFF PASS; IR 1.31% VDD and 1.55% VSS; DRC 0 beyond stock on 680 windows; mutants 27 of 30 and 18 of 20
partition-revb-signoff-2,2026-12-25,partition,signoff,0.026,0.000,0.009,,0,5571.7,52.0,whole sign-off of partition-revb-2 (revision B: rounding 16 gates and flag 5 gates) with --record: SIGNOFF PASS; frozen placement base layers clock tree pins and outline; 54 nets routed again
slice-route-11,2026-12-25,slice,routed,0.049,0.000,0.009,,0,6518.0,,clean-checkout rebuild: slice synthesized against the reshaped partition's view (25835 cells); flat insertion 517-566 ps func and 518-577 ps shift at SS; flat setup +49.4 ps and hold +8.9 ps; spares 3.00%; SLVT 6.8%; every chain shifts
slice-signoff-3,2026-12-25,slice,signoff,0.077,0.000,0.014,,0,6518.0,,whole sign-off of slice-route-11 (clean-checkout rebuild) with --record: SIGNOFF PASS; IR 1.31% VDD and 1.55% VSS; DRC pass on 680 windows; mutants pass
release-1-attempt-1,2026-12-25,both,signoff,,,,,,,,make signoff SIGNOFF_FLAGS=--release at 5e7009e: builds and every project check passed but each sign-off run stopped (--record with --release is refused); make handoff passed
slice-revb-signoff-1,2026-12-25,slice,signoff,0.077,0.000,0.014,,0,6518.0,,whole run of slice_revb with --record on the attempt-1 build: 29 checks passed incl. DRC on 680 windows; levels failed as no run of revision B's partition had judged that build; the partition's power was not counted (6.5 mW) so power_mw was recorded again after partition_revb's run (793.4 mW)
release-1-partition,2026-12-25,partition,release,0.054,0.000,0.009,,0,5571.7,52.0,release run at 64daf1e (signoff run --release): SIGNOFF PASS; record within 2%; IR 0.22% VDD and 0.21% VSS
release-1-slice,2026-12-25,slice,release,0.077,0.000,0.014,,0,6518.0,,release run at 64daf1e (signoff run --release): SIGNOFF PASS; IR 1.31% VDD and 1.55% VSS; DRC pass on 680 windows; levels pass
release-1-partition_revb,2026-12-25,partition,release,0.026,0.000,0.009,,0,5571.7,52.0,release run at 64daf1e (signoff run --release): SIGNOFF PASS; frozen against revision A with no change; 16 and 5 spare gates
release-1-slice_revb,2026-12-25,slice,release,0.077,0.000,0.014,,0,6518.0,,release run at 64daf1e (signoff run --release): SIGNOFF PASS; IR 1.31% VDD and 1.55% VSS; DRC pass on 680 windows; levels pass on partition_revb's run
partition-1ghz-route-1,2026-12-26,partition,routed,0.042,0.000,0.010,,0,,,1.0 GHz grade with the 850 MHz settings (28752 cells at synthesis): sign-off slack and clocks pass; IR 0.318% VSS at two clock leaf buffers on one rail west of token buffer 3; power 107.07 mW
partition-1ghz-route-2,2026-12-26,partition,routed,0.044,0.000,0.010,,0,,,clock buffers kept out of the token buffers' channels (13 moved) and a BUFx24 root with BUFx12f trunk: VSS passes; VDD 0.306% at two repeaters at the edge of a pin-access channel; tree 230.9-270.8 ps so the trunk was dropped
partition-1ghz-route-3,2026-12-26,partition,routed,0.044,0.000,0.010,,0,5602.1,52.1,keep-out alone (11 clock buffers moved); tree 232.2-258.0 ps
partition-1ghz-route-4,2026-12-26,partition,routed,,,,74,0,,,fallback with M5 straps at 1.08 um: 2006 hold buffers against 1702; not judged (IR check stopped for memory) and not used
partition-1ghz-signoff-1,2026-12-26,partition,signoff,0.044,0.000,0.010,,0,5602.1,52.1,whole sign-off of partition-1ghz-route-3 with --record: SIGNOFF PASS; IR 0.25% VDD and 0.24% VSS; power 107.15 mW; mutants 29 of 30 and 18 of 20
slice-1ghz-route-1,2026-12-26,slice,routed,-0.021,-0.053,0.013,,0,,,1.0 GHz grade with the 850 MHz settings on partition-1ghz-route-1: 4 endpoints miss (scan_in[6] and [7] into their partitions and res_ready into the collector); flat -31.9 ps setup and +4.5 ps hold; tree 494-541 ps func and 498-545 ps shift
slice-1ghz-route-2,2026-12-26,slice,routed,0.020,0.000,0.013,,0,,,scan_in of the outer columns beside their partitions and setup repair in the ECO (+5.4 to +22.5 ps): slack passes; flat +22.4 ps setup and +10.0 ps hold; tree 509-563 ps func and 520-573 ps shift; port skew 22.6 ps
slice-1ghz-route-4,2026-12-26,slice,routed,-0.046,-0.195,0.013,,0,,,route 2's settings on partition-1ghz-route-3: the ECO started at -47.9 ps and sizing left -47.6 ps; 10 endpoints from res_ready miss (clock gate enable, last node's count, token counters 400 um away at the middle of the spine)
slice-1ghz-signoff-1,2026-12-26,slice,signoff,-0.046,-0.195,0.013,,,,,whole sign-off of slice-1ghz-route-4 with --record: slack fails on res_ready; the other checks as listed in the run record
slice-1ghz-route-5,2026-12-26,slice,routed,-0.042,,0.013,,0,,,40 ps of setup margin before routing and cell moves allowed in the ECO: the ECO started at -51.5 ps and ended at -42.1 ps with no cell moved
slice-1ghz-route-6,2026-12-26,slice,routed,,,,360,1630,,,the registers that take res_ready with the result registers and the last node's output buffer (505 cells) in an inclusive region in the east 130 um of the spine: global route overflow and router violations
slice-1ghz-route-7,2026-12-26,slice,routed,,,,5,2387,,,the same region with 70 cells: the region kept the spine's other cells out and the router failed in the 10 um east of partition 6
slice-1ghz-route-8,2026-12-26,slice,cts,-0.398,-37.208,0.010,1551,,,,region widened to 210 um: placed -97 ps and -398 ps after the tree; stopped
slice-1ghz-route-9,2026-12-26,slice,routed,0.016,0.000,0.012,,0,,,the 70 cells held next to the result pins through global placement and released before repair: ECO start +21.0 ps; with the setup repair after hold repair sign-off slack and flat timing pass (+15.6 ps) but the ring's clock mux moved 130 um east (scan clock slew 341 ps and shift insertion 625 ps) and res_ready lost its port buffer
slice-1ghz-route-10,2026-12-26,slice,routed,0.008,0.000,0.010,,0,,,no setup margin before routing and the clock muxes held at the middle through global placement: slack and electrical pass; shift insertion 590.7 ps as the ring's mux moved 200 um east in repair
slice-1ghz-route-11,2026-12-26,slice,routed,0.005,0.000,0.013,,0,6494.1,,clock muxes fixed at the middle for the whole flow: sign-off slack +4.6 ps and hold +12.8 ps; flat +17.8 ps setup at SS and +8.3 ps hold at FF; insertion 505-559 ps func and 493-558 ps shift; port skew 25.6 ps
slice-1ghz-signoff-2,2026-12-26,slice,signoff,0.005,0.000,0.013,,0,6494.1,,whole sign-off of slice-1ghz-route-11 with --record after partition-1ghz-signoff-1: SIGNOFF PASS; IR 1.43% VDD and 1.69% VSS; power 864.7 mW; DRC pass on 680 windows; mutants 27 of 30 and 18 of 20
slice-1ghz-checks-1,2026-12-26,slice,checks,0.018,,0.008,,,,,make checks-1ghz on routes partition-1ghz-route-3 and slice-1ghz-route-11: flat timing (+17.8 ps setup at SS; hold +8.3 ps at FF in shift) clock trees (559 ps) spares (2.98% and 3.13%) SLVT (5.5% 11.0% 6.3%) scan through all ten chains and the four-state run pass
slice-1ghz-ir-1,2026-12-26,slice,ir,,,,,,,,drop by layer with make ir-layers at both speeds: 1.0 GHz VSS 11.86 mV (1.695%) and VDD 10.06 mV (1.437%) against 10.89 and 9.23 mV at 850 MHz
rebuild-850-1,2026-12-26,both,routed,,,,,,,,clean clone at 0d7ef04: make build-partition build-slice gave release 1.0's final DEF files byte for byte (partition c304b9c5 and slice 53bc1520)
handoff-1ghz-1,2026-12-26,both,handoff,0.018,,0.008,,,,,make handoff-A-1ghz on routes partition-1ghz-route-3 and slice-1ghz-route-11: views GDS and netlists pass; timing slice func SS +17.8 ps and FF hold +8.3 ps; hand-off IR estimates partition 0.60% and slice 1.37% VDD 1.59% VSS
rebuild-1ghz-1,2026-12-26,both,routed,,,,,,,,clean clone at 0d7ef04: make build-partition-1ghz build-slice-1ghz gave the final DEF files of partition-1ghz-route-3 (c85db6c7) and slice-1ghz-route-11 (734db030) byte for byte
release-1-1-partition,2026-12-26,partition,release,0.054,0.000,0.009,,0,5571.7,52.0,release run of 1.1 at fd3838c (signoff run --release): SIGNOFF PASS; record within bounds; IR 0.22% VDD and 0.21% VSS; lock not applicable (no lock beside the clone; signoff lock in the clone passed after the run)
release-1-1-slice,2026-12-26,slice,release,0.077,0.000,0.014,,0,6518.0,,release run of 1.1 at fd3838c (signoff run --release): SIGNOFF PASS; IR 1.31% VDD and 1.55% VSS; DRC pass on 680 windows; levels pass; lock not applicable as for the partition
release-1-1-partition_revb,2026-12-26,partition,release,0.026,0.000,0.009,,0,5571.7,52.0,release run of 1.1 at fd3838c (signoff run --release): SIGNOFF PASS; frozen against revision A with no change; lock pass
release-1-1-slice_revb,2026-12-26,slice,release,0.077,0.000,0.014,,0,6518.0,,release run of 1.1 at fd3838c (signoff run --release): SIGNOFF PASS; IR 1.31% VDD and 1.55% VSS; DRC pass on 680 windows; levels pass on partition_revb's run
release-1-1-partition_1ghz,2026-12-26,partition,release,0.044,0.000,0.010,,0,5602.1,52.1,release run of 1.1 at fd3838c (signoff run --release) at 1.0 ns: SIGNOFF PASS; IR 0.25% VDD and 0.24% VSS; 107.1 mW
release-1-1-slice_1ghz,2026-12-26,slice,release,0.005,0.000,0.013,,0,6494.1,,release run of 1.1 at fd3838c (signoff run --release) at 1.0 ns: SIGNOFF PASS; IR 1.43% VDD and 1.69% VSS; 864.7 mW; DRC pass on 680 windows; levels pass on partition_1ghz's run; make checks-1ghz passed
release-1-1-handoff,2026-12-26,both,handoff,,,,,,,,make handoff on the release build of 1.1 (revisions A and B at 850 MHz and A at 1.0 GHz): failed none; flat slice func setup at SS +49.4 ps (850 MHz) and +17.8 ps (1.0 GHz)
revb-1ghz-layout-1,2026-12-26,partition,eco,,,,0,0,5602.1,52.1,make revb-layout-1ghz: the same change scripts on the grade's routed partition; rounding 16 spare gates from product[16:0] (37 nets routed again) and flag 5 (17 nets); 0 router violations; no cell added or moved; free spares 2.95%; slice streamed again with it
revb-1ghz-equiv-1,2026-12-26,partition,equivalence,,,,,,,,make equiv-partition-revb-1ghz: the patched RTL synthesized at 1.0 ns (28779 cells) proved equal to the patched RTL and the grade's routed revision B netlist equal to that synthesis (exit 0 both) in 16 s
revb-1ghz-bench-1,2026-12-26,slice,bench,,,,,,,,make bench-revb-1ghz: the patched bench at +period_ns=1.0: 12 passed including revision_b
partition-revb-1ghz-signoff-1,2026-12-26,partition,signoff,0.045,0.000,0.001,,0,5602.1,52.1,whole sign-off of revb-1ghz-layout-1 with --record (-j 11; 17 min): SIGNOFF PASS; frozen 7 of 7; no cell added removed resized or moved; 56 nets rerouted; hold +0.76 ps at FF on rst_n to sts_word[3] (the flag's clear); rounding path into round_up +358.5 ps at SS; IR 0.25% VDD and 0.24% VSS; 107.1 mW
checks-revb-1ghz-1,2026-12-26,both,checks,0.018,0.000,0.008,,,,,make checks-revb-1ghz on revb-1ghz-layout-1: flat func SS +17.8 ps and FF hold +10.2 ps; shift FF hold +8.4 ps; insertion 504.6 to 558.7 ps (unchanged); spares; SLVT; scan 2 and 8 chains; four-state run of the patched RTL: all pass (23 min)
base-layers-1ghz-1,2026-12-26,both,base-layers,,,,,,,,make base-layers-speed-1ghz: the grade's revision B GDS against its revision A at both levels: no shape differs on any of the 16 layers below M1 (14 min)
handoff-B-1ghz-1,2026-12-26,both,handoff,,,,,,,,make handoff-B-1ghz: every view and report built; failed in the new changes step (1 of 2 equivalence verdicts found: the first proof was already made and not rerun); the report now reads each step's own log
handoff-B-1ghz-2,2026-12-26,both,handoff,0.018,0.000,0.008,,,,,make handoff-B-1ghz: passed in 966 s; change scripts and both equivalence verdicts in the hand-off; partition 21 of 1540 spares in use; slice VSS drop 1.589% in the hand-off's own analysis
checks-revb-1,2026-12-26,both,checks,0.049,0.000,0.009,,,,,make checks-revb at 850 MHz on revision B of the build (the target new here): flat func SS +49.4 ps and FF hold +8.9 ps; insertion 516.5 to 566.0 ps; spares; SLVT; scan; four-state run of the patched RTL: all pass (22 min)
slice-revb-1ghz-signoff-1,2026-12-26,slice,signoff,0.005,0.000,0.013,,0,6494.1,,whole sign-off of the grade's slice streamed with revb-1ghz-layout-1 with --record (-j 11; 50 min): SIGNOFF PASS; IR 1.43% VDD and 1.69% VSS; 864.7 mW; DRC pass on 680 windows; levels pass on partition_revb_1ghz's run; frozen ports and clock tree
handoff-B-3,2026-12-26,both,handoff,,,,,,,,make handoff-B at 850 MHz with the new changes step: passed in 1037 s; change scripts and both equivalence verdicts (2 of 2 EQUIVALENT) in build/handoff/B
release-1-2-partition,2026-12-26,partition,release,0.054,0.000,0.009,,0,5571.7,52.0,release run of 1.2 at cbd4585 (signoff run --release; -j 14): SIGNOFF PASS; lock pass; record 17 in bounds; DEF as release 1.1 (make check-release-defs)
release-1-2-slice,2026-12-26,slice,release,0.077,0.000,0.014,,0,6518.0,,release run of 1.2 at cbd4585: SIGNOFF PASS; lock pass; IR 1.31% VDD and 1.55% VSS; DRC pass on 680 windows; levels pass on partition's run
release-1-2-partition_revb,2026-12-26,partition,release,0.026,0.000,0.009,,0,5571.7,52.0,release run of 1.2 at cbd4585: SIGNOFF PASS; lock pass; frozen against revision A with no change
release-1-2-slice_revb,2026-12-26,slice,release,0.077,0.000,0.014,,0,6518.0,,release run of 1.2 at cbd4585: SIGNOFF PASS; lock pass; levels pass on partition_revb's run
release-1-2-partition_1ghz,2026-12-26,partition,release,0.044,0.000,0.010,,0,5602.1,52.1,release run of 1.2 at cbd4585 at 1.0 ns: SIGNOFF PASS; lock pass; IR 0.25% VDD and 0.24% VSS; 107.1 mW
release-1-2-slice_1ghz,2026-12-26,slice,release,0.005,0.000,0.013,,0,6494.1,,release run of 1.2 at cbd4585 at 1.0 ns: SIGNOFF PASS; lock pass; IR 1.43% VDD and 1.69% VSS; 864.7 mW; DRC pass on 680 windows
release-1-2-partition_revb_1ghz,2026-12-26,partition,release,0.045,0.000,0.001,,0,5602.1,52.1,release run of 1.2 at cbd4585 at 1.0 ns: SIGNOFF PASS; lock pass; frozen against the grade's revision A with no change; hold +0.76 ps (the flag's clear)
release-1-2-slice_revb_1ghz,2026-12-26,slice,release,0.005,0.000,0.013,,0,6494.1,,release run of 1.2 at cbd4585 at 1.0 ns: SIGNOFF PASS; lock pass; IR 1.43% VDD and 1.69% VSS; DRC pass on 680 windows; levels pass on partition_revb_1ghz's run
release-1-2-make-signoff,2026-12-26,both,release,,,,,,,,make signoff SIGNOFF_FLAGS=--release at cbd4585: 13663 s (3.8 h) on 15 cores; builds of both speeds side by side 724 s; 8 sign-off runs one at a time on 14 threads; every check and both base-layer comparisons on the 15th core; check-release-defs pass; peak memory 34.7 GB; failed none
lanes4-synth-1,2026-12-26,partition,synthesis,,,,,,5392.0,,four-lane derivative's first synthesis: 36641 cells (estimate 24000; ceiling 48000); 9696 registers; SLVT 6.7%; slice top 25658 cells on the final partition's views
lanes4-partition-place-1,2026-12-26,partition,placed,0.073,0.000,0.001,189,,6607.8,50.7,at the plan's estimated outline 199.92 x 190.89 um: 18938.3 um2 of cells taps and macros measured; output-stage region of 16 um overflowed 189 global-route edges
lanes4-partition-place-2,2026-12-26,partition,placed,0.063,0.000,0.001,116,,6639.2,52.1,outline 199.92 x 186.30 um (682 rows) from the measured area at 52%; output-stage region 28 um
lanes4-partition-route-1,2026-12-26,partition,routed,,,0.013,0,0,,,every input's minimum delay at 0; 2264 hold buffers (623 on inputs); sign-off timing and electrical pass
lanes4-slice-route-1,2026-12-26,slice,routed,,,,0,0,,,on partition route 1 with the two-lane tree settings: flat tree 498.8 to 564.8 ps func and 505.6 to 571.7 ps shift at SS; 7963 hold buffers (4528 on col_ paths); spine sides at FF measured for the minimum input delays
lanes4-partition-route-2,2026-12-26,partition,routed,,,,0,0,7055.5,53.2,minimum input delays bc_ 24 cfg_ 20 col_ 49 rst_n 14 ps; 1966 hold buffers (306 on inputs); synthesized and routed netlists EQUIVALENT to the RTL; final partition of the first pass
lanes4-slice-route-2,2026-12-26,slice,routed,,,,0,0,,,receive registers' clock gates two levels up with the BUFx24 root and BUFx12f trunk: flat tree 524.4 to 606.4 ps func at SS (over 590)
lanes4-slice-route-3,2026-12-26,slice,routed,,,,0,0,,,one level up with the BUFx24 root and BUFx12f trunk: flat tree 539.5 to 607.9 ps func at SS (over 590)
lanes4-slice-route-4,2026-12-26,slice,routed,,,,0,0,,,no early clock with the BUFx24 root and BUFx12f trunk: flat tree 537.8 to 605.4 ps func at SS (over 590)
lanes4-slice-route-5,2026-12-26,slice,routed,,,,0,0,,,two levels up with the builder's own tree cells: flat tree 466.4 to 573.9 ps; skew 107.6 ps (over 100); 237 hold buffers on col_ paths
lanes4-slice-route-6,2026-12-26,slice,routed,,,,0,0,,,two levels up with max skew 55 ps: flat tree 447.5 to 558.7 ps; skew 111.3 ps (over 100)
lanes4-slice-route-7,2026-12-26,slice,routed,,,,0,0,6176.9,,one level up with the builder's own tree cells: flat tree 479.8 to 568.5 ps func and 482.4 to 571.1 ps shift at SS; skew 88.6 ps; 4975 hold buffers (1385 on col_ paths); final slice of the first pass
lanes4-partition-signoff-1,2026-12-26,partition,signoff,0.068,0.000,0.010,,0,7055.5,53.2,whole run with --record on lanes4-partition-route-2: SIGNOFF PASS; IR 0.22%; 103.2 mW; mutants 28/30 and 18/20
lanes4-slice-signoff-1,2026-12-27,slice,signoff,0.049,0.000,0.013,,0,6176.9,85.5,whole run with --record on lanes4-slice-route-7: SIGNOFF PASS; IR 1.22% VDD and 1.17% VSS (projected 0.92 and 1.09); 832.2 mW; DRC on 740 of 3696 windows; mutants 26/30 and 19/20; levels on lanes4-partition-signoff-1
lanes4-partition-signoff-2,2026-12-27,partition,signoff,0.068,0.000,0.010,,0,7055.5,53.2,whole run with --record on lanes4-partition-route-2 repeated on the committed test cases: SIGNOFF PASS with the same figures as lanes4-partition-signoff-1
slice-route-12,2026-12-27,slice,routed,0.021,0.000,0.009,,,,,mended collector and ring: ECO setup +25.3 ps; core clock mux 30 um west of the clock pins with a BUFx12f on its feed; flat tree 553.8-612.2 ps func and 560.5-619.0 ps shift (over 590); flat setup +20.9 ps at SS with the corrected load
release-1-2-slice-rebuild,2026-12-27,slice,cts,,,,,,,,release 1.2's RTL laid out by the same flow on this machine to the clock tree: tree builder's latency 303.9-599.4 ps in 18 levels; core mux 6 um from the pins' centre with no feed buffer
slice-route-13,2026-12-27,slice,routed,0.049,0.000,0.009,,0,,,both clock muxes fixed at the middle of the spine: builder's latency 316.8-602.6 ps; flat tree 518.5-576.3 ps func and 522.9-580.7 ps shift; skew 57.8 ps; flat setup +49.1 ps at SS and hold +8.9 ps at FF
slice-1ghz-route-12,2026-12-27,slice,routed,-0.011,,,,,,,mended collector and ring: four hold buffers on the res_ready path to the last merge node's count; sign-off slack -10.8 ps (2 endpoints) and flat -1.8 ps at SS
slice-1ghz-route-13,2026-12-27,slice,routed,0.011,0.000,0.008,,0,,,ECO takes back 10 hold buffers at 3 setup endpoints whose hold keeps 47 to 58 ps: ECO setup +0.5 ps; flat setup +10.9 ps at SS and hold +7.8 ps at FF; flat tree 502.3-566.9 ps func and 504.9-569.5 ps shift
lanes4-slice-route-8,2026-12-27,slice,routed,0.040,0.000,0.010,,,,,mended collector and ring with the muxes free: flat setup +40.2 ps and hold +10.3 ps; flat tree 519.4-595.3 ps func and 527.2-615.7 ps shift (over 590); skew 75.9 and 88.5 ps
lanes4-slice-route-9,2026-12-27,slice,routed,,,,,0,,,both clock muxes fixed (stepped off a tap): ECO setup +48.0 ps; flat tree 536.3-593.3 ps func and 538.3-595.3 ps shift (over 590); skew 57.0 ps
lanes4-slice-route-10,2026-12-27,slice,routed,,,,,,,,fixed muxes with the BUFx24 root and BUFx12f trunk: ECO setup +47.7 ps; flat tree 537.4-604.6 ps func and 537.8-605.0 ps shift (over 590); skew 67.2 ps
partition-signoff-3,2026-12-27,partition,signoff,0.054,0.000,0.009,,0,5571.7,,whole run with --record on the partition that rebuilds to release 1.2's DEF file: SIGNOFF PASS with the release's figures (+54.5 ps and +8.6 ps; 98.4 mW); mutants 29/30 and 18/20
slice-signoff-4,2026-12-27,slice,signoff,0.056,0.000,0.012,,0,6349.6,86.1,whole run with --record on slice-route-13 (mended collector and ring): SIGNOFF PASS; IR 1.31% VDD and 1.55% VSS; 793.2 mW; port skew 20.5 ps; DRC on 680 of 3400 windows; mutants 28/30 and 18/20 with the extra bench; levels on partition-signoff-3; 94 minutes at -j 13 beside other runs
partition-1ghz-signoff-2,2026-12-27,partition,signoff,0.044,0.000,0.010,,0,5602.1,,whole run with --record on the grade's partition that rebuilds to release 1.2's DEF file: SIGNOFF PASS with the release's figures (+43.9 ps and +9.8 ps; 107.1 mW; IR 0.25%); mutants 29/30 and 18/20
lanes4-slice-route-11,2026-12-27,slice,routed,0.048,0.000,0.010,,0,6147.1,,route 9 rebuilt from the committed settings (fixed clock muxes and the builder's cells): make checks-lanes4 passes every check but the clock tree (536.3-593.3 ps func and 538.3-595.3 ps shift; skew 57.0 ps); flat setup +48.0 ps and hold +10.3 ps; spares 3.45%; SLVT 8.4%; every chain shifts
slice-1ghz-signoff-3,2026-12-27,slice,signoff,0.007,0.000,0.012,,0,6827.7,86.2,whole run with --record on slice-1ghz-route-13 (mended collector and ring; hold buffers taken back): SIGNOFF PASS slice_1ghz; IR 1.43% VDD and 1.69% VSS; 865.1 mW; port skew 12.7 ps; mutants 28/30 and 18/20 with the extra bench; levels on partition-1ghz-signoff-2
partition-revb-signoff-3,2026-12-27,partition,signoff,0.026,0.000,0.009,,0,5571.7,52.0,whole run with --record on revision B's partition (release 1.2's DEF file) with the mended slice RTL: SIGNOFF PASS with the release's figures (+25.7 ps and +8.6 ps; 98.4 mW; IR 0.22%); mutants 29/30 and 18/20; 27 minutes at -j 14
slice-revb-signoff-2,2026-12-27,slice,signoff,0.056,0.000,0.012,,0,6349.6,,whole run with --record on slice-route-13 streamed with revision B's partition: SIGNOFF PASS slice_revb; IR 1.31% VDD and 1.55% VSS; 793.2 mW; port skew 20.5 ps; DRC on 680 of 3400 windows; mutants 28/30 and 18/20 with the extra bench; frozen 2 of 2; levels on partition-revb-signoff-3; 91 minutes at -j 14
partition-revb-1ghz-signoff-2,2026-12-27,partition,signoff,0.045,0.000,0.001,,0,5602.1,52.1,whole run with --record on the grade's revision B partition (release 1.2's DEF file) with the mended slice RTL: SIGNOFF PASS with the release's figures (+44.8 ps and +0.8 ps; 107.1 mW; IR 0.25%); frozen 7 of 7; mutants 29/30 and 18/20; 29 minutes at -j 14
handoff-3,2026-12-27,both,handoff,0.011,0.000,0.008,,,,,make handoff on slice-route-13 and slice-1ghz-route-13 with both revisions' partitions: failed none; slice level derates the macros in the partitions by 10%; flat func SS +49.1 ps (850 A and B) and +10.9/+11.5 ps (1 GHz A/B); FF hold +8.9 and +7.8 ps; every read-back passed
slice-revb-1ghz-signoff-2,2026-12-27,slice,signoff,0.007,0.000,0.012,,0,6827.7,,whole run with --record on slice-1ghz-route-13 streamed with the grade's revision B partition: SIGNOFF PASS slice_revb_1ghz; IR 1.43% VDD and 1.69% VSS; 865.1 mW; port skew 12.7 ps; DRC on 680 of 3400 windows; mutants 28/30 and 18/20 with the extra bench; frozen 2 of 2; levels on partition-revb-1ghz-signoff-2; 97 minutes at -j 14
lanes4-partition-signoff-3,2026-12-27,partition,signoff,0.068,0.000,0.010,,0,7055.5,53.2,whole run with --record on the derivative's partition rebuilt on this build (lanes4-partition-route-2's scripts) with the mended slice RTL in its bench: SIGNOFF PASS with the first pass's figures (+68.2 ps and +10.0 ps; 103.2 mW; IR 0.22%); mutants 28/30 and 18/20; 26 minutes at -j 14
lanes4-slice-signoff-2,2026-12-27,slice,signoff,0.058,0.000,0.012,,0,6147.1,,whole run with --record on lanes4-slice-route-11 (mended collector and ring): SIGNOFF PASS slice_lanes4; IR 1.22% VDD and 1.17% VSS; 832.4 mW; port skew 20.1 ps; DRC on 740 of 3696 windows; mutants 27/30 and 19/20 with the extra bench; levels on lanes4-partition-signoff-3; 89 minutes at -j 15; the project's flat tree check still misses 590 ps (pending)
lanes4-slice-route-7-rebuilt,2026-12-28,slice,routed,,,,,0,6176.9,,the first pass's slice built again from its commit 7f741dc in a checkout of its own: flat tree 479.8-568.5 ps func and 482.4-571.1 ps shift at SS (the first pass's figures); partitions' clock pins 320.0-328.1 ps against 336.4-346.3 ps in route 11
lanes4-cts-trial-1,2026-12-28,slice,cts,,,,,,,,route 11's placement with one buffer beside the core clock mux for the eight partition pins: the builder hung it two levels down and built five levels behind it; pins 383.7-397.6 ps and registers up to 630.7 ps on placed parasitics (route 11: 381.4-386.4 and 637.0 ps)
lanes4-cts-trial-2,2026-12-28,slice,cts,,,,,,,,route 11's placement with -no_insertion_delay: nothing behind the clock gates and partitions balanced; registers 395.0-684.0 ps on placed parasitics
lanes4-cts-trial-3,2026-12-28,slice,cts,,,,,,,,route 11's placement with the partitions' own trunk by hand (root and two branches of BUFx24 and four BUFx16f leaves): pins 367.2-371.5 ps and registers up to 610.2 ps on placed parasitics; kept
lanes4-slice-route-12,2026-12-28,slice,routed,0.048,0.000,0.010,,0,6485.6,,the partitions' own clock trunk: flat tree 510.3-569.8 ps func and 516.7-576.2 ps shift at SS (skew 59.5 ps) within 590 ps; pins 328.7-333.9 ps; flat setup +47.9 ps and hold +10.3 ps; placed estimate 556.4-611.1 and 601.3-660.2 ps (pending); hold buffers 8660 against 4621 (col_data 4034 against 369)
make-signoff-df813f5-partition_lanes4,2026-12-28,partition,signoff,0.068,0.000,0.010,,0,7055.5,53.2,make signoff at df813f5 (first part; -j 14): SIGNOFF PASS; IR 0.22%; 103.2 mW; mutants 28/30 and 18/20
make-signoff-df813f5-slice_lanes4,2026-12-28,slice,signoff,0.056,0.000,0.013,,0,6485.6,,make signoff at df813f5 (first part; -j 14; 6601 s) on lanes4-slice-route-12: SIGNOFF PASS; IR 1.22% VDD and 1.17% VSS; 832.3 mW; port skew 17.7 ps; DRC on 740 of 3696 windows; mutants 27/30 and 19/20; levels on partition_lanes4's run of the same make signoff
make-signoff-df813f5-partition-1,2026-12-28,partition,signoff,,,,,,,,make signoff at df813f5 (first part): SIGNOFF FAIL when the disk filled: power ir gatesim drc and mutants ended as errors (No space left on device); not a result of the design
make-signoff-df813f5-partition-2,2026-12-28,partition,signoff,0.054,0.000,0.009,,0,5571.7,52.0,make signoff at df813f5 (second part; resumed): SIGNOFF PASS with release 1.2's figures (+54.5 ps and +8.6 ps; 98.4 mW; IR 0.22%; mutants 29/30 and 18/20)
make-signoff-df813f5,2026-12-28,both,signoff,,,,,,,,make signoff at df813f5 in a fresh clone: builds 1318 s (every DEF equal to the README's layouts); parts 1 and 2 ran partition_lanes4 slice_lanes4 partition (PASS) and checks-lanes4 checks checks-revb (PASS); seven configurations and five checks not yet run; no verdict for the design yet
make-signoff-df813f5-slice,2026-12-28,slice,signoff,0.056,0.000,0.012,,0,,,make signoff at df813f5 (third part; -j 14; 4876 s) on slice-route-13: SIGNOFF PASS; IR 1.31% VDD and 1.55% VSS; 793.2 mW; port skew 20.5 ps; mutants 28/30 and 18/20
make-signoff-df813f5-partition_revb,2026-12-28,partition,signoff,0.026,0.000,0.009,,0,,,make signoff at df813f5 (third part; 1378 s): SIGNOFF PASS; IR 0.22%; 98.4 mW; mutants 29/30 and 18/20
make-signoff-df813f5-slice_revb,2026-12-28,slice,signoff,0.056,0.000,0.012,,0,,,make signoff at df813f5 (third part; 5036 s): SIGNOFF PASS; IR 1.31% VDD and 1.55% VSS; 793.2 mW
make-signoff-df813f5-partition_1ghz,2026-12-28,partition,signoff,0.044,0.000,0.010,,0,,,make signoff at df813f5 (third part; 1804 s): SIGNOFF PASS; IR 0.25%; 107.1 mW; mutants 29/30 and 18/20
make-signoff-df813f5-slice_1ghz,2026-12-28,slice,signoff,0.007,0.000,0.012,,0,,,make signoff at df813f5 (third part; 4997 s) on slice-1ghz-route-13: SIGNOFF PASS; IR 1.43% VDD and 1.69% VSS; 865.1 mW; port skew 12.7 ps; mutants 28/30 and 18/20
make-signoff-df813f5-partition_revb_1ghz,2026-12-28,partition,signoff,0.045,0.000,0.001,,0,,,make signoff at df813f5 (third part; 1455 s): SIGNOFF PASS; hold +0.8 ps; IR 0.25%; 107.1 mW
make-signoff-df813f5-checks-3,2026-12-28,both,checks,,,,,,,,make signoff at df813f5 (third part): base-layers-speed checks-1ghz checks-revb-1ghz base-layers-speed-1ghz check-release-defs PASS
make-signoff-df813f5-slice_revb_1ghz,2026-12-28,slice,signoff,0.007,0.000,0.012,,0,,,make signoff at df813f5 (third part; 5116 s): SIGNOFF PASS; IR 1.43% VDD and 1.69% VSS; 865.1 mW
make-signoff-df813f5-verdict,2026-12-28,both,signoff,,,,,,,,make signoff at df813f5 in three parts: every build and all ten configurations SIGNOFF PASS and every project check passed (24663 s in the third part; failed: none)
reset-in-record-1,2026-12-29,slice,bench,,,,,,,,reset_in_record on the RTL: BENCH PASS at LANES 2 and 4 at 1.176 and 1.0 ns, on both revision B copies and in four states; BENCH FAIL on every faulty copy of the lost reset of open (all partitions, each of the eight alone, LANES 4, four states)
reset-in-record-sources,2026-12-29,both,function,,,,,,,,make check-sources with the reset bench as extra bench: PARTIAL with lock design bench coverage mutants passed; partition 29/30 18/20, slice 28/30 18/20
reset-in-record-function,2026-12-29,both,function,,,,,,,,the other eight configurations with the reset bench, --only lock design bench coverage mutants: all five checks passed in each
