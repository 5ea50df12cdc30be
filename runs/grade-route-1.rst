grade-route-1: release 2.0 from the placed trial to sign-off at 1 GHz
=====================================================================

grade-trial-1 had placed release 1.1's RTL at 1 GHz with the F2 hit 21.4 ps short on 14 endpoints, inside the
routing gate, so this run took that placement on unchanged: ``make grade-global-route``, then ``make
grade-final`` (detailed routing, the ECO stage, fill and GDS), ``make handoff-grade`` and the signoff command with
the grade's configuration. Every stage ran at the grade's pinned eight threads, on commit b8c09dd's flow (later
commits changed reports, checks and documents, not the stages' inputs).

Clock tree and global routing
-----------------------------

From the clock-tree hook, with the macro branch and the leaf balance of release 1.0's scripts::

   clk registers after leaf balance: 488.5 to 532.3 ps, mean 503.3, 1493 delay buffers
   cfg_clk: 15 delay buffers, registers -7.5 ps behind clk
   macro branch ahead of clk registers by 78.7 ps
   scan_reorder: chains of 1097, 1097, 1097, 1098, 1097, 1097, 1098, 47 flops by clock tree

With the tree in, the first repair pass met at -41.4 ps on the entries' block registers and then stalled at
-39.1 ps on u_data_way0_lo.u_macro/wd_in[112], a refill beat register's path into the data macros, which the
80 ps macro lead takes from. Repair ended at +0.2 ps with 1,080 hold buffers. Global routing left no overflow
(0 / 0 / 0 on every layer, 692,861 um), and its repair, aimed 35 ps above setup, ended at +23.4 ps with 67 more
hold buffers. The timing classes on the globally routed database (``make grade-place-report
REPORT_STAGE=5_1_grt``)::

   ==== failing endpoints (slow corner, ps)
   group                       < 0    < -50   < -100
   register_data                 0        0        0
   macro_inputs                  0        0        0
   outputs                       0        0        0

   ==== timing classes (slow corner, ps)
   squash_to_response         33.2  u_snoop.squash_line[37]$_DFFE_PP_/QN -> u_fetch_queue.fetch_rsp_data[3]$_DFF_P_/D
   f2_hit_to_block            31.7  u_lookup.f2_addr[29]$_DFFE_PP_/QN -> u_fetch_queue.g_entry[5].block_q[25]$_DFF_P_/D
   fill_set_to_data           34.3  u_miss.fill_set[3]$_DFFE_PP_/QN -> u_data_way0_lo.u_macro/ce_in
   flush_to_lookup           101.7  fetch_flush -> u_fetch_queue.lookup_addr[10]$_DFFE_PP_/D
   cache_enable_to_block      63.1  u_csr.cache_enable$_SDFFE_PN1P_/QN -> u_fetch_queue.g_entry[5].block_q[24]$_DFF_P_/D
   response_gate_enable       32.1  u_snoop.squash_line[32]$_DFFE_PP_/QN -> u_fetch_queue.u_response_gate.u_icg/ENA

Every class met with the tree in, so the routing gate was met without any class set aside, and no RTL change,
placement constraint or duplication was tried.

Detailed routing and the ECO stage
----------------------------------

The router needed five passes (26,387, 5,520, 4,420, 160 and 17 markers, then none) and 74 minutes, and left
587,079 um of wire and 700,304 vias. The ECO stage then read the extracted layout::

   == routed, extracted
   worst slack max -26.15
   worst slack min -7.66
   ...
   hold swaps: 45
   capture swaps: 8
   == after the swaps
   worst slack max 0.46
   worst slack min -1.13
   router markers: 0, signal nets on them:
   nothing was rerouted: the router left no marker and every net has its wire, so the ECO database stands

Extracted, setup was 26 ps short, about 50 ps below the +23.4 ps that global routing's estimate had given. The
stage's swaps between threshold-voltage flavours of one cell (macro clock lead first, then
paths within 15 ps of setup and 10 ps of hold, then capture flops) brought it to +0.46 ps. The last hold miss of
the stage's multi-corner session, -1.13 ps into core_reset_n, is one that sign-off, a corner at a time, does not
see. From the placed database to GDS the grade took 1 hour 54 minutes at eight threads, 2 hours 4 minutes from
synthesis.

Sign-off
--------

From ``signoff run signoff/omolon_l1i_1ghz.toml -j 8`` on the final database::

   PASS  slack        36 of 36 items passed, 147 s
   PASS  frozen       4 of 4 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 472 s
   PASS  ir           2 of 2 items passed, 1147 s
   PASS  drc          3 of 3 items passed, 1308 s
   ERROR rebuilt      1 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=73.605 period_ns=1 setup_slack_ns=0.000462 hold_slack_ns=0.000617 ...
   SIGNOFF FAIL omolon_l1i_1ghz (not signed off): 30 passed; failed: rebuilt, record; not applicable: antenna, levels

Only the two checks that need committed files failed: the hand-off set and the record did not exist yet. The
feed points that the grade's floorplan writes equal signoff/omolon_l1i.power.toml (the one rebuilt item that
could run), and the frozen check holds ports, pins, pin order and outline equal to release 1.0's final database.
The hand-off views were then written (``make handoff-grade``, the abstract check passing, the LEF byte for byte
release 1.0's) and committed with their manifest, and the whole sign-off ran again with ``--record`` inside
``SIGNOFF_RELEASES=2.0 SIGNOFF_ARGS=--record bash scripts/signoff.sh`` (see Verdict below).

Verdict
-------

From ``SIGNOFF_RELEASES=2.0 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 bash scripts/signoff.sh`` (the release 2.0 part
of ``make signoff``), after the hand-off set was committed::

   PASS  slack        36 of 36 items passed, 169 s
   PASS  frozen       4 of 4 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 746 s
   PASS  rebuilt      13 of 13 items passed, 3 s
   PASS  faults       1 of 1 items passed, 224 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS omolon_l1i_1ghz: 31 passed; not applicable: antenna, levels, record
   === grade-rtl-equiv: PASS
   PASS macro lead: 87.6 ps
   PASS timing model at slow, fast
   13 passed, 0 failed

Every figure equalled the first run's to the last digit. The RTL equality proof passed by induction on all
9,804 points, and the planted late cache_enable was caught by the faults check. The own steps were the scan
shift simulation through all eight chains of the final netlist, the four-state reset check on the grade's RTL,
the floorplan and scan targets, the cell count (54,775), the SLVT share (16.0%), the clock report, both pairs of
timing models, the port budgets, the IR map, the manifest of the 18 views and the margin report. Releases 1.0 and
1.1 were judged in the same build just before, by the same scripts/signoff.sh (SIGNOFF_RELEASES="1.0 1.1"): release 1.0 SIGNOFF PASS (31
checks) and release 1.1 SIGNOFF OPEN on its equivalence tool row, 24 own steps passed.

Last, ``signoff run signoff/omolon_l1i_1ghz.toml --release -j 10 --out build/signoff/grade-release`` judged
the same layout with the release bars, which let nothing stand open and compare the record::

   PASS  faults       1 of 1 items passed, 225 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS omolon_l1i_1ghz: 32 passed; not applicable: antenna, levels

It took 19 minutes 34 seconds. Then ``signoff run signoff/omolon_l1i_1ghz.toml --only drc --seed N`` ran on
the same GDS for seeds 2, 3 and 4, each with its own ``--out``, three at a time beside other runs::

   seed 2   PASS  drc   3 of 3 items passed, 1485 s   101,013 markers in stock rules, not judged
   seed 3   PASS  drc   3 of 3 items passed, 1441 s   100,840 markers in stock rules, not judged
   seed 4   PASS  drc   3 of 3 items passed, 1455 s    99,041 markers in stock rules, not judged

Each draw covers 87 of the die's 432 windows. The windows that no draw picked were not run.

Clean rebuild of the grade
--------------------------

A fresh clone of commit 1776122 with an empty build folder then ran ``make grade-final handoff-grade`` (1 hour
56 minutes at eight threads). Its logs repeat this run's to the digit (26,387 markers after the router's first
pass, ``worst slack max 0.46`` and ``worst slack min -1.13`` after the ECO stage's swaps). Its hand-off step
stopped at the abstract check, which read the grade's feed points before any target had written them::

   FAIL inputs: POWER_TOML (/work/rel20/build/grade/omolon_l1i.power.toml) cannot be read

In this run's build the file had been written by hand before. handoff-grade now makes grade-power-sources first
(commit 9a41a31). With that, the clone wrote the feed points, equal to signoff/omolon_l1i.power.toml, passed the
abstract check, and ``make check-manifest HANDOFF_MANIFEST=handoff/release-2.0/MANIFEST
HANDOFF_DIR=build/handoff-grade`` gave::

   PASS manifest handoff/release-2.0/MANIFEST: 18 views match their size and sha256

So the clean build gives the same GDS, SPEF, netlists, Liberty models, SDCs and scan chains byte for byte. The
signoff command was not run on the clone, since its [frozen] check needs release 1.0's final database, which the
clone had not built.

Before and after
----------------

Release 1.1's figures are those of run eco-log-2, which release-1-1 rebuilt to the last digit; release 2.0's are
this run's. Figures that rest on the typical-only fakeram views or on the specification's macro powers are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (eco-log-2, 850 MHz)
     - release 2.0 (grade-route-1, 1 GHz)
   * - setup, func, SS / TT / FF (ps)
     - +10.0 / +203.8 / +269.5
     - +0.5 / +153.0 / +224.0
   * - setup, shift, SS / TT / FF (ps)
     - +5066.1 / +5281.1 / +5399.0
     - +5113.5 / +5339.9 / +5453.6
   * - hold, func and shift, SS / TT / FF (ps)
     - +15.0 / +10.5 / +6.0
     - +23.3 / +13.5 / +0.6
   * - endpoints within 35 ps of setup at SS
     - 21
     - 187
   * - worst, register to register (clk)
     - +16.9, squash_line[10] to fetch_rsp_data[109]
     - +0.5, squash_line[29] to fetch_rsp_data[82]
   * - worst, register to macro
     - +10.0, fill_set[0] to way 3's chip enable
     - +17.5, fill_set[0] to way 3's chip enable
   * - worst, macro to register
     - +111.7
     - +104.7, tag_ways23 read to error_lookup_registered[9]
   * - worst, input to register
     - +32.0, fetch_flush to lookup_addr[32]
     - +48.5, refill_data[48] to beat_data[48]
   * - worst, register to output
     - +105.2, to scan_out[3]
     - +100.0, to scan_out[1]
   * - worst, cfg_clk to clk
     - +138.3, cache_enable to an entry's block register
     - +92.2, cache_enable to an entry's waiting flag
   * - worst, other (clock-gate enables)
     - +91.0, squash_line[15] to the response gate
     - +32.4, refill_valid to the miss unit's pin gate
   * - clock skew, clk, SS (ps)
     - 52.7
     - 50.7
   * - clk insertion at SS (ps)
     - 447.4
     - 459.1
   * - macro lead (ps)
     - 84.6
     - 87.6
   * - clock slew, worst (ps)
     - 43.7
     - 43.0
   * - IR drop, worst rail at virus power
     - 5.997 mV (0.86%), VSS
     - 7.019 mV (1.00%), VSS
   * - SLVT share
     - 14.7%
     - 16.0%
   * - cells, final layout
     - 54,674
     - 54,775
   * - cell area (um2)
     - 7,470.78
     - 7,467.60
   * - wire length (um)
     - 604,565
     - 587,079
   * - power at the workload, typical (mW)
     - 62.722
     - 73.605

Setup and hold both met with less than 1 ps to spare at the slow and fast corners, so release 2.0 has no margin
of its own beyond the 35 ps and 10 ps of uncertainty that the limits put in every check. Power rose by 10.9 mW,
of which about 7.7 mW are the macros' scaled loads and the rest the logic's dynamic power at the faster clock. The
IR drop rose with it, from 0.86% to 1.00% of 0.7 V on VSS, at the same place beside the mirror macros.

What was not run
----------------

A clean clone rebuilt release 2.0 alone, as above, but ``make signoff`` did not run as one command, with or
without ``--release``. The grade's stages were made one by one in a build whose release 1.0 and 1.1 stages
came from earlier runs, and the three configurations were judged by scripts/signoff.sh in two parts (releases
1.0 and 1.1, then 2.0). The DRC check ran on four draws of 87 windows each (the default and seeds 2 to 4), not
on the whole die.
