scan-2: scan shift through the chains after the clock tree and hold repair
===========================================================================

scripts/scan_shift_sim.py ran in Icarus on a netlist written from the base variant's 5_1_grt.odb (the last
database before detailed routing, with the clock tree, the scan-input port buffers and 10,478 hold buffers, most
of them on scan paths), without filler and tap cells, and the chain file that flow/scan_stitch.tcl wrote::

   chain 6 on clk: 1095 flops
   chain 7 on cfg_clk: 47 flops
   scan_shift_sim: 2206 shift cycles at 100 MHz with scan_en high, 9949 scan_out bits compared
   PASS scan shift simulation: chains 0, 1, 2, 3, 4, 5, 6, 7 shift intact

Seven clk chains of 1,094 or 1,095 flops and one cfg_clk chain of 47 shift intact. The simulation has no delays,
so it checks the connections, not hold in shift mode. The final netlist, after detailed routing, was not
simulated in this session.
