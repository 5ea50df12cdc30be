eco-log-2: release 1.1 by functional ECO, judged with release 1.0 in one make signoff
=======================================================================================

This run builds release 1.1 from base-2's final database with the stage as eco-log-1 left it, new flops at most
two to a clock leaf, and judges both releases in one ``make signoff`` (commit 8a4aa7b)::

   make signoff FLOW_CORES=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record RUN_NAME=eco-log-2

Every stage of release 1.0 was reused from base-2, since none of its inputs had changed. The ECO stage ran from
22:58 to 23:34 on 22 December, 14 threads, most of it in the router, and the final steps and the hand-off views
followed. --record wrote the ECO configuration's first rows into runs/signoff.csv and left release 1.0's rows as
they were.

The ECO stage
-------------

From the stage's report (build/flow/reports/asap7/omolon_l1i/eco/eco_apply.rpt)::

   new cells: 280, of which flops: 21, tie cells: 0
   dead cells removed: 31
   start nets tapped through a new buffer: 264
   timing cells added, before repair: setup 15.7 ps, hold -5.2 ps
   hold round 1: 5 inputs within 10.0 ps, one delay cell each
   hold round 2: 1 inputs within 10.0 ps, one delay cell each
   timing after the hold rounds: setup 15.7 ps, hold 10.1 ps
   touched nets: 884, wires taken out: 0
   router markers after the ECO route: 0

The 21 new flops took 13 clock leaves, two at most on each, and joined chains 1 to 4 right after their leaf
neighbours, which now hold 1,095, 1,101, 1,096 and 1,106 flops. One delay cell of a split scan link (hold14947) drove
nothing afterwards and was removed, 32 start cells in all. The router needed 16 of its 20 passes (4,472 markers
after the first, 162 after the sixth, none after the sixteenth).

Verdicts
--------

From the run's log::

   SIGNOFF PASS omolon_l1i: 30 passed; not applicable: frozen, antenna, levels, record
   OPEN  equiv        5 of 6 items passed, 163 s
         error macros: 8 of 1558 macro inputs are undecided: u_tag_ways23.u_macro/wd_in[27], ...
   PASS  frozen       6 of 6 items passed, 184 s
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF OPEN omolon_l1i-eco (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record
   PASS scan shift simulation: chains 0, 1, 2, 3, 4, 5, 6, 7 shift intact

Release 1.0 passes as in base-2, with its twelve own steps. Release 1.1 passes every check but equivalence, whose
8 undecided points are the parity bits of the tag and mirror write rows (signoff/pending, and eco-log-1 for the
trials on them). The rtl check left 6 compare points, the parity bits among them, to its random cycles.
Every register and every output of release 1.1 is proved equivalent to the resynthesized patched netlist.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (base-2)
     - release 1.1 (eco-log-2)
   * - setup, func, SS (ps)
     - +15.7
     - +10.0
   * - setup, func, TT (ps)
     - +204.5
     - +203.8
   * - setup, func, FF (ps)
     - +269.7
     - +269.5
   * - setup, shift, SS (ps)
     - +5325.9
     - +5066.1
   * - setup, shift, TT (ps)
     - +5498.5
     - +5281.1
   * - setup, shift, FF (ps)
     - +5588.3
     - +5399.0
   * - hold, func, SS (ps)
     - +24.4
     - +15.0
   * - hold, func, TT (ps)
     - +16.9
     - +10.5
   * - hold, func, FF (ps)
     - +8.8
     - +6.0
   * - hold, shift, SS (ps)
     - +24.4
     - +15.0
   * - hold, shift, TT (ps)
     - +16.9
     - +10.5
   * - hold, shift, FF (ps)
     - +8.8
     - +6.0
   * - clock skew (ps)
     - 52.7
     - 52.7
   * - clock insertion, worst mean (ps)
     - 446.9
     - 448.7
   * - clk insertion at SS (ps)
     - 446.9
     - 447.4
   * - cfg_clk insertion at SS (ps)
     - 444.5
     - 448.7
   * - clock slew (ps)
     - 34.8
     - 43.7
   * - IR drop, worst rail (mV)
     - 5.991
     - 5.997
   * - cells
     - 54156
     - 54674
   * - cell area (um2)
     - 7421.45
     - 7470.78
   * - wire length (um)
     - 593991
     - 604565
   * - power (mW)
     - 62.571
     - 62.722
   * - registers
     - 7707
     - 7728

The ECO added 550 cells, removed 32, resized and moved none, and rerouted 1,594 nets, within the goals of 612,
75, 0, 0 and 1,768. Setup keeps release 1.0's worst path, fill_set[0] to way 3's chip enable, at +10.0 ps: its
cells came out 1 to 4 ps slower where the router redrew neighbouring wires. Hold at FF fell from +8.8 to +6.0 ps,
on the scan link from predecode_held[43] to predecode_held[16], two start flops whose link the router redrew.
Clock slew rose from 34.8 to 43.7 ps at TT, against the limit of 60, on the leaves that took new flops. The
macros still lead the registers by 84.6 ps.

Not run
-------

No --release run was made, since the equivalence row is open, and no clean clone rebuilt release 1.1 from
nothing. The figures above come from a build whose release 1.0 stages base-2 made on commit 3cdfe59; their
inputs are unchanged since.
