route-5: make signoff from an empty build folder, with the slew margin and the capture-flop swap
================================================================================================

route-4 left one item open, the slew of 14 load pins of net13391 (runs/route-4.rst). This run answers it at
global routing, and it is also the first ``make signoff`` that built every stage from an empty build folder in
one command.

How it ran
----------

``make signoff FLOW_CORES=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` ran once, from 20:44 on 21 December 2026,
on a checkout of commit 3633374 with an empty build folder and no uncommitted change to any file that the flow or
the sign-off reads. make built every stage from synthesis to the GDS, then scripts/signoff.sh ran the signoff
command and the own checks. No database was copied by hand.

::

   stage                 minutes
   synthesis               4.8
   floorplan               2.3
   placement              16.3     HPWL after global placement 384,637,627, as in route-4
   clock tree             23.4
   global routing         14.3     with its repair
   detailed routing      129.5     with the filler cells
   ECO stage               8.5
   final stage             4.6
   signoff command        38.3     28 checks, 14 jobs
   own checks                      after the signoff command

Placement reached the same HPWL after global placement as route-4, and the tree stage inserted 1,014 hold
buffers, as in cts-3, on whose tree route-4 was routed. The first input that differs from route-4 is the slew
margin at global routing.

An earlier attempt, in a fresh clone with an empty home folder, went from commit a4d5ca9 through 269bf79 to
3633374 with make re-using the stages that had not changed. Its machine was shut down during its last sign-off
run, and its build folder was lost with it. Its figures for global routing, detailed routing and the ECO stage's
first session agree with this run's; they led to commit 3633374 (below).

Slew at global routing
----------------------

In route-4 the slew of net13391 was 252 ps at the global-route estimate and 347 ps extracted. Its detailed
route was 137 um long and went between M2 and M3 through 132 vias. Its wire capacitance was 26.6 fF extracted
against 24.1 fF estimated, so most of the difference was resistance. Over every load pin whose
estimated slew was above 150 ps, the extracted slew was 1.01 times the estimate at the median, 1.26 at one pin in
a hundred and 1.37 at one in a thousand. The repair after global routing had aimed 20% under the 320 ps limit,
which covers one pin in a hundred but not one in a thousand, so the margin went to 30%::

   repair_design -verbose -slew_margin 30
   [INFO RSZ-0034] Found 127 slew violations.
   [INFO RSZ-0039] Resized 7 instances.
   [INFO RSZ-0038] Inserted 232 buffers in 121 nets.
   repair_timing: 370 endpoints within the 35 ps setup margin, 21 buffers, 53 cells resized;
                  71 hold endpoints, 62 hold buffers; overflow 0

With the 20% margin route-4 had split 52 nets with 98 buffers at this step.

Detailed routing
----------------

::

   pass   minutes   violations after it    route-4
   0      33.8      26,194                 26,000
   1      35.9       5,154                  4,959
   2      30.0       4,146                  4,151
   3      18.8         151                    122
   4       5.3           1                     20
   5       0.0           0                      1
   Total wire length = 580651 um.
   Elapsed time: 2:08:51[h:]min:sec. ... Peak memory: 30122080KB.      (14 threads)

The lost attempt's router, on the same inputs, gave the same violation counts after every pass.

The router left no marker, so the reroute session of the ECO stage had nothing to do, and the DRT-1231 stop of
route-4 did not come up.

ECO stage
---------

The extraction read setup +14.7 ps and hold -8.6 ps. The worst hold path runs from scan_in[4] through its port
buffers to the first flop of chain 4, ``u_miss.g_entry[1].g_half[1].half_block[258]``. In route-4 the same path
held +4.2 ps before the swaps, with its two repeaters as BUFx12f at RVT. Here the repair after global routing
left them (wire15780 and wire15781) as BUFx6f at LVT, and the slack came out 12.8 ps lower. The stage's path
swaps moved those repeaters and the port buffer to RVT and stopped at -0.96 ps, with nothing slower left to swap
on the path.

In the lost attempt, at commit 269bf79, the ECO stage ended there. The signoff command on that database (stopped
after 22 of its checks) showed the same path at 0.0000 ns, which it rounds to a miss, at FF in both modes. It also
showed no pin over the slew limit at any corner in either mode (worst 292.8 ps at FF), so the pending slew row had
nothing left to excuse and failed. On the same database a probe swapped the capturing flop between flavours: RVT
gave +0.88 ps, SLVT -2.73 ps, with setup unchanged. The ECO stage now tries each other flavour of the capturing
flop for a hold miss that its path swaps leave, and keeps the best one that passes the same test as the path
swaps (commit 3633374). In this run the stage's log (5_4_eco.log) reads::

   == routed, extracted
   worst slack max 14.73
   worst slack min -8.58
   lead swaps: 33
   macro branch ahead of clk registers by 85.3 ps
   setup swaps: 0
   hold swap wire15780 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R: ...half_block[258]$_DFF_P_/SI -8.58 to -5.62 ps
   hold swap wire15781 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R: ...half_block[258]$_DFF_P_/SI -5.62 to -3.46 ps
   hold swap scan_in_4_buffer BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R: ...half_block[258]$_DFF_P_/SI -3.46 to -0.96 ps
   hold swap input45 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R: u_fetch_queue.g_entry[11].addr_q[17]$_DFFE_PP_/D 0.54 to 6.39 ps
   hold swap input268 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R: u_miss.beat_data[43]$_DFF_P_/D 4.35 to 10.87 ps
   hold swap input63 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R: u_fetch_queue.g_entry[1].addr_q[35]$_DFFE_PP_/D 4.77 to 11.01 ps
   hold swaps: 6
   capture swap u_miss.g_entry[1].g_half[1].half_block[258]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R: -0.96 to 0.88 ps
   capture swaps: 1
   == after the swaps
   worst slack max 7.60
   worst slack min 0.88
   router markers: 0 before the reroute, 0 after it
   the reroute does not help, so the ECO database stands

The last two lines come from the reroute session, which with no marker has nothing to reroute; its message does
not say so, and is left as it is. Setup fell from +14.7 to +7.6 ps with the lead swaps, which speed up the macro
clock branch, and stays within the stage's margin.

Whole sign-off
--------------

scripts/signoff.sh ran the signoff command on the final database with 14 jobs::

   PASS  electrical   13 of 13 items passed, 410 s
   PASS  slack        36 of 36 items passed, 421 s
   PASS  gatesim      24 of 24 items passed, 559 s
   PASS  mutants      2 of 2 items passed, 624 s
           note: survivor 13 (all): rtl/l1i_fetch_queue.sv:315: 'head_done || head_squash_now || f2_at_head' stuck at 1, in the logic of u_fetch_queue.response_load
   PASS  lvs          7 of 7 items passed, 688 s
   PASS  ir           2 of 2 items passed, 1076 s
   PASS  routing      5 of 5 items passed, 1652 s
   PASS  drc          3 of 3 items passed, 1770 s
           note: the deck ran on 87 of the die's 432 windows; --seed draws others
   SIGNOFF PASS omolon_l1i: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures against route-4, both from the signoff command's report (runs/signoff.csv holds this run's); a
dash is a figure that route-4's record does not give::

   figure                               route-4                      route-5
   setup, func SS                       +10.7 ps                     +7.6 ps (fill_cycle[3] to way 2 wd_in[37])
   hold, worst                          +5.4 ps                      +1.8 ps (FF, scan_in[4] to half_block[258] SI)
   hold, func SS                        -                            +18.7 ps (cfg_rst_n to cfg_reset_n)
   worst slew, extracted                346.9 ps (14 pins over)      298.2 ps at SS, 292.8 ps at FF (none over)
   clk port skew, SS                    -                            24.8 ps of 58.8 allowed
   clock slew, TT                       -                            33.6 ps of 60 allowed
   cell area                            7,491.5 um2                  7,512 um2
   wire length                          580,664 um                   580,651 um
   power, workload, TT                  63.08 mW                     63.09 mW
   IR drop VDD / VSS at virus power     0.78% / 0.86%                0.77% / 0.86% (5.42 / 6.02 mV)
   verdict                              SIGNOFF OPEN (slew)          SIGNOFF PASS

signoff/pending has no row. The one survivor of the mutant draw is the one listed since route-3: it changes only
pins whose value the interface leaves open while fetch_rsp_valid is low. DRC ran on 87 of 432 windows, the
command's default draw; a second draw is below.

Own checks
----------

scripts/signoff.sh then ran the project's own checks on the final database, in about ten minutes::

   PASS scan shift simulation: chains 0, 1, 2, 3, 4, 5, 6, 7 shift intact
   PASS x after reset: 14 control outputs known at the end of reset and 4 cycles after
   PASS utilization: 55.9% of the core (cells 7695 um2, macros 14085 um2, core 38996 um2; target 54% +/- 2)
   PASS scan_chains: 8 chains of 1094, 1094, 1094, 1095, 1094, 1094, 1095, 47 flops
   PASS cell count: 55015 standard cells, at most 96000
   PASS SLVT share: 14.8% of cells, at most 35%
   PASS macro lead: 85.3 ps
   PASS cfg_clk balance: -10.0 ps from clk
   FIGURE clk_insertion_ps 482.1
   FIGURE clk_skew_ps 50.3
   FIGURE macro_skew_ps 33.4
   New die       233.280 x 174.960 um, 40814.7 um2, aspect 1.333     (outline at 54%, placed database)
   8 passed, 0 failed

Hand-off
--------

``make handoff FLOW_CORES=4`` wrote the GDS, netlist, LEF, SPEF, the slow and fast Liberty models (each in a
session with only its corner's libraries loaded; the fast model's clock-to-output of fetch_rsp_valid is 351 to
456 ps across its load table, the slow model's 604 to 836 ps), both SDCs and the pin order into build/handoff/.
``make ir-map`` drew the drop maps from the signoff command's voltages: worst 5.422 mV on VDD and 6.019 mV on VSS.

Second DRC draw
---------------

``signoff run signoff/omolon_l1i.toml --only drc --seed 2 --out build/signoff-drc-2`` on the same GDS drew another
87 of the 432 windows, which may overlap the default draw, in 952 s::

   PASS  drc          3 of 3 items passed, 952 s
           note: the deck ran on 87 of the die's 432 windows; --seed draws others
           note: 99607 markers lie in 16 rules that stock blocks break too, and are not judged

The rest of the die's windows were not run.
