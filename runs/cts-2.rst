cts-2: repeaters on the macro feeds, and the delay cells for hold
=================================================================

The clock-report of the base variant with global-route parasitics (after ir-3, on the new grid) found the macro
branch far off the plan that it was tuned to on the placement estimate::

   group                    pins    min_ps   mean_ps    max_ps   skew_ps
   clk registers            7660     498.1     512.9     536.9      38.8
   clk macros                 14     406.1     469.0     506.6     100.5
   FAIL macro lead: 43.9 ps, outside 60 to 100 ps

   u_data_way0_hi.u_macro/clk             406.1
   u_tag_ways01.u_macro/clk               438.5
   u_predecode_ways01.u_macro/clk         457.7
   u_data_way1_lo.u_macro/clk             468.7
   u_mirror_ways01.u_macro/clk            500.1
   u_data_way3_lo.u_macro/clk             504.4

The groups far from the clk port are late. A path report into way 3 shows why: the macro root buffer beside the
port drives its six groups over one unbuffered net, and the wire from it to way 3's first delay buffer, about
200 um away, reads 280.5 ps with global-route parasitics (127.0 ps to way 0). The group delays were balanced with
the clock wires estimated on M5, and the routed branch uses M4 to M7 with its vias, so the long wires differ most.

Fix
---

flow/cts_post.tcl now gives each group's feed a BUFx8 repeater every 40 um on the line from the root buffer to the
group buffer, moved out of any macro it would land in, so that no clock wire in the branch is longer than about
40 um and the two estimates agree. The same run also freed the kit's delay cells (HB1xp67 to HB4xp67) for hold
repair with their full names. The earlier attempt in cts-1 had not freed them, which is why its repair still
chose BUFx2 only. The run is variant clk2, from base's placed database (same floorplan, grid and placement), at
three threads beside detailed routing of base.

Results
-------

Figures are from the flow's logs and from ``make clock-report CLOCK_STAGE=5_1_grt`` on each variant.

=========================================  ==============  ==============
                                           base            clk2
=========================================  ==============  ==============
hold buffers at the tree                   10,350 BUFx2    5,955 HB4xp67
hold buffers at global routing             680             118
cells after global routing (with taps)     65,987          59,772
macro lead at global routing               43.9 ps         75.8 ps
macro arrival spread at global routing     100.5 ps        48.5 ps
clk register skew at global routing        38.8 ps         39.8 ps
cfg_clk offset from clk                    -9.1 ps         -16.0 ps
setup WNS after global-route repair        +1.7 ps         +3.1 ps
global-route overflow                      0               0
tree / global-route stage, minutes         41 / 49 (6 t)   54 / 31 (3 t)
=========================================  ==============  ==============

The macro lead now passes the clock plan's 60 to 100 ps at global routing, and the macros spread over half as
much. One delay cell takes the place of about 1.7 buffers at each scan input, so 6,200 fewer cells stand after
global routing, most of them in the dense north band where detailed routing struggles (route-1).

Extracted figures
-----------------

The base layout, once routed and extracted (route-2), put its macros 70.8 ps ahead of the registers with a
spread of 49.0 ps, so the global-route estimate overstated the long feeds' delay by about as much as the
placement estimate understated it. Sign-off still found their slew over the 0.32 ns limit (0.532 ns at the
mirror group's buffer, 0.492 ns at way 3's), which the repeaters remove, since no feed is then longer than 40 um.

Repair margins at global routing
--------------------------------

Sign-off on route-2 read setup 35 ps worse than the flow's global-route estimate and net slews up to 20% over it,
so flow/global_route_pre.tcl now sets SETUP_SLACK_MARGIN to 35 ps and SLEW_MARGIN to 20% for the stage's repair.
clk2's global routing ran again with them (same tree)::

   repair_design -verbose -slew_margin 20
   [INFO RSZ-0034] Found 27 slew violations.
   [INFO RSZ-0038] Inserted 40 buffers in 25 nets.
   repair_timing -setup_margin 35 -hold_margin 10 -repair_tns 100 -verbose
   [INFO RSZ-0094] Found 248 endpoints with setup violations.
       final |       0 |      41 |       16 |      0 |     2 |    +0.0% |   39.301 | ...
   [INFO RSZ-0032] Inserted 118 hold buffers.

Repair met the margin with 41 resized cells and 16 buffers, global routing still has no overflow, and 59,816
cells stand after the stage (with taps). Whether 35 ps is enough is for the next sign-off run to show.

What is left
------------

Way 0 reached the hook's cap of eight delay buffers (409.2 ps against 437.7 ps for the latest group on the
placement estimate), so the groups still spread by 28 ps before routing and 48.5 ps after it. The cfg_clk offset
of -16 ps is inside the 20 ps that scripts/clock_report.tcl allows but twice base's. Detailed routing has not run
on clk2: the route of this session (route-2) reads base, which was already routing when clk2 finished, and two
routers do not fit in memory together.
