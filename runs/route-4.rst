route-4: the reordered chains routed, the ECO stage, and the whole sign-off
==========================================================================

Variant ``reorder`` (commit 6d9e1b9, the tree and global routing of cts-3) was taken through detailed routing at
14 threads, the ECO stage and the final stage, and then through scripts/signoff.sh.

Detailed routing
----------------

::

   pass   violations after it          base (route-3)
   0      26,000                       24,637
   1       4,959                        4,685
   2       4,151                        3,682
   3         122                           90
   4          20                            7
   5           1                            4
   6           1                            4
   Viol/Layer M3: Metal Spacing 1
   Total wire length = 580664 um.
   Elapsed time: 2:23:00 at 14 threads; peak memory 30.7 GB

The one marker left is M3 spacing between VDD and the clock net
``clknet_0_u_miss.g_entry[1].g_half[0].half_clk`` at (116.0, 106.6). The wire length is 25 mm longer than
base's 555,347 um, about what the longer chain links added at global routing.

ECO stage
---------

The extraction and the swaps ran as in eco-2::

   == routed, extracted
   worst slack max 10.59
   worst slack min 1.53
   lead swaps: 38
   setup swaps: 0
   hold swaps: 3
   macro branch ahead of clk registers by 90.9 ps
   == after the swaps
   worst slack max 10.72
   worst slack min 5.28

The extracted timing also showed 14 load pins of one net over the kit's 320 ps slew limit, all on net13391
(driver place13393, a BUFx10 with 41 loads in the valid-bit logic of l1i_state), at up to 346.9 ps. The ECO stage
has no slew step, so it stands. base's ECO report showed no slew over the limit, on the same placement.

The reroute of the marker's net stopped in its first pass, at 14 threads and again at 12, on a pin about 24 um
from the marker::

   router markers: 1, signal nets on them: {clknet_0_u_miss.g_entry\[1\].g_half\[0\].half_clk}
   [ERROR DRT-1231] Pin u_fetch_queue.g_entry\[9\].block_q\[92\]$_DFF_P_/SE does not have access point

Pin access itself had reported no pin without an access point (``#stdCellPinNoAp = 0``). The cause was not
found in this session. flow/eco_reroute.tcl (commit edb2285) now catches the router's error, logs it and keeps
the swapped database with its marker. That is the database the final stage read here. It was copied by hand
in the way the new script does, so that the ECO stage did not have to run a third time.

Whole sign-off
--------------

``FLOW_VARIANT=reorder SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record scripts/signoff.sh`` ran with two rows in
signoff/pending, one for the router's marker and one for the slew. The routing check passed, so its row had
nothing to excuse and failed the run::

   OPEN  electrical   7 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  routing      5 of 6 items passed
         fail pending/*: nothing fails under the pending row omolon_l1i:routing: remove the row
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed
         note: the deck ran on 87 of the die's 432 windows; --seed draws others
   figures: ... cell_area_um2=7491.5 wire_length_um=5.8066e+05 power_mw=63.078 setup_slack_ns=0.010719 hold_slack_ns=0.005419 ...
   SIGNOFF FAIL omolon_l1i (not signed off): 26 passed; failed: routing; open: electrical

Every one of the project's own checks in the same script passed::

   PASS scan shift simulation: chains 0, 1, 2, 3, 4, 5, 6, 7 shift intact
   PASS x after reset: 14 control outputs known at the end of reset and 4 cycles after
   PASS utilization: 55.8% of the core (cells 7675 um2, macros 14085 um2, core 38996 um2; target 54% +/- 2)
   PASS scan_chains: 8 chains of 1094, 1094, 1094, 1095, 1094, 1094, 1095, 47 flops
   PASS cell count: 54883 standard cells, at most 96000
   PASS SLVT share: 14.7% of cells, at most 35%
   PASS macro lead: 90.9 ps
   PASS cfg_clk balance: -2.9 ps from clk
   FIGURE clk_skew_ps 50.5
   FIGURE clk_insertion_ps 481.2
   FIGURE macro_skew_ps 37.6

with the outline passing as well. The routing row was taken out and the signoff command ran again on the same
layout (``signoff run signoff/omolon_l1i.toml -j 14 -D variant=reorder --record``)::


   OPEN  electrical   7 of 13 items passed
         slew/func/SS: 14 pins over; worst _54419_/B 0.3372 ns (at most 0.32)
         slew/func/FF: 14 pins over; worst _54419_/B 0.3469 ns (at most 0.32)
         (the same 14 pins at TT and in shift; capacitance passes at every corner)
   PASS  ir           drop/VDD 0.77871 % (at most 2.4), 5.45 mV; drop/VSS 0.85986 % (at most 2.4), 6.02 mV
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN omolon_l1i (not signed off): 27 passed; open: electrical

=========================================  ==============  ==============
figure                                     eco-2           route-4
=========================================  ==============  ==============
cells in the final layout                  59,816          54,883
utilization, final                         57.1%           55.8%
wire length (signoff)                      555,347 um      580,660 um
setup slack, extracted                     +6.7 ps         +10.7 ps
hold slack, extracted                      +4.7 ps         +5.4 ps
power at the workload's activity           63.08 mW        63.08 mW
static drop VDD / VSS at virus power       0.75 / 0.86%    0.78 / 0.86%
SLVT share                                 13.6%           14.7%
clk skew / macro lead (SS, extracted)      45.9 / 90.7 ps  50.5 / 90.9 ps
router markers left                        0               1
signoff verdict                            PASS            OPEN (slew)
=========================================  ==============  ==============

The reorder removed 4,933 cells and brought the final layout within the 54% +/- 2 band, and every own check
passes. Two things are open. The slew on net13391 needs a step in the ECO stage (a stronger flavour or size of
place13393, or a split of its loads). The router's error in the reroute needs a diagnosis; the one marker it left
is held by the router to the clock rule's double spacing, which the signoff routing check does not apply. The
hand-off views and the IR map were not written again from this layout, and the stages ran one by one rather
than as one ``make signoff`` from a clean checkout.
