eco-1: the ECO stage on route-3, hold closed by flavour swaps, and the whole sign-off twice
=========================================================================================

These runs start from the routed database of route-3 (``5_2_route.odb``) and redo only the ECO stage, fill, the
GDS and the whole sign-off. The router did not run again until the last section.

The two-session ECO, signed off
-------------------------------

``SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record scripts/signoff.sh`` on the database of commit 4776068, whose ECO stage
extracts in a session of its own. The router's patch shapes are back, and with them DRC and most of the routing
check::

   FAIL  drc          3 of 4 items passed: nothing fails under the pending row omolon_l1i:drc: remove the row
         note: 100681 markers lie in 15 rules that stock blocks break too, and are not judged
   OPEN  routing      3 of 7 items passed: Metal_Spacing/M3 2 (VDD and _21657_, VSS and net14128),
                      Short/M2 1 (_44430_ and _44769_), Short/M3 1 (VDD and net14511)
   OPEN  lvs          2 shorts: VDD to net14511, _44430_ to _44769_
   OPEN  slack        hold -4.05 ps at FF in both modes, 3 endpoints
   SIGNOFF FAIL omolon_l1i (not signed off): 24 passed; failed: drc; open: routing, lvs, slack

The 34,000 min-area, corner-spacing and end-of-line markers of route-3 are gone, and the deck finds nothing beyond
a stock block's rules on its 87 windows. What is left of routing and LVS are the router's own four markers.

The project's own checks ran on the same database. The scan shift simulation passed through all eight chains
(9,949 scan-out bits compared), and so did the reset, cell count, SLVT and outline checks. The clock report,
run on route-3 for the first time, failed::

   clk registers            7660     463.4     480.6     509.4      46.0
   clk macros                 14     399.6     426.8     449.1      49.6
   FAIL macro lead: 53.9 ps, outside 60 to 100 ps

The feed repeaters that cts-2 put on the macro branch came out slower once routed than the tree builder had
estimated, most of all on the long feeds to way 2, way 3 and the middle macros (424 to 449 ps against 400 for
way 0).

Hold at FF
----------

The three hold misses all start at a scan flop of the LVT flavour::

   u_miss.g_entry[0].g_half[1].half_block[217]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     278.16
   _51337_/Y (NAND2x1_ASAP7_75t_R)                                                   285.47
   _51338_/Y (OA21x2_ASAP7_75t_R)                                                    296.33
   _51342_/Y (AO21x2_ASAP7_75t_R)                                                    320.09
   u_data_way3_hi.u_macro/wd_in[89] (fakeram_256x128)                                325.67
   clk_macro_way3/Y ... u_data_way3_hi.u_macro/clk                                   269.71
   library hold time                                                                  50.00
   slack                                                                              -4.05

The gates are RVT already, but the launching flop is not, and the macro's clock arrives 26 ps after the flop's,
where the plan wants it about 80 ps before. Both are flavour swaps, which need no new wire. Tried one at a time on
the extracted database (worst hold over the design, then the three endpoints)::

   swap                                         hold     wd_in[89]  wd_in[87]  SI
   none                                         -4.05    -4.05      -1.86      -0.98
   half_block[217] SDFHx1 L to R                -1.86    +3.72      -1.86      -0.98
   half_block[215] SDFHx1 L to R                -4.05    -4.05      +5.41      -0.98
   block_q[41] SDFHx1 L to R                    -4.05    -4.05      -1.86      +7.05
   clk_macro_way3 BUFx8 L to SL                 -1.06    -1.06      +1.14      -0.98
   clk_macro_way3_delay_0 to _3 L to SL, each   -2.83 to -3.19

Setup stayed at +6.78 ps in every case. The ECO stage (commit d37a205) now takes the launching flop as the last
candidate of a hold swap, and a new step swaps the buffers of each macro's own clock branch, delay cells first,
to the faster flavour while that macro arrives less than 80 ps ahead of the clk registers. Every swap must keep
setup and hold above 5 ps or above their worst before it, and a hold swap must not worsen the total negative
hold slack. The stage made 37 swaps on the macro branch, 3 for setup and 4 for hold::

   lead swap clk_macro_way3_feed_5 BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL: u_data_way3_hi.u_macro/clk 407.4 to 400.4 ps
   lead swap clk_macro_way3 BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL: u_data_way3_lo.u_macro/clk 400.7 to 391.2 ps
   hold swap u_fetch_queue.g_entry[7].block_q[41]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R: u_miss.g_entry[1].g_half[1].half_block[8]$_DFF_P_/SI -0.98 to 7.05 ps
   worst slack max 6.78
   worst slack min 5.30

The macro swaps alone took both write-data misses out, so the refill-buffer flops were left as they were.

Whole sign-off of commit d37a205
--------------------------------

The same command on the new database::

   FAIL  slack        36 of 37 items passed: nothing fails under the pending row omolon_l1i:slack: remove the row
   FAIL  drc          3 of 4 items passed: nothing fails under the pending row omolon_l1i:drc: remove the row
   OPEN  routing      3 of 7 items passed (the same four router markers)
   OPEN  lvs          6 of 7 items passed (the same two shorts)
   SIGNOFF FAIL omolon_l1i (not signed off): 24 passed; failed: drc, slack; open: routing, lvs
   figures: ... power_mw=63.079 period_ns=1.176 setup_slack_ns=0.006777 hold_slack_ns=0.004585 ...

   PASS macro lead: 90.3 ps
   PASS SLVT share: 13.6% of cells, at most 35%
   FAIL utilization: 57.1% of the core (cells 8173 um2, macros 14085 um2, core 38996 um2; target 54% +/- 2)

Setup and hold now pass in both modes at both corners, and the slack and DRC rows came out of signoff/pending.
Static drop at the workload's activity is 0.75% on VDD and 0.86% on VSS (5.28 and 6.02 mV of 0.7 V), 0.94% and
1.08% at 1.25 times.

==========================  ==================  ==================  ==================
figure                      route-3             two-session ECO     ECO of d37a205
==========================  ==================  ==================  ==================
setup WNS, SS (sign-off)    +6.8 ps             +6.8 ps             +6.8 ps
hold WNS, FF (sign-off)     -4.05 ps            -4.05 ps            +4.59 ps
macro lead                  not measured        53.9 ps             90.3 ps
spread between macros       not measured        49.6 ps             34.1 ps
router markers              4                   4                   4
DRC rules over stock        6                   0                   0
SLVT share                  13.5%               13.5%               13.6%
power                       63.0 mW             63.0 mW             63.1 mW
IR drop VDD / VSS           0.74% / 0.86%       0.74% / 0.86%       0.75% / 0.86%
==========================  ==================  ==================  ==================

The router's markers
--------------------

The four markers are the router's, not the ECO's, so they need the router again. A third session of the ECO stage
was tried: it read the ECO database, removed the fillers, took the nets named in the route stage's marker report
(``net14128``, ``_21657_``, ``_44430_``, ``_44769_``, ``net14511``), destroyed their wires, and ran
``detailed_route`` with the route stage's settings (six passes) at twelve threads. The router read the existing
wires and the 625,706 stored guides and kept the total wire length at 555,347 um, but its own first pass over the
whole die left violations that the next passes did not clear::

   pass   minutes   violations after it
   0      29.0      283   (M1 spacing 74, M2 spacing 157, shorts 20, ...)
   1      29.0      234   (M1 spacing 74, M2 spacing 156, M3 2, short 1, ...)
   2       8.0      232   (M1 spacing 74, M2 spacing 156, M3 1, short 1)

   [INFO DRT-0267] cpu time = 04:37:25, elapsed time = 00:28:57, memory = 26105.42 (MB), peak = 29094.45 (MB)

A scratch run of the same session at four threads on the database of commit 4776068 gave the same 283 after its
first pass, so the new swaps are not the cause. The M1 and M2 spacing markers appeared in regions where no wire
had been destroyed and stayed at 74 and 156 through two passes, which points at the router's treatment of the
wires that it read back, its patches most likely, and not at the five nets. With 232
markers against the 4 it set out to remove, the run was stopped in its third pass, the step was taken out of the
stage again, and the database of commit d37a205 stands.

A second scratch run, with the routing layers set as at global routing and a marker report after each pass,
settled the cause. It gave the same counts (283 after the first pass, 234 after the second), so the layers were
not it, and the report puts 232 of the 234 markers on M1 and M2 spacing between clock nets and their neighbours::

   violation type: Metal Spacing
      srcs: net:delaynet_10_clk net:VSS
      bbox = (112.3380, 104.7690) - (112.3740, 104.7870) on Layer M1

   92  clknet_N_u_snoop.g_queue[N].entry_clk       23  delaynet_N_clk
   30  u_snoop.g_queue[N].entry_clk                20  clknet_N_u_fetch_queue.g_entry[N].block_clk
   23  u_fetch_queue.g_entry[N].block_clk          10  clknet_N_u_miss.g_entry[N].g_half[N].half_clk

These are the clock nets that carry the tree builder's non-default rule of double spacing. Read back from the
database, their wires break that rule next to cell pins, where the first route had kept the kit's own spacing,
and sign-off's routing check holds such nets to the kit's spacing as well. The router's four markers remain open under routing and
LVS in signoff/pending.

Static drop on VSS at the workload's activity (``make ir-map`` on this run's sign-off), worst at the mirror
macros in the north-east corner:

.. image:: images/eco-1_vss.png
