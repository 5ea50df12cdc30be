trial-1 and trial-2: detailed placement fails beside the macros
===============================================================

The first placements of the full design, at FQ_DEPTH 8, stopped in detailed placement. trial-1 used the first
outline of 220 x 165 um, trial-2 the 226 x 170 um outline that followed from the cell count of the first
synthesis.

::

   [INFO DPL-0034] Detailed placement failed on the following 1022 instances:
   [ERROR DPL-0036] Detailed placement failed.

A count of the cells left over in trial-2, in 10 um bins of their global-placement position, put nearly all of them
in the way channels of the data row (x = 80 to 90 um and 130 um, y below 60 um) and in the short rows beside the
macros. They were the way-select AND-OR cells (AO221x1, 258 of the first 400) and the buffers that drive them
(BUFx6f, 93). The global placer counted the rows that the macro halos cut as free area, filled the channels to the
density it aims at, and the legalizer then had no sites within its reach.

The fix, in flow/macro_halos.tcl, turns the halos into placement blockages after macro placement, so the global
placer sees the same free area as the legalizer. With it, trial-3 placed every cell.

trial-3: the placed trial
=========================

FQ_DEPTH 8 on 226 x 170 um, through detailed placement (make place, 16 minutes at four threads).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - cells after synthesis
     - 38,903
     - synth_stat.txt
   * - placed standard cells
     - 38,359 (7,529 buffers and inverters, 30 clock gates)
     - scripts/cell_count.py
   * - SLVT share
     - 20.5%
     - scripts/vt_share.py
   * - utilization
     - 53.5% (cells 5,538 um2, macros 14,085 um2, core 36,689 um2)
     - scripts/check_floorplan.tcl
   * - scan chains
     - seven of 903 clk flops and one of 47 cfg_clk flops
     - scripts/check_floorplan.tcl
   * - slow-corner setup
     - WNS -2.5 ps, TNS -2.5 ps
     - flow/report_paths.tcl

The worst path of each group, from flow/report_paths.tcl on 3_place.odb:

.. list-table::
   :header-rows: 1

   * - group
     - worst path
     - slack (ps)
   * - macro to register
     - u_tag_ways23 read data to a fetch_rsp_data register (F2)
     - 47.8
   * - register to macro
     - u_miss fill_set to the u_data_way1_lo address (fill cycle 1)
     - 168.7
   * - input to register
     - miss_ready to u_miss miss_addr
     - 146.1
   * - register to output
     - u_miss beat data to scan_out[5] (the placed scan path)
     - 257.9
   * - register to register
     - u_snoop squash_line to a fetch-queue block register (S2 squash into the F2 write)
     - -2.5

The S2 squash path sets the period, as the plan expected: the 34-bit compare against the tracked addresses fans out
to the squash bits, and from there into the write enable of the fetch-queue block. The F2 read path has 48 ps to
spare. Both are inside the -59 ps gate for the trial netlist, with scan flops, clock gates, derates and uncertainty
in, so no RTL change was made for timing.

At 38,359 placed cells the design is well under the planned 48,000, so a trial at FQ_DEPTH 12 followed (trial-4).
The picture shows the cells packed in the middle band and thin in the west third under the control pins and in the
north-east corner, which leaves room for the clock tree and the repair buffers.
