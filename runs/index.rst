Runs
====

Each row is one run of the flow on the full design. WNS and TNS are slow-corner setup after the last stage
reached, with scan flops, derates and 35 ps of uncertainty, and ideal clocks before the tree. Area is the standard
cell area without fill, taps and macros. A dash is a figure the run did not reach.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 9 9 8 9 8 13

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - trial-1
     - 88f50db
     - detailed placement, failed (DPL-0036)
     - -
     - -
     - -
     - -
     - -
     - -
   * - trial-2
     - 88f50db
     - detailed placement, failed (DPL-0036)
     - -
     - -
     - -
     - -
     - -
     - -
   * - trial-3
     - ad02884
     - detailed placement
     - -2.5
     - -2.5
     - -
     - -
     - -
     - 5,538
   * - trial-4
     - ad02884
     - detailed placement, FQ_DEPTH 12, 226 x 170 um
     - -30.6
     - -978
     - -
     - -
     - -
     - 6,664
   * - trial-5
     - da71b05
     - detailed placement, FQ_DEPTH 12, 231 x 174 um
     - -111.5
     - -64,011
     - -
     - -
     - -
     - 6,667
   * - trial-6
     - 557b7c2
     - detailed placement, FQ_DEPTH 12, 231 x 174 um, join copied a cycle later
     - -16.2
     - -2,100
     - -
     - -
     - -
     - -
   * - route-2
     - 29de93d
     - detailed routing, fill, GDS, ECO stage and whole sign-off (base, new grid); IR 0.75% / 0.87%
     - -34.1
     - -970
     - -14.9
     - 0
     - 1 (short, M3)
     - -
   * - route-3
     - f05a101
     - detailed routing from cts-2, metal-free ECO (VT swaps), fill, GDS and whole sign-off; see record
     - +6.8
     - 0
     - -4.05 (FF)
     - 0
     - 4 (2 shorts, 2 spacing)
     - -
   * - eco-2
     - f22c09c
     - ECO stage with the reroute of the router's marker nets, fill, GDS and whole sign-off: SIGNOFF PASS; see record
     - +6.7
     - 0
     - +4.68 (FF)
     - 0
     - 0
     - -
   * - route-4
     - edb2285
     - detailed routing from cts-3, ECO stage (reroute stopped on DRT-1231), fill, GDS and whole sign-off: SIGNOFF OPEN (slew); see record
     - +10.7
     - 0
     - +5.42
     - 0
     - 1 (M3 spacing, clock net to VDD)
     - 7,492
   * - route-5
     - 3633374
     - make signoff from an empty build folder: synthesis to GDS, ECO stage with the capture-flop swap, whole sign-off: SIGNOFF PASS; see record
     - +7.6
     - 0
     - +1.84 (FF)
     - 0
     - 0
     - 7,512
   * - repair-2
     - 442ec1d
     - make signoff with --release from a clean clone, all three releases: release 2.1 SIGNOFF PASS (32 checks, record compared, 13 views rebuilt equal), own steps 14 of 14; release 1.0 SIGNOFF PASS; release 1.1 SIGNOFF FAIL on equiv alone as before; the layout is repair-1's; the figures here are release 2.1's; see record
     - +11.9
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 7,490
   * - repair-1
     - 62f9ecf
     - release 2.1, the grade with the repair, to GDS beside releases 1.0 and 1.1 in one build from an empty folder: release 2.1 SIGNOFF PASS (31 checks, record written), own steps 13 of 14 (the four-state reset check cannot elaborate one line under Icarus, pending); release 1.0 SIGNOFF PASS with --release, release 1.1 SIGNOFF FAIL on equiv alone as before; the figures here are release 2.1's; see record
     - +11.9
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 7,490
   * - release-2-0
     - 953ca29
     - all three releases: make signoff with --release from a clean clone and an empty build folder, the flows side by side with their routers taking turns, 4 h 41 min: release 1.0 SIGNOFF PASS (31 checks), release 2.0 SIGNOFF PASS (32 checks), release 1.1 SIGNOFF FAIL on equiv alone (the tool row) as before; own steps 36 of 37; every figure as the runs before; the figures here are release 2.0's; see record
     - +0.5
     - 0
     - +0.62 (FF)
     - 0
     - 0
     - 7,468
   * - release-2-0, attempt 1
     - 9d67c59
     - the same command: release 1.0's and release 2.0's routers ran together and the kernel killed release 1.0's at 29.4 GB (signal 9); see record
     - -
     - -
     - -
     - -
     - -
     - -
   * - grade-trial-1
     - b8c09dd
     - release 2.0: release 1.1's RTL placed at 1 GHz on release 1.0's floorplan, the routing gate's trial
     - -21.4
     - -78.3
     - -
     - -
     - -
     - 7,056
   * - grade-route-1
     - b8c09dd
     - release 2.0: clock tree, global and detailed routing, ECO stage, fill, GDS, hand-off views and sign-off at 1 GHz
     - +0.5
     - 0
     - +0.62 (FF)
     - 0
     - 0
     - 7,468
   * - release-1-1
     - 40d6242
     - both releases: make signoff with --release from a clean clone and an empty build folder, release 1.0 and release 1.1's ECO to GDS and hand-off views: release 1.0 SIGNOFF PASS (31 checks); release 1.1 SIGNOFF FAIL on equiv alone (the tool row, which the release bars do not let stand), 30 checks passed; own steps 23 of 24, eco-equiv-points and the release 1.1 manifest among them; every figure as base-2's and eco-log-2's; see record
     - +10.0
     - 0
     - +6.04 (FF)
     - 0
     - 0
     - 7,471
   * - equiv-1
     - 7fc0049
     - release 1.1's 8 undecided parity points: the equiv check's fixed conflict limit (patience 12 gave the same 8), so the row is a tool row; the own step eco-equiv-points proves the 8 cones by algebraic normal form; see record
     - -
     - -
     - -
     - -
     - -
     - -
   * - eco-log-2
     - 8a4aa7b
     - release 1.1: the parity error log by functional ECO on base-2's final database, new flops at most two to a clock leaf; make signoff of both releases: release 1.0 SIGNOFF PASS, release 1.1 SIGNOFF OPEN (equiv, 8 undecided parity points, pending); see record
     - +10.0
     - 0
     - +6.04 (FF)
     - 0
     - 0
     - 7,471
   * - eco-log-1
     - 77324aa
     - release 1.1 trials: the patch by simulated values, extracted parasitics for start nets, hold rounds; the first routed trial left 84 markers and failed equivalence (a chain link moved a buffer that fed logic), setup (-150 ps, new loads on the squash flops), slew and port buffers; then taps on start nets and 20 router passes: clean, but 71 ps of clock slew on a leaf with ten new flops; see record
     - -150.3
     - -47,130
     - +8.78 (FF)
     - 0
     - 84
     - 7,471
   * - base-2
     - 3cdfe59
     - release 1.0 rebuilt on a new machine from an empty build folder, make signoff with every own step inside: SIGNOFF PASS, 31 checks, 12 own steps passed, every figure as release-1's; see record
     - +15.7
     - 0
     - +8.79 (FF)
     - 0
     - 0
     - 7,421
   * - release-1
     - b94b156
     - release 1.0: make signoff with --release from a clean clone and an empty build folder, synthesis to GDS and the hand-off views: SIGNOFF PASS, 31 checks, every own check passed, every figure as route-6's; see record
     - +15.7
     - 0
     - +8.79 (FF)
     - 0
     - 0
     - 7,421
   * - route-6, confirmed
     - 83de213
     - make signoff on route-6's layout against the renewed record, every stage and view re-used: SIGNOFF PASS, 31 checks; see route-6
     - +15.7
     - 0
     - +8.79 (FF)
     - 0
     - 0
     - 7,421
   * - route-6, record
     - eeaba4c
     - make signoff with --record on route-6's layout, every stage and view re-used: 30 checks pass (faults and rebuilt among them); the record renewed, naming commit 112a51a; see route-6
     - +15.7
     - 0
     - +8.79 (FF)
     - 0
     - 0
     - 7,421
   * - route-6
     - 4657ff3
     - make signoff under the outline goal: tree, routing, ECO, GDS and whole sign-off re-built on route-5's placement, without dummy loads: SIGNOFF FAIL on the record's wire length (+2.3%) alone; see record
     - +15.7
     - 0
     - +8.79 (FF)
     - 0
     - 0
     - 7,421
   * - reroute-1
     - 1dc9406
     - ECO reroute session on a planted case (make reroute-case): route-6's routed block with the wires of four nets of one scan flop taken out; all four rewired, no marker, 38 minutes at 12 threads; see record
     - -
     - -
     - -
     - 0
     - 0
     - -
   * - cts-4
     - 112a51a
     - clock tree without the tree builder's dummy loads on route-5's placement (variant nodummy); skew 32.7 ps, macro lead 72.0 ps; see record
     - +8.2
     - 0
     - +9.04
     - -
     - -
     - 7,343
   * - eco-3
     - c6ec38c
     - ECO stage with 15 ps setup and 10 ps hold margins for the path swaps, on route-5's routed database (variant ecotrial); see record
     - +15.5
     - 0
     - +0.88
     - 0
     - -
     - -
   * - cts-3
     - 6d9e1b9
     - clock tree with the scan chains reordered by clock tree, global routing (variant reorder); 55.8% utilization
     - +1.5
     - 0
     - met
     - 0
     - -
     - -
   * - eco-1
     - d37a205
     - ECO stage again on route-3's routing (macro clock lead and hold swaps), fill, GDS and whole sign-off; see record
     - +6.8
     - 0
     - +4.59 (FF)
     - 0
     - 4 (2 shorts, 2 spacing)
     - -
   * - cts-2
     - 074e739
     - clock tree with macro-feed repeaters and delay cells for hold, global routing (variant clk2)
     - +3.1
     - 0
     - met
     - 0
     - -
     - -
   * - cts-1
     - c0a585c
     - clock tree and repair, FQ_DEPTH 8 (dev8) and 12 (base)
     - +7.2
     - 0
     - +0.2
     - -
     - -
     - -
   * - route-1
     - c0a585c
     - global routing; detailed routing stopped in its fourth pass
     - +2.6
     - 0
     - met
     - 0
     - 2,837 after the third pass
     - -
   * - ir-2
     - c0a585c
     - IR estimate after global routing
     - -
     - -
     - -
     - -
     - -
     - -
   * - ir-3
     - c3c2122
     - IR estimate of the old and new grid on the placed netlist (variant pdn2 placed)
     - -
     - -
     - -
     - -
     - -
     - -
   * - scan-2
     - c0a585c
     - scan shift simulation after global routing, passed
     - -
     - -
     - -
     - -
     - -
     - -
   * - scan-1
     - 9f4c8c6
     - scan shift simulation on trial-3's netlist, passed
     - -
     - -
     - -
     - -
     - -
     - -
   * - ir-1
     - ad02884
     - IR estimate on trial-3
     - -
     - -
     - -
     - -
     - -
     - -

Records
-------

.. toctree::

   repair-2
   repair-1
   release-2-0
   grade-route-1
   grade-trial-1
   release-1-1
   equiv-1
   eco-log-2
   eco-log-1
   base-2
   release-1
   route-6
   reroute-1
   cts-4
   eco-3
   route-5
   mutants-1
   route-4
   cts-3
   trial-1
   trial-4
   trial-6
   route-2
   route-3
   eco-1
   eco-2
   cts-2
   cts-1
   route-1
   ir-2
   ir-3
   scan-2
   scan-1
   ir-1
