eco-3: the ECO stage's margins, tried on route-5's routed database
=================================================================

route-5 signed off with setup at +7.6 ps, from ``u_miss.fill_cycle[3]`` to ``u_data_way2_lo.u_macro/wd_in[37]``
at func SS. That path leaves the fill-cycle flop through a NAND and a chain of repeaters to a BUFx10 that
drives the write-data select of 79 bits, and then runs about 300 um from the refill area in the north band down
to way 2's macro through four more repeaters. The last of them, ``wire15569``, a BUFx16f, was at RVT. The
signoff report of route-5 gives the path's end::

      2   25.6234    0.0353    0.0967    1.4283 v wire15569/Y (BUFx16f_ASAP7_75t_R)
                     0.0405    0.0139    1.4421 v u_data_way2_lo.u_macro/wd_in[37] (fakeram_256x128)
                               -0.0500    1.4497   library setup time
                                          0.0076   slack (MET)

Route-5's ECO stage read the path at +14.7 ps after extraction. Its lead swaps, which move the buffers of each
macro's clock branch to faster flavours until the macro leads the registers by 80 ps, moved way 2's clock from
447.9 to 405.0 ps, and setup fell to +7.6 ps. The path swaps then had nothing to do, since they only worked on
paths within 5 ps of a miss.

Change
------

flow/eco.tcl (commit c6ec38c) keeps the 5 ps floor for the lead swaps, which the plan asks for, and lets the path
swaps work on every path within 15 ps of setup and within 10 ps of hold.

How it ran
----------

Variant ``ecotrial`` copied route-5's 5_2_route.odb and 5_1_grt.sdc and ran both sessions of the ECO stage
(extraction, then the swaps) at four threads, without the reroute and the final stage. From its log::

   == routed, extracted
   worst slack max 14.73
   worst slack min -8.58
   lead swaps: 33
   macro branch ahead of clk registers by 85.3 ps
   setup swap wire15569 BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L: u_data_way2_lo.u_macro/wd_in[37] 7.60 to 23.09 ps
   setup swap wire15569 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL: u_data_way3_lo.u_macro/wd_in[37] 24.02 to 31.17 ps
   setup swap place10779 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL: u_fetch_queue.fetch_rsp_data[128]$_DFF_P_/D 14.73 to 22.59 ps
   setup swaps: 3
   hold swaps: 52
   capture swaps: 7
   == after the swaps
   worst slack max 15.46
   worst slack min 0.88

==========================================  ==================  ==================
figure, ECO stage's own timing              route-5's stage     eco-3
==========================================  ==================  ==================
setup after the swaps                       +7.60 ps            +15.46 ps
hold after the swaps                        +0.88 ps            +0.88 ps
macro lead                                  85.3 ps             85.3 ps
setup, hold and capture swaps               0, 6, 1             3, 52, 7
==========================================  ==================  ==================

The hold path from scan_in[4] stays at +0.88 ps. Every cell on it is already at the slowest flavour, and its
capturing flop at the best one, so the flavour swaps cannot give it more. Its cause is the length of the port's
wire: the scan_in ports stand at the south end of the west edge (y = 14 to 24 um), and the flops of chains 3 to 6
all lie in the north band. The nearest flop of chain 4 is 126 um from its port, and its first flop 163 um, so
repair at global routing puts repeaters on the wire, and they read faster once routed than at the estimate.
Moving the scan_in pins north along the west edge would shorten those wires, but it changes the floorplan and
every stage after it, and it was not tried. The path only carries data while scan_en is high, although sign-off
times it in both modes. The margin stands, on top of the 10 ps of hold uncertainty that every path
carries.

Not run here: the reroute session, fill, the GDS and sign-off on this database. The whole run route-6 carries
the change.
