grade-trial-1: release 1.1's RTL placed at 1 GHz on release 1.0's floorplan
==========================================================================

The first run of the 1 GHz grade. Release 1.1's RTL (rtl/ with eco/rtl.patch, no grade patch) was synthesized
with ABC aimed at 1,000 ps and placed on release 1.0's floorplan (outline, macro places, pins, grid), with scan
flops, clock gates, 5% OCV and 35 ps of setup uncertainty in the constraints. The run was ``make grade-place``
then ``make grade-place-report``, at eight threads, on the working tree that became the grade's first commit.
Clocks are ideal at this stage.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 after placement (850 MHz)
     - grade-trial-1 (1 GHz)
   * - cells after synthesis
     - 50,891
     - 51,452
   * - placed standard cells
     - 49,526
     - 50,262
   * - SLVT share
     - 16.0%
     - 16.3%
   * - slow-corner WNS, TNS (ps)
     - -16.2, -2,100 (trial-6)
     - -21.4, -78.3

The worst path of each group, from the report::

   ==== all groups
   tns max -78.3
   wns max -21.4
   macro to register     u_tag_ways01.u_macro -> g_entry[5].block_q[43]          -21.4 ps
   register to register  u_lookup.f2_addr[21] -> g_entry[5].block_q[43]         -4.6 ps
   input to register     miss_ready -> u_miss.miss_addr[38]                     +55.9 ps
   register to macro     u_miss.fill_set[3] -> u_data_way0_lo.u_macro           +81.4 ps
   register to output    u_miss.miss_addr[18] -> miss_addr[18]                 +132.3 ps

Failing endpoints and the classes that the grade was expected to fail on::

   ==== failing endpoints (slow corner, ps)
   group                       < 0    < -50   < -100
   register_data                14        0        0
   macro_inputs                  0        0        0
   outputs                       0        0        0

   ==== timing classes (slow corner, ps)
   squash_to_response         -1.0  u_snoop.squash_line[33]$_DFFE_PP_/QN -> u_fetch_queue.fetch_rsp_data[36]$_DFF_P_/D
   f2_hit_to_block           -21.4  u_tag_ways01.u_macro/rd_out[7] -> u_fetch_queue.g_entry[5].block_q[43]$_DFF_P_/D
   fill_set_to_data           81.4  u_miss.fill_set[3]$_DFFE_PP_/QN -> u_data_way0_lo.u_macro/ce_in
   flush_to_lookup           179.4  fetch_flush -> u_fetch_queue.lookup_index[0]$_SDFFE_PN0P_/D
   cache_enable_to_block      41.0  u_csr.cache_enable$_SDFFE_PN1P_/QN -> u_fetch_queue.g_entry[5].block_q[43]$_DFF_P_/D
   response_gate_enable      262.8  u_snoop.squash_line[33]$_DFFE_PP_/QN -> u_fetch_queue.u_response_gate.u_icg/ENA

Diagnosis
---------

Only the F2 hit into the entries' block registers misses after placement, by 21.4 ps, on 14 endpoints, all of them
block register bits of the twelve entries. The path is the one that trial-6 named for release 1.0: the tag macro's
read, the tag compare in four AND levels, the way hit fanned out by two placement buffers (15 and 22 loads) to
the way select, and the entry's three-source block multiplexer. The squash into the response register is 1 ps
short, and fill_set into the data macros' enables, fetch_flush into the lookup address, cache_enable into the
block registers and the response clock gate's enable all meet here.

The design review's projections (about -158, -156 and -160 ps for the squash, F2 hit and fill_set classes) took
release 1.0's sign-off slacks less the 176 ps that the period loses. They include release 1.0's routed clock tree,
whose macro branch runs 80 ps ahead of the registers, so the fill_set paths into the data macros lose that lead
as well. With ideal clocks at placement the same classes read -1.0, -21.4 and +81.4 ps, and re-synthesis at
1,000 ps took the slack that ABC could find.

Fix
---

None at placement. The placed WNS (-21.4 ps) is inside the routing gate of 50 ps, with no endpoint under
-50 ps, so the grade goes on to the clock tree and global routing unchanged, and each class is judged again with
the tree in (runs grade-route-1). RTL restructuring is held back until a class fails with the tree in.

What was not run
----------------

No IR estimate and no global routing were run on this placement. The SLVT share is measured here and not steered.
