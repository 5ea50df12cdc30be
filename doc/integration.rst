Omolon-L1I integration notes
============================

Omolon-L1I is delivered as one hardened block, omolon_l1i, placed once beside each of the eight cores. These
notes list what the core and cluster around it must provide. The ports and registers are specified in the
interface document (Omolon-L1I interface), and the design itself in the specification (Omolon-L1I
specification). Releases 1.0 and 1.1 run at 850 MHz, and the figures below are theirs. Release 2.1, the 1 GHz
grade, takes the same place and pins, and section Release 2.1 hand-off set says what differs for it.

Clocks
------

The block has two clock pins. clk is the 850 MHz core clock. cfg_clk is clk divided by two outside the block,
with its rising edges on rising edges of clk. The block times the two as synchronous clocks, edge-aligned at its
pins, and paths between them are ordinary timed paths with no synchronizer. The parent must therefore deliver both
from one source with the same latency at the pins, and time the two together. Any difference in arrival between
the pins adds directly to the paths that cross between the domains. For release 2.1 the window that those paths
allow is given under Release 2.1 hand-off set. It was not measured for releases 1.0 and 1.1.

The AXI4-Lite ports and cfg_rst_n are timed against cfg_clk, with 1,200 ps outside the block. Every other
signal port is timed against clk, with 470 ps outside the block on the fetch interfaces and 590 ps on miss,
refill, snoop and rst_n. In scan shift both clock pins run at 100 MHz.

Resets
------

Both resets are synchronous and active low. rst_n must be driven from the clk domain and cfg_rst_n from the
cfg_clk domain, each from a register, so that assertion and release meet the block's input budgets. Either may be
asserted alone at any time (interface document, section Resets).

A core reset (rst_n) alone empties the block and invalidates every line. From the cycle after the first edge
that samples rst_n low, fetch_req_ready, fetch_rsp_valid, miss_valid, snoop_credit and snoop_ack are low, and
refill beats and snoops are ignored until the cycle after the first edge that samples rst_n high, in which the
first request may be taken. Outstanding requests, misses and snoops are dropped without response, refill or
acknowledge. CONTROL keeps its value, and the two counters and ERROR_INJECT clear. The parent must do
the following with it, as the interface document requires (sections Resets and Snoops).

* Reset the cluster's miss, refill and snoop endpoints for this block with rst_n, so that no transfer from before
  the reset arrives after it. The block allocates miss_id 0 first after a reset, so a beat of an old miss would
  be taken as a beat of the new one (interface document, section Misses and refills).
* Restart the cluster's snoop credit count for this block at 16. The block returns no burst of credits after
  reset, only one credit for each snoop that it takes afterwards (interface document, section Snoops).
* Treat every snoop to this block that is pending, or that the cluster would send while rst_n is low, as
  acknowledged. The block drops its queued snoops without an acknowledge, and other cores' stores must not wait
  for them.
* Have the front end cancel its outstanding fetches. Requests taken before the reset get no response
  (interface document, section Resets).

A configuration reset (cfg_rst_n) alone returns the configuration slave and CONTROL to their reset state, with
the cache enabled and parity checked, while the cache keeps running. It does not need the core or the cluster to
be reset. The counters and ERROR_INJECT keep their values. A write taken at the cfg_clk edge that first samples
cfg_rst_n low gets no response but takes effect as the interface document gives (section Resets).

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

Each fill holds fetch_req_ready low for at least five cycles, from the cycle in which it begins to wait through
fill cycle 4. A fill begins to wait in the third cycle after its second beat is on the pins, or later while the
other miss's fill waits or runs (interface document, section Fetch). The interface document, section Fills against snoops, gives cycle by cycle what
the ports show when a snoop or a fetch meets a miss of its line while the beats arrive and while the fill waits
or runs: when fetch_req_ready is low, when each response leaves and with retry or data, when snoop_credit and
snoop_ack pulse, and what a later fetch of the line returns.

Power
-----

The block has no supply pins at its edges. Its supply pins are the VDD and VSS straps on M8 and M9 over the die,
where the package's bumps land, and the abstract carries them as the pins VDD (USE POWER) and VSS (USE GROUND)
on those two layers. The abstract also obstructs every routing layer from M1 to M9 over the whole block, clear of
each pin by one spacing. Nothing of the parent may route over the block, since M1 to M7 carry its signals and M8
and M9 its grid.

The block is fed only from the package's 50 um bump array over it, with a 20 um pad at each bump. The parent
must place the block so that a bump centre lies at (16.424, 37.480) um from the block's origin, its lower-left
corner. This is the array centred on the die at (116.424, 87.480) um: five columns at x = 16.424 + 50i
(i = 0 to 4) and three rows at y = 37.480 + 50j (j = 0 to 2), with VDD where i + j is even and VSS where it is
odd, so eight VDD bumps, the one at the offset among them, and seven VSS bumps. The block's feed points are the
crossings of the net's M9 and M8 straps under each pad, on M9, twelve under every pad, 96 for VDD and 84 for VSS.
flow/bump_sources.tcl writes them from the floorplan's straps into the sign-off power settings
(signoff/omolon_l1i.power.toml).

The sign-off IR figures hold only for the block placed so. In run release-1 its drop at virus power is 0.75%
on VDD and 0.86% on VSS of 0.7 V (5.22 and 5.99 mV). A bump array at any other offset lands on other strap
crossings, or on none.

The block's IR limit is 3% per rail at 1.25 times the power-virus power, measured from these feed points to the
cells. This is the block's own share. Drops in the bumps, the package and any grid that the parent adds lie
outside it and add to it, so the parent must budget them from the chip's total. The virus-load IR map in the
hand-off shows where the block's drop falls.

In runs route-6 and release-1, whose layouts are the same, under the virus load of the workload run with every macro at the specification's power (62.6 mW
in all), the signoff command's static analysis from the 96 VDD and 84 VSS feed points gives the figures below.
``make ir-map`` draws them as one picture a rail (ir/VDD.ir.png and ir/VSS.ir.png in the hand-off) and writes
the worst drop inside two boxes: the north band above the predecode macros (y from 139.2 um to the north edge),
which holds the fetch queue, the refill buffers, the snoop unit and their clock buffers, and the data row (y up
to 86.16 um).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - worst, at virus power (1.25 times)
     - where
     - north band, data row
   * - VDD
     - 5.22 mV, 0.75% (0.93%)
     - clk_macro_middle, a macro clock buffer beside the tag macros (95.8, 128.3 um)
     - 3.43 mV (0.49%) at (71.3, 161.7 um); 2.82 mV (0.40%)
   * - VSS
     - 5.99 mV, 0.86% (1.07%)
     - the supply pin of u_mirror_ways01 in the north-east corner (222.2, 150.8 um)
     - 5.99 mV (0.86%), the same point; 2.73 mV (0.39%)

The north band shows the broad rise that the requirements expect, about 3 mV over the fetch queue and refill
buffers on both rails, with its worst points at the mirror macros' supply pins. Both rails stay under a third of
the 2.4% limit at virus power. The paths through the band keep their margins in the same run: over the 3,094
flops that stand in it, the worst setup is +18.0 ps at func SS (u_snoop.squash_line[36] to
u_fetch_queue.fetch_rsp_data[109], the squash compare into the response register) and the worst hold +9.6 ps at
FF (fetch_req_addr[37] to u_fetch_queue.g_entry[2].addr_q[37]).

The grid has changed once since the first floorplan: commit 4ac3b42 (run ir-3) let the core straps reach the
rows beside every macro and halved the M5 strap pitch to 2.7 um, which cleared a VSS strip of 40 mV between the
data row and the middle macros. It took M5's signal use at global routing from 14.6% to 16.5%. Every run from
route-2 on used that grid, and no record isolates its effect on the band's slack: the runs between changed the
clock tree, the repair margins and the ECO stage as well. In routes 2 and 3 one router marker in the north band stayed
between a net's pin and the via stack of an M5 strap above it (runs/route-3.rst); routes 5 and 6 left no marker.

Pins
----

The north edge carries, from west to east, the fetch request, the fetch response, the refill, the miss and the
snoop interfaces, each bus in the neighbour's bit order. The west edge carries the AXI4-Lite, control and test
pins, from north to south. The exact order is in flow/pin_order.txt, written from the neighbours' interface
definitions and read by the pin placement. The neighbours must keep the same order at their own edges, and a
change on either side means that the pins are placed again. The order file is delivered with the layout.

The order file lists 696 signal pins on the north edge and 119 on the west edge (98 AXI4-Lite, 4 control and 17
test pins), 815 in all.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - interface
     - north pins
     - signals
   * - fetch request
     - 38
     - fetch_req_valid, fetch_req_ready, fetch_req_addr[39:5], fetch_flush
   * - fetch response
     - 325
     - fetch_rsp_valid, fetch_rsp_addr[39:5], fetch_rsp_data[255:0], fetch_rsp_predecode[31:0],
       fetch_rsp_retry
   * - refill
     - 258
     - refill_valid, refill_id, refill_data[255:0]
   * - miss
     - 38
     - miss_valid, miss_ready, miss_addr[39:5], miss_id
   * - snoop
     - 37
     - snoop_valid, snoop_addr[39:6], snoop_credit, snoop_ack
   * - all
     - 696
     -

The requirements estimated these interfaces at about 760 pins. The interface needs 64 fewer, because its ports
carry only what its protocol uses (interface document, sections Ports, Fetch, Misses and refills, and Snoops).

* Fetch blocks and refill beats are whole, aligned 32-byte blocks, so neither channel has byte masks or a byte
  offset.
* The data buses carry no ECC or parity. Parity covers only the tag and mirror rows inside the block.
* A miss and its beats are matched by a one-bit id, since the block has two miss-status entries. A beat carries
  no beat number or last flag, because the first beat of an id is the half named by miss_addr[5] and the second
  is the other half.
* Fetch responses and snoop acknowledges leave in order and carry no id. A response returns its request's
  address instead.
* The refill channel has no ready, since every beat is taken.
* A snoop carries only a line address, with no type, size or data, and its flow control is one credit pulse.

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
     - the abstract: the signal pins on their edges, VDD and VSS as supply pins on the M8 and M9 straps, and
       obstructions on M1 to M9 over the whole block, clear of every pin
   * - Liberty
     - the block's timing model in functional mode, one file for the slow corner, with the max paths, for the
       parent's setup, and one for the fast corner, with the min paths, for its hold. flow/handoff_timing_model.tcl
       writes each in a session with only its corner loaded, from the block's own timing with the extracted
       parasitics and the SDC as sign-off reads it, derates and driving cells included. The arcs carry no clock
       uncertainty, and VDD and VSS are pg_pins (see Timing at the ports)
   * - netlist
     - the final Verilog netlist with scan chains, without filler, decap and tap cells, which the GDS holds
   * - physical netlist
     - omolon_l1i.phys.v, every cell of the layout with its supply pins, fillers, decaps and taps included,
       for the parent's LVS
   * - SPEF
     - the extracted parasitics of the routed block. The kit's extraction rules define a single model (index 0),
       so one SPEF serves every corner, as in sign-off, which extracts once and times SS, TT and FF on it. In
       run route-5 the hand-off SPEF differed from sign-off's only in its date line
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

Release 1.1 hand-off set
------------------------

Release 1.1 is release 1.0's layout with PARITY_ERROR_LOG added by functional ECO, so its pins, pin order,
outline and abstract are release 1.0's, and its LEF is the same file. ``make handoff-eco`` writes its views from
the ECO database into build/handoff-eco/, and handoff/release-1.1/ holds the committed ones with their MANIFEST.
The set differs from release 1.0's in four ways.

* The SDCs stand alone (design review, finding H1). There is one for each mode and corner, func_slow.sdc,
  func_fast.sdc, shift_slow.sdc and shift_fast.sdc, in ps and fF with propagated clocks. Each port delay already
  holds the mean register clock arrival of this layout at its corner, the late arrival in -max and the early one
  in -min, so it counts from the clock edge at the port and needs no other file. The first line names the
  database and the project SDC it was written from (flow/handoff_sdc.tcl). ``make handoff-eco`` reads each back
  in a fresh sta session with the hand-off netlist and SPEF, and every port delay must be the same as with the
  project's SDC.
* The GDS and SPEF carry no write date (H2). The GDS is the flow's stream with the dates of the library and its
  structures cleared (flow/handoff_gds.py), and the SPEF's date line reads ``*DATE "0"``, so two builds of one
  database give the same sha256. ``make check-manifest HANDOFF_MANIFEST=handoff/release-1.1/MANIFEST
  HANDOFF_DIR=build/handoff-eco`` (scripts/check_manifest.py) holds every view, committed or built, to its size
  and sha256. Release 1.0's manifest keeps the dated digests, which no rebuild can give.
* scan_en is timed in shift (H3). Release 1.0 held it at 1 by case analysis in both modes, so its buffer tree
  was never timed. Release 1.1's shift constraints (eco/shift.sdc) time it like the other test inputs, 4 ns from
  the tester's edge, at every scan multiplexer and every clock gate's test enable. Its tree takes 0.53 ns from
  the port to the farthest clock gate at SS, and the worst check from scan_en leaves 5.07 ns in run eco-log-2. The
  parent's budget for scan_en is therefore the shift mode's 4 ns, like scan_in's. In functional mode it stays at
  0 by case analysis.
* The timing models come in two pairs (H4), omolon_l1i_slow.lib and omolon_l1i_fast.lib in functional mode and
  omolon_l1i_shift_slow.lib and omolon_l1i_shift_fast.lib in shift, each corner written in a session of its own.
  The shift pair carries scan_en's setup and hold arcs against clk, which the functional pair has no use for,
  and ``make check-timing-model-eco`` holds both pairs to the block's own timing within 2 ps or 2%.

Release 2.1 hand-off set
------------------------

Release 2.1 is the 1 GHz grade as delivered: release 1.1's function with the repair of three faults (interface
document, opening section), on release 1.0's outline, pins and pin order, so it drops into the place that release
1.0 takes in the core's floorplan. It is a layout of its own, placed, clocked and routed afresh from release
1.1's RTL with the repair patch. It supersedes release 2.0, whose hand-off set is not kept. ``make
handoff-grade`` writes its views into build/handoff-grade/, and handoff/release-2.1/ holds the committed ones with
their MANIFEST. The set has the same views and the same form as release 1.1's (stand-alone SDCs by mode and
corner, functional and shift timing models, dateless GDS and SPEF).

What stays as in release 1.0:

* The footprint, 232.848 x 174.960 um, every pin's shape, layer and place, and the pin order.
  handoff/release-2.1/pin_order.txt equals handoff/pin_order.txt, and the grade's sign-off holds ports, pins,
  pin order and outline to release 1.0's final database.
* The M8 and M9 straps, so the bump feed points and the abstract's VDD and VSS pins are where they were. The
  grade's flow writes its feed points from its own floorplan, and its sign-off holds them equal to
  signoff/omolon_l1i.power.toml.
* The scan ports and the eight chains, ordered by the clock tree as before. The chains' flops and order are the
  grade's own, so scan patterns come from handoff/release-2.1/scan_chains.txt.

What differs:

* Function. A COMMAND or ERROR_INJECT write taken at a cfg_clk edge that samples rst_n low gets SLVERR, so
  software that configures the block during a core reset must write those registers after rst_n rises (interface
  document, sections Configuration registers and Resets). The other two repairs change nothing that a correct
  cluster or front end relies on.
* Clocks and budgets. clk is 1 GHz and cfg_clk 500 MHz, still divided by two outside the block and edge-aligned
  with clk. The budgets outside the block are 400 ps on the fetch interfaces, 502 ps on miss, refill, snoop and
  rst_n, and 1,021 ps of 2,000 on AXI4-Lite and cfg_rst_n. Scan shift is unchanged at 100 MHz with 4 ns.
* Arrival of cfg_clk against clk. The paths between the two clocks leave release 2.1, at SS and FF on its
  extracted layout, +64.9 ps of setup and +35.6 ps of hold from cfg_clk to clk and +115.4 ps and +22.1 ps from
  clk to cfg_clk, beyond the 35 ps and 10 ps of uncertainty (``make clock-offset-grade``, run repair-1). A later
  cfg_clk takes from the first setup and the second hold, so cfg_clk may arrive at its pin up to 35.6 ps before
  and 22.1 ps after clk, on top of that uncertainty. The hand-off SDCs keep the clocks edge-aligned.
* Timing models and SDCs. Every arc of the Liberty models and every resolved port delay in the SDCs is the
  grade's own, from its own layout and clock tree. A parent that instantiated release 1.0, 1.1 or 2.0 must read
  the new pair for each mode.
* Power. At the virus workload's activity and the typical corner the block draws 74.0 mW at 1 GHz,
  with the specification's macro powers scaled with the clock. The static drop at that load is 6.97 mV (1.00% of
  0.7 V) on VSS and 6.37 mV on VDD, beside the mirror macros and the middle clock buffer as before
  (handoff/release-2.1/ir/, run repair-1). Both figures are estimates.

The port budgets below are measured on the grade's own timing (``make port-budgets-grade``), in the same form as
release 1.0's under Timing at the ports.

.. include:: port_budgets_2_1.inc

Timing at the ports
-------------------

The Liberty models hold the block's derated timing, so the parent keeps its own derates off their arcs and adds
its own clock uncertainty at their checks, as sign-off does inside the block (35 ps setup, 10 ps hold).
scripts/check_timing_model.tcl holds each model to the block's own timing at its corner, at every input's setup
and hold and every output's clock-to-output, within 2 ps or 2%.

The block's SDCs count the port delays from the mean clock arrival at its registers. A parent that reads them
around the model instead counts from the model's clock pin, about 430 ps too early at SS, so it must take its
budgets from the table below and balance its clock tree to the insertion delays that the model's clock pins
carry. ``make port-budgets`` (scripts/port_budgets.py) writes the two tables from the figures that the model
check measures on the block, in functional mode with the locked loads, and ``make signoff`` runs it after the
check. The tables below are its output for the run named in their first line.

The input columns count as the SDC's input delays do: at the input of the SDC's driving cell (BUFx2), after
the mean register clock arrival. The latest arrival is the budget plus the worst setup slack of the interface,
and the earliest change is the minimum input delay, 0 ps, less the worst hold slack, so a negative figure is
how long before the mean arrival an input may already change. Clock-to-output counts from the clock edge at the
clk or cfg_clk pin, with the locked load, and the latest allowed is the figure plus its slack. Every margin
includes the SDC's clock uncertainty. The last column reads the slow model's load table: the margin left at its
largest load, or the load up to which the output still meets its budget. The scan ports' rows are those of
functional mode, at the 1,176 ps period. In shift mode the SDC gives 4,000 ps of the 10 ns period to the outside, and
the slow model's largest clock-to-output of scan_out[3], 1,091.5 ps at 50 fF, leaves about 5 ns (a reading of
the functional model, whose arc is the same flop to the same port). The second table gives the clock insertion at the pins, as the mean clock arrival over the
registers (macros and clock gates left out), with its range.

.. include:: port_budgets.inc

Scan
----

The block has eight scan chains. Chains 0 to 6 (scan_in[6:0] to scan_out[6:0]) hold the clk flops, and chain 7
holds every cfg_clk flop, so no chain crosses a clock domain. The flow stitches them by placement and orders each
along the clock tree once the tree is built. It writes the order, flop by flop from scan_in to scan_out, to
scan_chains.txt among its results (flow/scan_reorder.tcl), and that file is delivered with the hand-off beside
the views of ``make handoff``. In run route-5 the chains are these (route-6 and release-1 have the same lengths).

.. list-table::
   :header-rows: 1
   :widths: 10 26 12 12 40

   * - chain
     - ports
     - clock
     - flops
     - scan_out against scan_in
   * - 0
     - scan_in[0], scan_out[0]
     - clk
     - 1,094
     - the same
   * - 1
     - scan_in[1], scan_out[1]
     - clk
     - 1,094
     - the same
   * - 2
     - scan_in[2], scan_out[2]
     - clk
     - 1,094
     - the same
   * - 3
     - scan_in[3], scan_out[3]
     - clk
     - 1,095
     - inverted
   * - 4
     - scan_in[4], scan_out[4]
     - clk
     - 1,094
     - the same
   * - 5
     - scan_in[5], scan_out[5]
     - clk
     - 1,094
     - the same
   * - 6
     - scan_in[6], scan_out[6]
     - clk
     - 1,095
     - inverted
   * - 7
     - scan_in[7], scan_out[7]
     - cfg_clk
     - 47
     - inverted

The ASAP7 scan flop has only an inverted output, so the value inverts at every flop of a chain, and a chain of
odd length returns its pattern inverted. The test tool must take the inversions from the hand-off netlist.
scan_out is driven only once the chains are stitched, and is low in the RTL.

scan_en enables shift on every chain and is also the test enable of every clock gate, so every gated clock runs
while it is high. Shift runs at 100 MHz on both clock pins. clk and cfg_clk then get the same 10 ns clock with
their rising edges together, so the parent's division of cfg_clk by two must be bypassed in shift. The shift
mode times every port with 4 ns outside the block against its own clock, scan_in[6:0] and scan_out[6:0] against
clk and scan_in[7] and scan_out[7] against cfg_clk.

The parent must hold the following.

* In shift, scan_en stays high for every shift edge and both clocks run as above. The other inputs may take any
  value, since no flop takes its functional input while scan_en is high.
* In capture, scan_en is low, so every clock gate follows its functional enable, and a capture is a cycle of the
  func mode. The capture pulses must keep that mode's relation, with cfg_clk rising only on a rising edge of clk
  and neither clock faster than in functional operation.
* Throughout test, the front end, the cluster and the configuration master must ignore the block's outputs.
  fetch_rsp_valid, miss_valid, snoop_credit, snoop_ack and the AXI4-Lite ready and valid outputs come from
  chained flops and toggle with the shifted data.
* After test, every flop holds test data, the valid bits among them, and the 14 macros, which are on no chain,
  may have been written during shift. rst_n and cfg_rst_n must therefore both be asserted, and the cluster must
  restart its snoop credit count, before the block is used.
