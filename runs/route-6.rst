route-6: the whole sign-off under the outline goal, without dummy loads and with the wider ECO margins
====================================================================================================

The limits now hold the outline fixed at RTL freeze as a goal on the die area (40,700 to 40,820 um2). This run
is the first whole sign-off under them, and it carries the three flow changes that the thin margins and the
dummy loads of route-5 led to: the tree without the builder's dummy loads (cts-4), the ECO path swaps within 15
ps of setup and 10 ps of hold (eco-3), and the reroute session that also routes nets without a wire and says when
nothing was rerouted.

How it ran
----------

``make signoff FLOW_CORES=14 SIGNOFF_JOBS=14``, without ``--record``, ran once from 02:21 on 22 December 2026 in a
fresh clone of commit 4657ff3, whose build folder was the one that route-5 had left. make re-used the stages
whose inputs had not changed (synthesis, floorplan, global placement and detailed placement, with their stamps of
route-5) and rebuilt the clock tree and every stage after it, because flow/cts_pre.tcl had changed. The signoff
command then judged the final database against runs/signoff.csv of route-5.

::

   stage                 minutes
   synthesis to placement     re-used from route-5
   clock tree            21.1
   global routing        18.8     with its repair
   detailed routing      131.6    with the filler cells; 0 violations after six passes
   ECO stage             7.0      three sessions
   final stage           4.7
   signoff command       26.0     28 checks, 14 jobs
   own checks            6.5
   total                 3 h 37 min

The tree stage gave the same figures as variant nodummy of cts-4 at four threads, to the last digit (72.0 ps
macro lead, 1,003 hold buffers, setup +8.18 ps and hold +9.04 ps at the placement estimate).

ECO stage
---------

From 5_4_eco.log::

   == routed, extracted
   worst slack max -7.77
   worst slack min -14.24
   lead swaps: 38
   macro branch ahead of clk registers by 84.2 ps
   setup swap _79748_ AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L: u_fetch_queue.g_entry[5].block_q[73]$_DFF_P_/D -7.77 to 2.76 ps
   setup swap place10984 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL: u_fetch_queue.g_entry[5].block_q[73]$_DFF_P_/D 2.76 to 12.65 ps
   setup swap place10985 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL: u_fetch_queue.g_entry[5].block_q[73]$_DFF_P_/D 12.65 to 22.49 ps
   setup swaps: 7
   hold swap wire15926 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R: u_miss.g_entry[1].g_half[1].half_block[258]$_DFF_P_/SI 4.64 to 7.20 ps
   hold swap scan_in_4_buffer BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R: u_miss.g_entry[1].g_half[1].half_block[258]$_DFF_P_/SI 7.20 to 10.06 ps
   hold swaps: 41
   capture swaps: 0
   worst slack max 15.71
   worst slack min 10.06

The extraction read a setup miss of 7.8 ps on a fetch-queue block bit and a hold miss of 14.2 ps at
``u_data_way3_hi.u_macro/wd_in[89]``. The lead swaps, which moved way 3's clock earlier, took most of the hold
miss, and the path swaps took both checks past their new margins (the launching flop of wd_in[89] moved to RVT,
+4.3 to +12.4 ps). The reroute session then printed::

   router markers: 0, signal nets on them:
   nets without a wire: 0
   nothing was rerouted: the router left no marker and every net has its wire, so the ECO database stands

Whole sign-off
--------------

::

   PASS  slack        36 of 36 items passed, 336 s
   PASS  routing      5 of 5 items passed, 1048 s
   PASS  drc          3 of 3 items passed, 1145 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       20 of 21 items passed, 0 s
   SIGNOFF FAIL omolon_l1i (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but the record passed, the outline goal among them (40,739 um2). The one item of the record that
failed is the wire length::

   wire_length_um   5.9399e+05, recorded as 5.8065e+05 (within 1.16e+04)

The wire is 13.3 mm (2.3%) longer than route-5's. The extra wire is on the upper layers: M5 grew from 70,191 to
76,504 um and M7 from 12,380 to 16,839 um, while M2 to M4 and M6 moved by under 2 mm each. It was there before
detailed routing. Global routing started from the same placement with the new tree, needed 13 extra passes to
remove overflow against route-5's 9, and reported 702,534 um of wire against 685,644 um, with the demand on M5
and M7 up by 11% and 33%. The tree itself is the same as route-5's but for the dummy loads and 17 leaf-balance
buffers (cts-4), and the legalized placement after it had a shorter HPWL (462,289 against 462,920 um). The
cause is therefore the global router's overflow passes on the slightly changed netlist and placement of the tree
without dummy loads (commit 112a51a), not a longer tree. Slew repair after global routing also found more long
nets to split (209 slew violations and 386 buffers against 127 and 232).

The wire length stood as a pending row (signoff/pending) until the record was renewed with ``--record``, naming
commit 112a51a as the change that moved it (below).

Figures against route-5, both from the signoff command's report:

====================================  ===========================  ============================================
figure                                route-5                      route-6
====================================  ===========================  ============================================
setup, func SS                        +7.6 ps                      +15.7 ps (fill_set[0] to way 3 hi ce_in)
hold, worst (FF, both modes)          +1.8 ps                      +8.8 ps (scan_in[4] to half_block[258] SI)
hold, func SS                         +18.7 ps                     +24.4 ps
endpoints within 10 ps, setup SS      2                            0
endpoints within 10 ps, hold FF       41                           3
worst slew (SS)                       298.2 ps                     289.5 ps
standard cells, final                 55,015                       54,156
cell area                             7,512 um2                    7,421 um2
utilization, final                    55.9%                        55.6%
SLVT share                            14.8%                        14.8%
wire length                           580,651 um                   593,991 um
power at the workload                 63.09 mW                     62.57 mW
clock power                           4.95 mW                      4.30 mW
IR drop at virus power, VDD           0.77%                        0.75% (5.22 mV)
IR drop at virus power, VSS           0.86%                        0.86% (5.99 mV, at u_mirror_ways01)
clk insertion and skew (own, SS)      482.1 ps, 50.3 ps            478.5 ps, 52.8 ps
macro lead (own, SS)                  85.3 ps                      84.2 ps
clock skew (signoff), port skew       47.3 ps, 24.8 ps             52.7 ps, 20.1 ps
router markers, DRC                   0, 0 on 87 windows           0, 0 on 87 windows
====================================  ===========================  ============================================

The clock power fell by 0.65 mW with the dummy loads gone, a little less than the 1.0 mW that cts-4 counted on
route-5's layout, since the leaf balance added 17 buffers.

Own checks
----------

scripts/signoff.sh then ran the project's checks on the final database::

   PASS scan shift simulation: chains 0, 1, 2, 3, 4, 5, 6, 7 shift intact
   PASS x after reset: 14 control outputs known at the end of reset and 4 cycles after
   PASS utilization: 55.6% of the core (cells 7605 um2, macros 14085 um2, core 38996 um2; target 54% +/- 2)
   PASS cell count: 54156 standard cells, at most 96000
   PASS SLVT share: 14.8% of cells, at most 35%
   PASS macro lead: 84.2 ps
   PASS cfg_clk balance: -7.2 ps from clk
   8 passed, 1 failed

The one failed step is the signoff command's verdict.

Margins
-------

The thinnest setup margin is now +15.7 ps at func SS, from ``u_miss.fill_set[0]`` to the chip enable of
``u_data_way3_hi``, the farthest data macro from the miss unit. route-5's thinnest path, ``fill_cycle[3]`` to way 2's
wd_in[37], is no longer among the ten worst of its group. The thinnest hold margin is still the chain 4 scan
input at FF, now +8.8 ps, after the ECO moved its port buffer and repeater to RVT. Its cause stands as eco-3
found it: the scan_in pins stand at the south end of the west edge and chains 3 to 6 start in the north band,
126 um or more away. The margin report of the run, per mode, corner and check, with the ten worst endpoints of
every path group and the counts within 10 and 35 ps, follows.

.. include:: route-6-margins.txt
   :literal:

Record renewed
--------------

Once the cause above was written down (commit 30317ea), ``make signoff SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` ran
on commit eeaba4c in the same build folder. make re-used every stage and the hand-off views, so the signoff
command judged route-6's database again, now with the five planted faults and the five [[rebuilt]] views of the
hand-off set. It took about 73 minutes at four jobs, beside the planted reroute case and a CI rehearsal::

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed, 1311 s
   PASS  faults       5 of 5 items passed, 869 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/wire_length_um: nothing fails under the pending row omolon_l1i:record:wire_length_um: remove the row
           note: 19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL omolon_l1i (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

Its figures equal route-6's to the last digit. The record (runs/signoff.csv) now holds them: wire length
593,991 um, cell area 7,421.45 um2, power 62.571 mW, setup +15.711 ps and hold +8.786 ps. The pending row had
nothing left under it, so it was removed, and the record's one failure went with it.

Confirmation
------------

``make signoff SIGNOFF_JOBS=14`` then ran on commit 83de213, with the renewed record and no pending row. make
re-used every stage and the hand-off views, and the signoff command judged route-6's layout against the new
record::

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 643 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS omolon_l1i: 31 passed; not applicable: frozen, antenna, levels
   9 passed, 0 failed

The nine are the signoff command and the eight own checks, the margins report among them.

Not run
-------

In the first sign-off, the faults check had no entry in its commit (its entries landed in c2c1dc4), and no
[[rebuilt]] view was listed. The DRC deck ran on the default draw of 87 of 432 windows.
