scan-1: scan shift through the placed chains
============================================

scripts/scan_shift_sim.py ran in Icarus on the netlist written from the placed database of the eight-entry trial
(``write_verilog`` of 3_place.odb) with the chain file that flow/scan_stitch.tcl wrote.

::

   chain 6 on clk: 903 flops
   chain 7 on cfg_clk: 47 flops
   scan_shift_sim: 1822 shift cycles at 100 MHz with scan_en high, 8216 scan_out bits compared
   PASS scan shift simulation: chains 0, 1, 2, 3, 4, 5, 6, 7 shift intact

The seven clk chains hold 903 flops each and the cfg_clk chain 47, so no chain crosses a clock domain. The same
script fails on tests/cases/scan_shift_broken_chain.v, where chain 5 skips a flop. The run is on a placed
netlist, before the clock tree, so it says nothing yet of hold in shift mode.
