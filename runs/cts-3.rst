cts-3: scan chains reordered by clock tree
==========================================

The final layout of eco-2 failed the utilization check at 57.1% of the core, against 54% at placement. Counting
the cells of the base variant's 5_1_grt.odb by name prefix showed where the 1,190 um² came from::

   clock tree buffers (clkbuf_*)           1,483 cells    267.5 um2
   leaf-balance and macro branch (clk_*)   1,614          167.3
   tree dummy loads (clkload*)             1,028          124.5
   hold cells (hold*)                      6,073          616.4
   of these, between a flop's QN and the next flop's SI:  5,660 cells, 575.3 um2

So most of the growth was hold repair on scan links. With ideal clocks on 3_place.odb a scan link has about
14 ps of hold slack at the fast corner (clock to QN 26.7 ps, SI hold 2.7 ps, 10 ps uncertainty). After the tree,
the path reports of three repaired links showed the cause. Each joined two fetch-queue entries, for example
``g_entry[11].block_q[258]`` to ``g_entry[2].block_q[272]``, whose clock paths part at ``clkbuf_1_0__f_clk``,
about 120 ps from the root. The 5% derates on the 150 to 190 ps past that point, less the reconvergence credit,
and the skew between the two gated trees took the slack below zero. The chains were stitched by placement
before the tree existed, and the fetch-queue entries interleave bit by bit, so most links crossed gated trees.

Fix
---

flow/scan_reorder.tcl runs in flow/cts_post.tcl after the tree is balanced and before timing repair. It walks
each chain from its scan_in port through the netlist, keeps the chain's flops and ends, and restitches them as a
depth-first walk of the clock tree over those flops, each time going on to the branch whose flops lie nearest.
It writes scan_chains.txt again for the shift simulation.

Two orders were tried on base's 4_cts.odb with its 5,955 hold cells taken out, counting the scan inputs within
the 10 ps hold margin at the fast corner:

=====================================================  ==========  ===================
order                                                  SI pins     chain links (mm)
=====================================================  ==========  ===================
by placement (as stitched)                             5,581       17.4
by leaf buffer, leaves in a serpentine                 1,469       32.7
depth-first over the clock tree (kept)                 624         45.7
=====================================================  ==========  ===================

The leaf-buffer order still crossed gated trees at almost every leaf boundary (987 of its 990 violations were
there). Adding the leaves' arrival times to the choice of the next branch saved only 59 more pins for 5 mm more
wire, so it was left out.

Results
-------

Variant ``reorder`` started from base's placed database (same synthesis, floorplan and placement) with the new
tree stage, at four threads, and global routing at eight. Figures are from the stage logs, from a cell count by
name prefix and from ``make check-floorplan`` on each 5_1_grt.odb.

=============================================  ==============  ==============
                                               base (cts-2)    reorder
=============================================  ==============  ==============
hold endpoints at the tree                     5,987           1,036
hold cells inserted at the tree                5,955           1,014
hold repair at the tree, seconds               1,734           146
tree stage, minutes                            54              23
global-route wire length                       665,594 um      685,644 um
global-route overflow                          0               0
hold cells inserted at global routing          118             61
setup WNS after global-route repair            +4.3 ps         +1.5 ps
cells with taps after global routing           66,098          61,165
cell area with taps after global routing       8,173 um2       7,675 um2
utilization after global routing               57.1%           55.8%
=============================================  ==============  ==============

The clock tree itself is the same cell for cell, since the reorder changes only scan connections, so the
clock figures of cts-2 stand. The shift simulation (scripts/scan_shift_sim.py) passed on a netlist written from
reorder's 5_1_grt.odb with the new chain file::

   scan_shift_sim: 2206 shift cycles at 100 MHz with scan_en high, 9949 scan_out bits compared
   PASS scan shift simulation: chains 0, 1, 2, 3, 4, 5, 6, 7 shift intact

The chain links add 20 mm (3%) to the global-route wire length. Usage rose from 29.4 to 30.8% on M2, from 23.7
to 25.6% on M4 and from 23.9 to 26.5% on M6, and M3 stayed at 32.7%. Setup after global routing lost 2.8 ps, within what the routed stages have
moved by before. Detailed routing of this variant is recorded in route-4.
