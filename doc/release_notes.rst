Omolon-L1I release 1.0
======================

Release 1.0 is the first hand-off of omolon_l1i to core integration: the routed, signed-off block with its
views. These notes say what the release holds, how it was built and judged, and what is still open. The
integration notes (Omolon-L1I integration notes) say how to use each view.

How it was built
----------------

Run release-1 (runs/release-1.rst) built the block in a fresh clone of commit b94b156, with an empty build
folder, by one command::

   make signoff FLOW_CORES=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--release

make ran synthesis, floorplan, placement, the clock tree, global and detailed routing, the ECO stage, the final
stage and the hand-off views, then the installed signoff command with ``--release`` (nothing may be open, and
the figures are compared with the record in runs/signoff.csv), then the project's own checks. The verdict was
SIGNOFF PASS. The layout is the same as that of run route-6, to the figures of the record.

The hand-off set in handoff/ is the one that this build wrote, and the committed views did not change from
route-6's. Later commits add these notes and three steps to the own checks of ``make signoff``: the
model check, the port budgets and the IR map. Those ran by hand in the same build and passed
(runs/release-1.rst); no whole ``make signoff`` has yet run with them inside it.

Figures of release-1, from the signoff command's report and the own checks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - release-1
   * - verdict
     - SIGNOFF PASS with --release, 31 checks passed (faults 5 of 5, rebuilt 5 of 5, goals, record 21 of 21);
       frozen, antenna and levels not applicable
   * - die
     - 232.848 x 174.960 um (40,739 um2), 14 SRAM macros, 54,156 standard cells, 55.6% utilization
   * - setup
     - +15.7 ps worst (func, SS), met in both modes at SS, TT and FF on the extracted layout
   * - hold
     - +8.8 ps worst (FF, scan_in[4] to the first flop of chain 4)
   * - clock
     - clk insertion 478.5 ps and skew 52.8 ps at SS, macros 84.2 ps ahead of the registers
   * - power
     - 62.6 mW at the workload's activity (typical corner), 4.3 mW of it in the clock tree
   * - static IR drop
     - 0.75% on VDD and 0.86% on VSS of 0.7 V at virus power (limit 2.4%; 3% at 1.25 times)
   * - routing, DRC, LVS
     - no router marker; DRC and LVS pass as the signoff command judges them (notes below)

The hand-off set
----------------

handoff/MANIFEST lists every view with its size, its sha256, the run and commit that made it, and whether it is
committed or stays built. ``make handoff`` rebuilds all of them into build/handoff/ from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - view
     - where
     - use
   * - omolon_l1i.lef
     - committed
     - the abstract for the parent's floorplan and routing: signal pins in the pin order, VDD and VSS pins on
       the M8 and M9 straps, M1 to M9 obstructed over the block
   * - omolon_l1i_slow.lib, omolon_l1i_fast.lib
     - committed
     - the timing models for the parent's setup (SS) and hold (FF), functional mode, derates included
   * - func.sdc, shift.sdc
     - committed
     - the block's constraints by mode
   * - pin_order.txt
     - committed
     - the order of the north and west edges, which the neighbours keep
   * - scan_chains.txt
     - committed
     - the eight chains, flop by flop from scan_in to scan_out
   * - ir/VDD.ir.png, ir/VSS.ir.png, ir/summary.txt
     - committed
     - the static drop of each rail at virus power, and its worst points
   * - omolon_l1i.gds
     - built
     - the layout
   * - omolon_l1i.v, omolon_l1i.phys.v
     - built
     - the logic netlist, and the physical netlist with fillers, taps and supply pins for the parent's LVS
   * - omolon_l1i.spef
     - built
     - the parasitics, one extraction for every corner (the kit's rules define one model)

The netlists, the GDS and the SPEF are not committed: the project's requirements keep netlists, GDS and SPEF
out of the repository. They stay built by ``make handoff``, with their sha256 in the manifest. The GDS and the
SPEF carry the date of their writing, so their sha256 changes with every build, while their content does not.

The signoff configuration holds the committed abstract, both Liberty models, the pin order and the scan chains
to the views that each ``make signoff`` builds ([[rebuilt]]).

Checks that judged nothing, and the command's notes
---------------------------------------------------

Three checks of the signoff command had nothing to judge, each with the command's reason:

* frozen: the configuration freezes nothing, since no ECO on a frozen database has been asked for.
* antenna: the ASAP7 kit has no antenna rules.
* levels: no macro is a hardened block with its own layout, since the block is flat.

The command also notes what it left out or estimated. In release-1 these were:

* Timing, power and IR drop near the SRAM macros rest on the fakerams' typical-only views and the
  specification's macro powers, so they are estimates. The macros' own delays carry a 10% derate for it.
* ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted.
* DRC ran on 87 of the die's 432 windows, and 102,575 markers lie in 15 rules that stock blocks break too,
  which the command does not judge.
* Equivalence compared the netlists with scan_en at 0, and 6 of its 25,085 compare points (write data bits of
  the tag macros) rest on 20,000 random cycles rather than a proof.
* Activity for power comes from a simulation without cell delays, so glitch power is left out.
* Nets with a non-default rule (the clock tree's double spacing) were held to the LEF's spacing, not to the
  rule's.

Known faults
------------

Release 1.0 has the three faults below. Release 2.1, the 1 GHz grade, repairs them, and release 1.0 keeps them. The
rules are those of the interface document (Omolon-L1I interface).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - fault
     - rule broken
   * - A lookup made while the cache is disabled leaves a valid copy of its line, and the fill of its miss
       installs the line in a second way. When the snoop of a write to the line waits in the snoop queue until
       after that fill, a hit before the snoop's lookup can return the bitwise OR of the two versions.
     - No line is valid in two ways of a set, and a response carries a version of the line that the L2 has
       held (interface document, sections Cache enable and Fetch).
   * - A refill beat on a free miss_id, in the cycle of the F2 that allocates that id, is returned as that
       miss's data.
     - A beat counts only if its refill_id names a miss that is outstanding in the cycle in which the beat is
       on the pins (interface document, section Misses and refills).
   * - A write to ERROR_INJECT or COMMAND while rst_n alone is low is answered OKAY and lost, or acts once
       after the reset.
     - Such a write gets SLVERR and has no effect (interface document, sections Configuration registers and
       Resets).

What is open
------------

* One mutant survives the bench: ``response_load`` of the fetch queue stuck at 1 reloads the response register
  in cycles with fetch_rsp_valid low, which changes only pins whose value the interface leaves open while valid
  is low. A second draw left the copy of entry 2 of the fetch queue on a flush, which no sequence at the ports
  reaches (runs/mutants-1.rst).
* Hold at FF keeps 8.8 ps on the scan-in path of chain 4, the least margin of any endpoint: the scan_in pins
  stand at the south end of the west edge, and moving them would change the floorplan after freeze.
* The ECO stage's reroute has not met DRT-1231 since route-4, so its retry for that stop has never run, and its
  cause is not known. The reroute sweeps the whole die even for a few nets (38 minutes at 12 threads).
* The Liberty writer (flow/handoff_timing_model.tcl) sets the ports' parasitics through OpenSTA's internal
  commands (sta::set_pi_model, sta::set_elmore), which a later OpenROAD may change.
* The timing models carry functional mode only. Shift mode, at 100 MHz, has no model of its own.
