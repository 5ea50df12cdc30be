route-3: the next clock tree routed, a metal-free ECO, and the whole sign-off
=============================================================================

The base variant was taken from the clock tree and global routing of cts-2 (feed repeaters on the macro branch,
delay cells for hold, 35 ps setup and 20% slew margins at global routing) through detailed routing, the ECO stage,
fill and the GDS, and the whole sign-off ran on the result. ``make route`` ran at twelve threads under the same
router settings as route-2 (six passes, one antenna round).

Detailed routing
----------------

::

   pass   minutes   violations after it
   0      36.2      24,637
   1      43.4       4,685
   2      34.2       3,682
   3      20.9          90
   4       2.4           7
   5       0.5           4
   6       0.4           4

   [INFO DRT-0267] cpu time = 21:47:27, elapsed time = 02:18:01, memory = 24001.57 (MB), peak = 28798.57 (MB)
   [INFO ANT-0002] Found 0 net violations.

Four markers are left: two M3 spacing markers against a supply (``net14128`` to VSS, and ``_21657_`` to VDD at
the same place as in route-2), an M3 short between ``net14511`` and VDD, and an M2 short between ``_44430_`` and
``_44769_``. The ``_21657_`` marker has now survived two full routes, so it is a fixed conflict between one of the
net's pins in the north band and the via stack of the M5 strap above it, not bad luck of the router.

Extracted on the routed database with the platform's via resistances (below), the layout read::

   worst slack max -8.23     (u_fetch_queue.fetch_rsp_data[136], one endpoint)
   worst slack min -4.05     (u_data_way3_hi.u_macro/wd_in[89])
   no slew or capacitance violations

against -34.1 ps, -15.9 ps and 54 slew pins on route-2. The repeaters on the macro feeds and the repair margins
at global routing did what cts-2 meant them to do.

A buffering ECO that broke the router
-------------------------------------

The ECO stage was first written to repair slew, hold and setup with buffers on the extracted layout, legalize only
the changed cells, and route the changed nets. Tried through the repair on route-2's database, it brought setup
from -34.1 to +8.0 ps and hold from -15.9 to +5.2 ps (changed nets estimated from their global routes). On
route-3's database it added 6 slew buffers, 11 hold buffers and 9 resizes, but its detailed routing broke down::

   Completing 30% with 960937 violations.
   Error: checkConnectivity break, net refill_data[67]
   make[1]: *** [/opt/orfs/flow/Makefile:839: run] Error 139

with 1,464 such connectivity errors, on nets that the repair had not touched, before the router crashed. Two
things had happened to the database before the router ran. The repair ran between ``global_route
-start_incremental`` and ``-end_incremental``, and on route-2's database the same sequence had doubled every guide
of 296 of 1,745 sampled nets. And the stage had extracted the database in the same session, which drops the
router's patch shapes (see the sign-off below), so the router met thousands of min-area and enclosure gaps at
once. Which of the two broke it was not settled in the session.

The metal-free ECO
------------------

The stage (flow/eco.tcl) now changes no wire. It renames the scan-input buffers as before, writes the kit's via
resistances into the database (the technology LEF gives the cut layers none, so extraction had counted every via
as a short; the final SPEF and the hand-off views now count them too), extracts, and swaps cells between flavours
of the same footprint: on each path within 5 ps of a setup miss, cells move to the next faster flavour, and on
each path within 5 ps of a hold miss to the next slower one, walking back from the endpoint, as long as the swap
helps and the other check's worst slack stays above its margin. repair_timing was first used for the setup
swaps, but it dropped the wires of the four nets around the two cells it swapped (``net11385`` and three more),
which sign-off's parasitics check found as nets without parasitics. The stage now swaps with ``replace_cell`` and
stops with an error if any net loses its wire.

::

   setup swap place11055 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL: u_fetch_queue.fetch_rsp_data[136]$_DFF_P_/D -8.23 to 6.78 ps
   setup swap place11039 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL: u_fetch_queue.fetch_rsp_data[123]$_DFF_P_/D 0.89 to 6.91 ps
   setup swap place10774 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL: u_fetch_queue.fetch_rsp_data[87]$_DFF_P_/D 4.90 to 16.50 ps
   hold swap input67 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R: u_fetch_queue.g_entry[9].addr_q[39]$_DFFE_PP_/D 2.98 to 8.62 ps
   hold swap _53659_ AND2x2_ASAP7_75t_SL to AND2x2_ASAP7_75t_L: u_tag_ways23.u_macro/wd_in[59] 3.79 to 6.61 ps
   hold swap _53343_ AND2x2_ASAP7_75t_SL to AND2x2_ASAP7_75t_L: u_tag_ways23.u_macro/wd_in[27] 3.87 to 6.67 ps

The three hold misses (u_data_way3_hi.u_macro/wd_in[89] and [87] from the refill buffer, and one scan input) run
through cells that are RVT already (AO21x2, OA21x2 and NAND2x1 in the write-data path, HB4xp67 on the scan path),
so no swap can slow them further, and they stay at -4.05, -1.86 and -0.98 ps.

Whole sign-off
--------------

``SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record scripts/signoff.sh`` on commit f05a101 (runs/signoff.csv). The checks
that finished in the session::

   PASS  lock placement design size structure grid bench coverage equiv crossings macros parasitics
         corners gatesim power rtl ir mutants exceptions clocks constrained sdc
   FAIL  electrical   only because its pending row had nothing left to excuse
   OPEN  slack        hold/func/FF and hold/shift/FF: -0.004048 ns, ...half_block[217]/QN to
                      u_data_way3_hi.u_macro/wd_in[89]; 3 of 16992 endpoints miss, by 0.006879 ns in all
   OPEN  lvs          2 shorts: VDD to net14511, _44430_ to _44769_; 11 wires, vias or pins of the database
                      missing from the GDS, on M2 at 56.994 90.837 um and 10 more places
   FAIL  drc          V1.M2.EN.2 22289, M3.S.6 2610, M2.S.6 449, V1.S.3 21, M4.S.2 4, M2.S.2 3, on 87 of
                      432 windows; rules that stock blocks have none of

   OPEN  routing      3 of 23 items passed: the two shorts and two spacing markers of the router, and
                      Min_Area M2 21783, M3 1662, M4 1743, M5 868, M6 44, Corner_Spacing M2 811,
                      M3 5510, M4 1619, M5 98, M6 2, and a few end-of-line markers
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   SIGNOFF FAIL omolon_l1i (not signed off): 23 passed; failed: drc, electrical; open: routing, lvs, slack

The project's own checks in scripts/signoff.sh had not reported when this record was written. The floorplan
script, the cell count and the SLVT share were run on 6_final.odb by hand::

   FAIL utilization: 57.1% of the core (cells 8173 um2, macros 14085 um2, core 38996 um2; target 54% +/- 2)
   PASS cell count: 59816 standard cells, at most 96000
   PASS SLVT share: 13.5% of cells, at most 35%

Static drop at the workload's activity::

   Total power      : 6.30e-02 W
   VDD  Worstcase IR drop: 5.21e-03 V   Percentage drop : 0.74 %
   VSS  Worstcase IR drop: 6.02e-03 V   Percentage drop : 0.86 %

The routing note names the cause of the new routing and DRC markers. The ECO stage extracts the routed database
and then writes it, and ``extract_parasitics`` drops the router's patch shapes, the small pieces of metal that
meet minimum area and enclosure. route-2's ECO stage did not extract, and its layout passed the DRC deck on its
windows. KLayout's merge of the routed DEF also warned nine times that it joined M2 paths because of
short-edged segments, for example::

   Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0),
   first point 611460,495108) (line=626394, cell=, file=6_final.def)

at the places where LVS and DRC find M2 shapes of the database missing from the GDS (152.86 um, 123.78 um, in DEF
units of 4,000 per um), most likely the same lost patches. Setup, slew and the IR drop do not depend on the patches.

After the run, the ECO stage was split in two sessions: the first extracts and writes the SPEF, and its database
is thrown away; the second reads the routed database, renames, reads that SPEF, swaps and fills. Run again, it
made the same six swaps with the same slacks, and its database holds the same wire shapes as the routed one in
a sample of every tenth net (decoded with dbWireDecoder)::

   routed database (5_2_route.odb)     ops: 0 139209 4 195900 7 70838 8 10458 5 1222 11 90
   ECO database, two sessions          ops: 0 139209 4 195900 7 70838 8 10458 5 1222 11 90
   an extracted database (route-2)     ops: 0 6660 4 78257 9 22705 7 74722 1 9282 5 1131 2 178 10 77 11 19

where opcode 8 is a patch rectangle. After the final stage, ``signoff run --only routing,drc,lvs`` ran on the new
database. LVS now fails only on the two shorts of the router (6 of 7 items pass; the 11 M2 shapes are back in the
GDS). The routing and DRC checks had not finished when the session ended and were stopped, so the lost markers
are not yet shown to be gone from them.

==========================  ==================  ==================
figure                      route-2             route-3
==========================  ==================  ==================
setup WNS, SS (sign-off)    -34.1 ps            +6.8 ps
hold WNS                    -14.9 ps (FF)       -4.05 ps (FF)
slew misses, SS             54 pins             0
router markers              1                   4
DRC rules over stock        0                   6
cells, final layout         65,987              59,816
utilization, final          57.8%               57.1%
SLVT share                  12.2%               13.5%
power                       63.3 mW             63.0 mW
IR drop VDD / VSS           0.75% / 0.87%       0.74% / 0.86%
==========================  ==================  ==================
