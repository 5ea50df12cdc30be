route-2: detailed routing to one marker, the GDS, and the first whole sign-off
==============================================================================

The base variant (frozen RTL, new grid of ir-3) went from its global-routed database of ir-3 through detailed
routing, fill and the GDS. ``make route`` ran at twelve threads with nothing else heavy beside it, under
flow/detail_route_pre.tcl, which caps the router at six passes and one antenna round.

Detailed routing
----------------

The first pass left about as many violations as route-1 did, mostly end-of-line keep-outs and shorts on M2, but
the fourth pass, the first that rips up only around the markers with raised costs, cleared nearly all of them::

   pass   minutes   violations after it
   0      37.1      25,837
   1      49.4       4,918
   2      35.4       3,885
   3      19.7         115
   4       4.9           7
   5       0.4           1
   6       0.4           1

   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 22:45:56, elapsed time = 02:27:19, memory = 25246.98 (MB), peak = 29631.56 (MB)
   [INFO ANT-0002] Found 0 net violations.

The stage took 2 h 34 min and peaked at 30 GB. route-1 was stopped at 60% of this same fourth pass, which is why
it looked as if it would not converge. The one marker left is a short between signal net ``_21657_`` and VDD on
M3 (134.907, 139.573 to 134.910, 139.607 um), where one of the net's 13 loads in the north band meets a via stack
of the M5 strap above it. No antenna violation was found, so the antenna round made no change.

The final stage (fill, extraction, GDS merge) took about 25 minutes. Its cell report::

   Macro                                    14   14084.93
   Tap cell                               6282     183.18
   Clock buffer                           2220     369.37
   Clock inverter                          308      25.65
   Clock gate cell                          34       8.92
   Timing Repair Buffer                  16894    1304.75
   Buffer                                 1601     163.59
   Inverter                               4170     183.88
   Sequential cell                        7707    2809.20
   Multi-Input combinational cell        33051    3398.25

which is 65,987 standard cells without fill and taps (scripts/cell_count.py), 57.8% of the core with the macros.

First whole sign-off
--------------------

``SIGNOFF_ARGS=--record scripts/signoff.sh`` ran every check on this layout at eight jobs in 35 minutes. It ended
in SIGNOFF FAIL, but every check that failed outright did so only because its pending row now had nothing to
excuse: gatesim, equiv, rtl, crossings, placement, macros, grid, antenna, drc, corners, clocks, sdc,
constrained and exceptions all passed on the routed layout. What was left open::

   structure    constant outputs axi_bresp[0], axi_rresp[0]
   routing      1 short: VDD to _21657_ on M3 at 134.909 139.590 um
   lvs          1 short: VDD to _21657_
   parasitics   16 of 66720 loaded nets have no or partial parasitics: scan_in[5], scan_in[6],
                scan_in[0]_buffered ...
   power, ir    the parasitics do not fit the layout (instance scan_in\[5\]_buffer:A not found)
   slack        setup/func/SS -34.1 ps, u_snoop.squash_line[33] to u_fetch_queue.fetch_rsp_data[231],
                73 endpoints, -0.97 ns in all; hold -56.7 ps at SS, scan_in[5] to
                u_fetch_queue.fetch_rsp_data[16]/SI, 4 to 6 endpoints at each corner
   electrical   slew: 54 pins over 0.32 ns at SS; worst clk_macro_mirror/A 0.532 ns,
                clk_macro_way3_delay_0/A 0.492 ns

DRC ran its deck on 87 of the die's 432 windows and found nothing beyond the 15 rules that stock blocks break too.
The own checks: the scan shift simulation on 6_final.v passed through all eight chains, the four-state reset
check passed, 65,987 cells and an SLVT share of 12.2% are inside their limits, and the floorplan script passed
everything but utilization (57.8% of the core on the final database, against 54 +/- 2 at placement). The clock
report stopped on a command that this OpenROAD no longer has (``sta::corners``) and was mended (``sta::scenes``);
run again on 6_final with the extracted SPEF at each corner it gives::

   group                    pins    min_ps   mean_ps    max_ps   skew_ps
   clk registers            7660     455.0     471.7     504.5      49.5
   cfg_clk registers          47     469.5     472.9     477.5       8.0
   clk macros                 14     374.7     400.8     423.7      49.0
   PASS macro lead: 70.8 ps
   PASS cfg_clk balance: 1.2 ps from clk

So the extracted macro branch is 70.8 ps early and spreads over 49 ps, well inside what the global-route
estimate (43.9 and 100.5 ps, cts-2) had feared, but its unbuffered feeds still break the slew limit.

Diagnosis
---------

* The short sits where the router left its last marker.
* The port buffers of the scan inputs were named after their ports (``scan_in[5]_buffer`` on net
  ``scan_in[5]_buffered``) by flow/cts_post.tcl. Sign-off does not match those names between the netlist and the
  extracted SPEF, so 16 nets had no parasitics and power and IR could not run at all.
* The hold misses are the paths from those ports straight into the first scan input of a chain, timed without
  the wires that their parasitics would add.
* The setup misses are the squash compare into the fetch response register, which the flow's global-route
  estimate had at +1.7 ps: extraction reads about 35 ps worse.
* The slew misses are the macro branch's long feeds from the root buffer (cts-2) and about 50 data pins on nets
  that the flow's repair had just under the limit.

Routing ECO
-----------

A first ECO stage ripped up ``_21657_`` on the filled database and ran detailed_route again. The router does not
work on the one net alone: its first pass visited the whole die again (38.7 minutes at eight threads beside the
sign-off run) and reported 259 markers, nearly all M1 and M2 spacing against the filler cells that were placed
after routing::

   Viol/Layer          M1     M2     M3     V3
   CutSpcTbl            0      0      0      2
   Metal Spacing       97    150      3      0
   Short                0      2      2      0
   eolKeepOut           0      0      3      0

Its second pass was heading for another 40 minutes, so it was stopped, and the stage now only renames the
scan-input buffers and nets (flow/eco.tcl). The short stays open. Rerouting it should start from the database
before fill (5_2_route.odb), with fill placed again after it.

Sign-off after the ECO stage
----------------------------

With the buffers renamed, ``make final`` ran again (about 10 minutes) and so did the whole sign-off (30 minutes at
ten jobs, ``SIGNOFF_ARGS=--record``). 21 checks passed, among them parasitics, power and IR, which had not run
before. The verdict line read FAIL only because the pending rows of power, IR and parasitics now had nothing to
excuse; those rows are gone. Static drop at the workload's activity, with the bumps as the only feed points::

   Total power      : 6.33e-02 W
   VDD  Worstcase IR drop: 5.28e-03 V   Percentage drop : 0.75 %
   VSS  Worstcase IR drop: 6.07e-03 V   Percentage drop : 0.87 %

.. image:: images/route-2_vss.png

The placed estimates of ir-3 (2.6% and 2.8%) toggled every net at half the clock rate and had each clock gate
drive its flops before the tree existed; the workload's own activity and the routed tree give about a third of
that, so the grid holds the 2.4% limit at virus power more than twice over. The worst VSS points are the mirror
macros' supply pins and the north band above the data macros.

Hold is now timed with the scan-input wires: two endpoints miss, -11.5 ps at SS and -14.9 ps at FF, both on
scan_in[3] into its chain's first flop (u_fetch_queue.g_entry[2].block_q[33]). Setup, slew, the short and LVS are
unchanged. The own checks passed except the floorplan script's utilization (57.8%): scan shift through all eight
chains on the renamed final netlist, the four-state reset check, the cell count, the SLVT share (12.2%), the
clock plan (macros 70.8 ps early, cfg_clk 1.2 ps from clk) and the outline.

=====================  ==================  ==================
figure                 first run           after the ECO stage
=====================  ==================  ==================
setup WNS, SS          -34.1 ps            -34.1 ps
hold WNS               -56.7 ps (SS)       -14.9 ps (FF)
nets without RC        16                  0
power                  not run             63.3 mW
IR drop VDD / VSS      not run             0.75% / 0.87%
slew misses, SS        54 pins             54 pins
router markers         1                   1
=====================  ==================  ==================
