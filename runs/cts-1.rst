cts-1: the clock tree, from the tree builder's tree to the plan's
==================================================================

The clock tree was first built on the eight-entry placed database (variant dev8, the placement of trial-3's flow
at 226 x 170 um) and then on the twelve-entry frozen RTL (variant base). Every run was ``make cts`` at eight
threads. The tree builder ran with LVT buffers (BUFx4, BUFx8, BUFx12f) and clock wires estimated on M5.

First tree (dev8)
-----------------

The builder's own tree, with the macro clock pins taken off beforehand, was balanced by branch means but not
inside the branches::

   clk registers 6321: 368.9 to 494.0 ps, mean 428.1
   cfg_clk registers 47: 123.9 to 127.5 ps, mean 126.1

The leaves inside each gated branch (each fetch-queue entry, each refill half) spread over 60 to 100 ps, because
sink clusters near the die's edges hang on long wires. Hold repair after the tree then stalled on one endpoint
after 5,600 buffers::

   2170 |  0 | 3071 |  0 | +1.1% | -67.601 | -2949.538 | u_csr.parity_error_count[18]$_SDFF_PP0_/SI

The path was scan_in[0] straight to the first flop of chain 0. Its input delay counts from the mean arrival,
the csr leaf arrives 100 ps after it, and hold repair does not buffer a port's own net.

Fixes
-----

flow/cts_post.tcl now finishes the tree before repair:

* leaf balance: the registers of each clock net that arrive more than 12 ps early are moved behind a delay
  buffer of their own, in rounds. Moving whole drivers instead delayed nested branches twice and raised the
  latest arrival from 494 to 561 ps, so only register pins move;
* cfg_clk is delayed at its port to clk (14 buffers);
* the macros hang on their own branch from the clk port, one buffer per facing group, with early groups
  delayed to the latest (macro skew from 110 ps to 26 ps) and delay buffers ahead of the root while they bring
  the lead nearer 80 ps;
* each scan input gets a port buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - dev8, builder only
     - dev8, balanced to the 90th percentile
     - base, balanced to the 98th percentile
   * - clk register arrival (ps)
     - 368.9 to 494.0
     - 436.2 to 496.5
     - 476.7 to 515.4
   * - clk register skew (ps)
     - 125.1
     - 60.3
     - 38.6
   * - leaf delay buffers
     - 0
     - 712
     - 1,269
   * - macro lead over the registers (ps)
     - 61.8 (one ungrouped branch, 110 ps macro skew)
     - 82.9
     - 74.3
   * - macro skew (ps)
     - 110.4
     - 25.9
     - 27.9
   * - cfg_clk behind clk (ps)
     - 6.7
     - 12.0
     - 7.2
   * - hold buffers
     - over 5,600, stalled
     - 7,364
     - 10,074
   * - setup WNS, hold WNS after repair (ps)
     - -
     - +3.4, +7.8
     - +7.2, +0.2

Figures are from the flow's placement estimate at the slow corner, with derates. The base run has 7,660 clk
registers against dev8's 6,321.

What is left
------------

Hold repair still inserts about 1.6 buffers a flop. On base, 8,946 of the 10,074 hold buffers feed a scan input
(5,436 directly and 3,510 in chains in front of one), so the skew is not the main cause: a scan flop's QN drives
the next SI with almost no delay, and 10 ps of hold uncertainty and 10 ps of margin need more. The kit's delay
cells (HB1xp67 to HB4xp67) could do the same with fewer cells, but the platform's *xp* rule keeps them out of
repair; the attempt to free them is below.

At global routing
-----------------

``make clock-report CLOCK_STAGE=5_1_grt`` measured the base tree again with global-route parasitics, after the
global-route stage's own repair::

   group                    pins    min_ps   mean_ps    max_ps   skew_ps
   clk registers            7660     485.3     505.3     534.5      49.2
   cfg_clk registers          47     501.7     505.4     510.8       9.1
   clk macros                 14     367.1     389.2     405.5      38.4
   FAIL macro lead: 116.1 ps, outside 60 to 100 ps
   PASS cfg_clk balance: 0.1 ps from clk

The register tree is 17 ps slower, and the macro branch 28 ps faster, than the placement estimate with clock wires
on M5 said, so the macro lead that was tuned to 74 ps at the tree reads 116 ps at global routing. Paths into the
macros lose that much of their cycle; the global-route repair still closed setup (WNS +2.6 ps). The lead should be
tuned again with global-route parasitics, by removing delay buffers ahead of the macro branch's root before
detailed routing.

Delay cells for hold
--------------------

The pdn2 variant (ir-3) also tried the kit's delay cells for hold: flow/cts_post.tcl ran ``unset_dont_use`` on
HB1xp67 to HB4xp67 just before repair. Repair still chose only BUFx2_ASAP7_75t_R, 10,350 of them, so the change
did nothing and was not kept. As cts-2 found later, that line had not freed the cells at all; written with
their full names it does, and repair then uses them. Its tree came out at 32.4 ps of clk skew and an 80.9 ps macro lead, setup +6.7 ps
and hold +9.6 ps after repair, in 40 minutes.
