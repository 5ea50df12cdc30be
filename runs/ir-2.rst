ir-2: static IR estimate after the clock tree and global routing
================================================================

flow/ir_estimate.tcl ran on the base variant's 5_1_grt.odb (frozen RTL, twelve entries, 232.848 x 174.960 um,
63,859 standard cells with the clock tree and hold buffers), with the feed points of signoff/omolon_l1i.power.toml
regenerated for this outline (96 VDD and 84 VSS points). The load is the same guess as in ir-1: every net
toggling at half the clock rate at the typical corner, placement parasitics, each macro at the specification's
figure. The figures are estimates; the sign-off figure needs the routed layout and the workload's activity.

::

   IR_ESTIMATE load 89.60 mW at 1.00 times the virus guess
   Net VDD  Worstcase IR drop: 2.26e-02 V   Percentage drop : 3.23 %
   Net VSS  Worstcase IR drop: 4.09e-02 V   Percentage drop : 5.85 %

scripts/ir_map.py drew the two nets (``--die 0 0 232.848 174.96 --volts 0.7``)::

   VDD: worst drop 22.581 mV (3.226% of 0.7 V) at clk_macro_middle VDD on M1 (95.796, 128.790) um
   VSS: worst drop 40.935 mV (5.848% of 0.7 V) at _56103_ VSS on M1 (95.256, 96.120) um

.. image:: images/ir-2_vss.png

The load grew from 69.6 to 89.6 mW with four more fetch-queue entries, the 1,300 clock delay buffers and the
10,500 hold buffers. VDD shows the broad rise over the north band that ir-1 found. VSS adds a narrow strip of
about 40 mV in the row band between the data row and the tag and predecode macros, from x = 70 to 110 um, that
VDD does not have. Only VSS rails there are fed badly, so the likely cause is that the VSS straps of the core
grid over that band are cut by the middle macros' grid and halo, leaving the band's VSS rails fed from their far
ends along M1 and M2. The strap layout over that band is the first thing to inspect in flow/pdn.tcl, before any
change that could cost timing margin.

Both nets are over the 2.4% that the limit allows at virus power, VSS by more than twice.
