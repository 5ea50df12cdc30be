trial-6: twelve entries with the join copied a cycle later
===========================================================

trial-5 had placed the twelve-entry queue on its 54% outline with the F2 join path 111.5 ps short. The RTL
then changed so that a joining lookup no longer drives the refill-buffer block onto the F2 block bus (review row
R22). F2 only marks the join; the entry, or the response register when the entry is at the head, copies the
block one cycle later through a 4:1 multiplexer on the refill-buffer flops, selected by two flops. The run was
``make place place-report FLOW_VARIANT=fq12 FQ_DEPTH=12 DIE_WIDTH=231 DIE_HEIGHT=174`` at commit 557b7c2's RTL,
at four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - trial-5
     - trial-6
   * - outline (um)
     - 231 x 174
     - 231 x 174
   * - cells after synthesis
     - 46,214
     - 51,078
   * - placed standard cells
     - 45,695
     - 49,602
   * - flip-flops, clock gates
     - -
     - 7,703, 34
   * - utilization
     - 54.0%
     - 55%
   * - SLVT share
     - 17.0%
     - 14.5%
   * - slow-corner WNS, TNS (ps)
     - -111.5, -64,011
     - -16.2, -2,100

Worst path of each group after placement::

   register to register   u_lookup.f2_addr[9] -> g_entry[10].block_q[119]     -16.2 ps
   macro to register      tag macro -> fetch_rsp_data                          +80.3 ps
   input to register      fetch_req_valid -> squashed_q                       +104.8 ps
   register to macro      fill_cycle -> data macro                            +142.3 ps
   register to output     -> scan_out                                         +265.3 ps

The worst path is now the F2 hit path that the plan keeps: the F2 address reads the set's valid bits, the way
hit is formed and fans out (82 and 34) to the way select and the entries' block registers. It is inside the
trial gate of -59 ps, and the early macro clock and repair after the tree are left to close it.

The cell count rose by about 3,900, because each entry's block register now has three sources (hit, copy and
beat). At twelve entries the placed count is 49,602, 3% above the planned 48,000. Eleven entries would come to
about 46,400, as far below it, so the depth stays at twelve. scripts/outline.tcl on this database gives the
54% outline as 232.848 x 174.960 um (core 228.528 x 170.640 um), which the flow now uses.
