Omolon-L1I integration notes
============================

Omolon-L1I is delivered as one hardened block, omolon_l1i, placed once beside each of the eight cores. These
notes list what the core and cluster around it must provide. The ports and registers are specified in the
interface document (Omolon-L1I interface), and the design itself in the specification (Omolon-L1I
specification).

Clocks
------

The block has two clock pins. clk is the 850 MHz core clock. cfg_clk is clk divided by two outside the block,
with its rising edges on rising edges of clk. The block times the two as synchronous clocks, edge-aligned at its
pins, and paths between them are ordinary timed paths with no synchronizer. The parent must therefore deliver both
from one source with the same latency at the pins, and time the two together. Any difference in arrival between
the pins adds directly to the paths that cross between the domains.

The AXI4-Lite ports and cfg_rst_n are timed against cfg_clk, with 1,200 ps outside the block. Every other
signal port is timed against clk, with 470 ps outside the block on the fetch interfaces and 590 ps on miss,
refill, snoop and rst_n. In scan shift both clock pins run at 100 MHz.

Resets
------

Both resets are synchronous and active low. rst_n must be driven from the clk domain and cfg_rst_n from the
cfg_clk domain, each from a register, so that assertion and release meet the block's input budgets.

A core reset (rst_n) empties the block and invalidates every line. Outstanding requests, misses and snoops are
dropped without response, refill or acknowledge. The parent must do the following with it, as the interface
document requires (sections Resets and Snoops).

* Reset the cluster's miss, refill and snoop endpoints for this block with rst_n, so that no transfer from before
  the reset arrives after it.
* Restart the cluster's snoop credit count for this block at 16. The block returns no burst of credits after
  reset.
* Treat every snoop to this block that is pending, or that the cluster would send while rst_n is low, as
  acknowledged. The block drops its queued snoops without an acknowledge, and other cores' stores must not wait
  for them.
* Have the front end cancel its outstanding fetches. Requests taken before the reset get no response.

The first request may be taken in the cycle after the first edge that samples rst_n high.

A configuration reset (cfg_rst_n) may be asserted alone. It returns the configuration slave to its reset state
while the cache keeps running, and does not need the core or the cluster to be reset.

Cluster L2 and snoops
---------------------

The cluster's duties on the miss, refill and snoop channels are those of the interface document, sections
Misses and refills and Snoops.

* Return two beats for each miss on refill_valid, with the miss's miss_id on refill_id, starting at the earliest
  in the cycle after the miss was taken. The first beat is the half named by miss_addr[5] and the second is the
  other half. Beats of the two miss ids may interleave. The refill channel has no ready, and every beat is taken.
* Order a miss after every write to the line whose snoop the cluster has sent to this block. A miss taken after
  that snoop was sent must return the new data. The block cannot detect a breach of this duty, and a breach lets
  a stale line into the cache after the snoop's acknowledge.
* Send snoop_valid only while holding one of the block's 16 credits, and spend one with each snoop.

On its side, the block holds miss_valid, miss_addr and miss_id until the cycle in which miss_ready is high, sends
at most one miss per line, and does not reuse a miss_id before both of its beats have arrived and its fill has
ended.

Power
-----

The block has no power pins at its edge. It is fed only from the package's 50 um bump array over it, centred on
the block, with VDD where the sum of a bump's column and row indices is even and VSS where it is odd. Each bump
has a 20 um pad. The block's feed points are the crossings of the net's M9 and M8 straps under each pad, on M9.
The package must place the bumps exactly so, and must not route over the block, since M8 and M9 there carry the
block's grid.

The block's IR limit is 3% per rail at 1.25 times the power-virus power, measured from these feed points to the
cells. This is the block's own share. Drops in the bumps, the package and any grid that the parent adds lie
outside it and add to it, so the parent must budget them from the chip's total. The virus-load IR map in the
hand-off shows where the block's drop falls.

Pins
----

The north edge carries, from west to east, the fetch request, the fetch response, the refill, the miss and the
snoop interfaces, each bus in the neighbour's bit order. The west edge carries the AXI4-Lite, control and test
pins, from north to south. The exact order is in flow/pin_order.txt, written from the neighbours' interface
definitions and read by the pin placement. The neighbours must keep the same order at their own edges, and a change on either side means that the
pins are placed again. The order file is delivered with the layout.

Hand-off views
--------------

``make handoff`` builds every view from the final routed database into build/handoff/, and ``make ir-map`` adds
the IR map from the last sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - content
   * - GDS
     - the layout of the block
   * - LEF
     - the abstract with pins and obstructions on every layer
   * - Liberty
     - the block's timing model, one file for the slow and one for the fast corner, each written in a session
       with only that corner loaded, in functional mode, from the SDC without its driving cell
   * - netlist
     - the final Verilog netlist with scan chains, without filler, decap and tap cells, which the GDS holds
   * - SPEF
     - the extracted parasitics of the routed block
   * - SDC
     - the block's constraints for the func and shift modes, in ps and fF. They take the port delays' reference
       from ``at_mean_arrival`` of the sign-off installation's sdc.tcl, which must be at hand where they are
       read; with ``::clock_tree_built`` set to 1 they use propagated clocks
   * - pin order
     - flow/pin_order.txt as placed
   * - IR map
     - the static drop per rail under the virus load

The fakerams have typical-only timing and power views, so timing and power figures near the macros are
estimates, and so is the Liberty model that rests on them.

Scan
----

The block has eight scan chains. Chains 0 to 6 (scan_in[6:0] to scan_out[6:0]) hold the clk flops, and chain 7
holds every cfg_clk flop, so no chain crosses a clock domain. The ASAP7 scan flop has only an inverted output,
so the value inverts at every flop of a chain. The test tool must take the inversions from the hand-off netlist.
scan_en enables shift on every chain and is also the test enable of every clock gate. scan_out is driven only once
the chains are stitched, and is low in the RTL.
