ir-1: static IR estimate on the placed trial
============================================

The estimate ran flow/ir_estimate.tcl on trial-3's 3_place.odb with the bump feed points of
signoff/omolon_l1i.power.toml (90 VDD and 84 VSS points on the M9 straps under the 20 um pads of the 50 um array).
The load is a guess at the power virus: every net toggling at half the clock rate at the typical corner, with
placement parasitics, and each macro at the specification's figure (4, 2.5 and 1.5 mW). Sheet resistances above
M7, which the kit's LEF lacks, take the values of M7 and V8. The figures are estimates.

::

   IR_ESTIMATE load 69.64 mW at 1.00 times the virus guess
   Net VDD  Worstcase IR drop: 2.11e-02 V   Percentage drop : 3.01 %
   Net VSS  Worstcase IR drop: 2.43e-02 V   Percentage drop : 3.47 %

.. list-table::
   :header-rows: 1

   * - net
     - drop at the virus guess
     - the same at 1.25 times
     - limit at virus power
   * - VDD
     - 3.01% (21.1 mV)
     - 3.8%
     - 2.4%
   * - VSS
     - 3.47% (24.3 mV)
     - 4.3%
     - 2.4%

The average drop is about 5 mV on each net, so the worst points are local. Binned by height, the drop stays under
12 mV up to y = 140 um and peaks at 21 to 24 mV at y = 145 to 148 um, at clock gates of the fetch queue and the
refill buffers in the north band, each of which gates the clock of a whole register bank. That is the hot spot that the
specification's known risks name. The data row, with 32 mW of macro power, reads 6 to 9 mV.

The estimate overstates the load, since the workload does not toggle every net at half the clock rate, so the
sign-off figure on the routed layout with the workload's activity decides. It is still listed as open. The fixes
to weigh first are those that cost no timing margin: spreading the clock gates of the north band, and more M2 and
M5 straps over the band. The average of 5 mV against a worst of 24 mV suggests that the drop builds up in
the lower layers under the mesh, which this run did not separate by layer.
