ir-3: the VSS strip under the middle macros, and a denser M5 grid
==================================================================

ir-2 showed a 40 mV VSS strip in the row band between the data row and the tag and predecode macros. The
floorplan's straps in that band (x 80 to 100 um, y 84 to 100 um) were listed from 2_floorplan.odb::

   MACRO u_tag_ways01.u_macro           93.31   97.20  110.03  118.80
   VDD M5   83.59   87.73   83.71   95.87
   VSS M5   83.40   87.46   83.52   95.60
   VSS M6    2.40   94.33  229.32   94.62

The rows in the band end 1.08 um below the macros (their row halo), so the last row's top rail lies at
y = 96.12 um, a VSS rail. The macro grid's halo of 1.08 um trims the core grid's M5 straps to end at 95.60 um
(VSS) and 95.87 um (VDD), so the VSS rail at 96.12 um met no M5 strap under the middle macros and was fed along
its 18 nm M1 and M2 rails from the band's far ends. The VDD straps reach one rail further, which is why only VSS
showed the strip.

flow/pdn.tcl now trims the core grid only 0.27 um above and below a macro, so its straps reach the rails of the
rows next to every macro, and halves the M5 strap pitch to 2.7 um, so that no cell's current runs more than
1.35 um along the thin rails. M5 carries 14.6% of its global-route capacity in signals (route-1), so the extra
straps cost little routing.

Both grids were estimated on the same placed netlist (3_place.odb of the frozen RTL, 49,526 cells, 75.8 mW at
the activity-0.5 guess of ir-1), base with the old grid and pdn2 with the new::

   base  VDD  Worstcase IR drop: 2.13e-02 V   Percentage drop : 3.05 %
   base  VSS  Worstcase IR drop: 2.85e-02 V   Percentage drop : 4.07 %
   pdn2  VDD  Worstcase IR drop: 1.84e-02 V   Percentage drop : 2.63 %
   pdn2  VSS  Worstcase IR drop: 1.96e-02 V   Percentage drop : 2.79 %

.. image:: images/ir-3_vss.png

The strip is gone. The worst VSS points are now the clock gates of the refill buffers in the north band, each of
which drives 288 flops before the tree is built, as ir-1 found for VDD. Both nets are still above 2.4% at this
guess, which toggles every net at half the clock rate; the sign-off figure with the workload's own activity is
still to come. The placed pdn2 database passes the floorplan script (54.0%, all targets) and the early sign-off
run. The same variant then ran the clock tree (32.4 ps of clk skew, macro lead 80.9 ps, setup +6.7 ps and hold
+9.6 ps after repair) and global routing, with no overflow and M5 at 16.5% of its capacity (14.6% before).
Setup repair at global routing ended at +1.7 ps. Hold repair there had 1,095 endpoints to fix, the worst at
-38.6 ps on write-data pins of the data macros, and met its 10 ps margin with 680 more buffers; the stage took
49 minutes. Detailed routing with the new grid has not run.
