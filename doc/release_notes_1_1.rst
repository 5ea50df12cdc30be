Omolon-L1I release 1.1
======================

Release 1.1 is release 1.0's block with one register more, PARITY_ERROR_LOG at offset 0x14. It holds the set,
the way and the source of the first parity error counted since reset or the last clear, so that field service
can tell a failing tag or mirror row, which comes back at the same set and way after every clear, from random
upsets, which scatter. Ports, pins, the other registers, throughput and latencies are release 1.0's. The
interface document gives the register's rules (section PARITY_ERROR_LOG), and the specification its design and
the ECO procedure (section Release 1.1).

Release 1.1 is not signed off. Its configuration gives SIGNOFF OPEN, and SIGNOFF FAIL with ``--release``, on
one item of equivalence that the signoff command cannot decide and an own proof covers (see What is open).

How it was built
----------------

Release 1.0 is signed off and handed off, so the register went in as a functional ECO on release 1.0's final
database, which make rebuilds from release 1.0's unchanged RTL and scripts. ``make signoff`` builds release 1.0,
then the ECO, and judges both:

* ``make eco-source`` applies eco/rtl.patch and eco/tb.patch to a copy of rtl/ and tb/, and ``make eco-synth``
  synthesizes the copy with the flow's script.
* eco/netlist_patch.py matches the two synthesized netlists net by net on simulated values, and finds 21 new
  flops, 13 changed register inputs (axi_rdata[10:0], axi_rresp[1], axi_bresp[1]) and 259 gates to copy.
* eco/apply.tcl, on release 1.0's final database, adds those cells with every start cell locked in place, taps
  each start net that they read through one new buffer, hangs each new flop on the clock leaf of its nearest
  ungated neighbour and puts it on that neighbour's chain right after it, fixes hold on the new and rewired
  inputs, removes the 32 start cells left driving nothing, and reroutes the 884 touched nets.
* The flow's final steps write the GDS, and ``make handoff-eco`` writes the hand-off views.

The ECO's own configuration, signoff/omolon_l1i_eco.toml, includes the same locked limits and power settings. Its
[frozen] table starts from release 1.0's final database and keeps the ports, pins, pin order, outline and the
place of every start cell, with the 32 removed cells named as exceptions. Equivalence is signoff's equiv
against the resynthesized patched netlist, and goals bound the ECO's size.

Figures
-------

Figures of run eco-log-2 from the signoff command's reports, against release 1.0 as base-2 rebuilt it. Both
were judged in one ``make signoff``. Figures that rest on the typical-only fakeram views or on the
specification's macro powers are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (base-2)
     - release 1.1 (eco-log-2)
   * - setup, func, SS (ps)
     - +15.7
     - +10.0
   * - setup, func, TT (ps)
     - +204.5
     - +203.8
   * - setup, func, FF (ps)
     - +269.7
     - +269.5
   * - setup, shift, SS (ps)
     - +5325.9
     - +5066.1
   * - setup, shift, TT (ps)
     - +5498.5
     - +5281.1
   * - setup, shift, FF (ps)
     - +5588.3
     - +5399.0
   * - hold, func, SS (ps)
     - +24.4
     - +15.0
   * - hold, func, TT (ps)
     - +16.9
     - +10.5
   * - hold, func, FF (ps)
     - +8.8
     - +6.0
   * - hold, shift, SS (ps)
     - +24.4
     - +15.0
   * - hold, shift, TT (ps)
     - +16.9
     - +10.5
   * - hold, shift, FF (ps)
     - +8.8
     - +6.0
   * - clock skew (ps)
     - 52.7
     - 52.7
   * - clock insertion, worst mean (ps)
     - 446.9
     - 448.7
   * - clk insertion at SS (ps)
     - 446.9
     - 447.4
   * - cfg_clk insertion at SS (ps)
     - 444.5
     - 448.7
   * - clock slew (ps)
     - 34.8
     - 43.7
   * - IR drop, worst rail (mV)
     - 5.991
     - 5.997
   * - cells
     - 54156
     - 54674
   * - cell area (um2)
     - 7421.45
     - 7470.78
   * - wire length (um)
     - 593991
     - 604565
   * - power (mW)
     - 62.571
     - 62.722
   * - registers
     - 7707
     - 7728

The verdicts were SIGNOFF PASS for release 1.0 (30 checks passed) and SIGNOFF OPEN for release 1.1: 29 checks
passed, [frozen] with its 32 exceptions, rebuilt 11 of 11 and goals 11 of 11 among them, and equivalence open.
The ECO added 550 cells (at most 612), removed 32 (at most 75), resized and moved none, and rerouted 1,594 nets
(at most 1,768). Every own check ran on release 1.1's netlist and database as well: the scan shift simulation
through every chain, the four-state reset check (on the patched RTL), the floorplan and scan targets, the cell
count, the SLVT share, the clock report, both pairs of timing models, the IR map and the manifest.

Hand-off set
------------

handoff/release-1.1/ holds the committed views and their MANIFEST: the abstract (the same file as release
1.0's), the slow and fast Liberty models in functional and in shift mode, stand-alone SDCs for each mode and
corner, the pin order, the scan chains and the IR maps. The GDS, both netlists and the SPEF are built by ``make
handoff-eco`` and listed by size and sha256. Both GDS and SPEF are written without a date, so ``make
check-manifest HANDOFF_MANIFEST=handoff/release-1.1/MANIFEST HANDOFF_DIR=build/handoff-eco`` confirms a rebuild.
The integration notes (section Release 1.1 hand-off set) say what changed against release 1.0's set. Release
1.0's set stays in handoff/ as it was.

Known faults
------------

Release 1.1 has the three faults below, as release 1.0 does. Release 2.1, the 1 GHz grade, repairs them, and
release 1.1 keeps them.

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

* Equivalence leaves 8 of 1,558 macro inputs undecided: the parity bit of the tag and mirror write rows
  (wd_in[27] and wd_in[59] of the four 128x64 macros). That cone is a start cone that the ECO does not touch.
  Resynthesis of the patched RTL paired the 27 tag bits of its exclusive-OR otherwise than release 1.0's
  netlist, so the two trees share no inner net, and the check's ABC runs with a fixed limit of 50,000
  conflicts that patience does not raise. The row stands in signoff/pending as a fault of the command. In its
  place, scripts/cone_equiv.py proves the 8 cones of the final netlist equal to the resynthesized ones by their
  algebraic normal forms, with scan_en at 0 (run equiv-1), and the rtl check compares them with the patched RTL
  on random cycles.
* With ``--release``, which lets no row stand open, release 1.1 gives SIGNOFF FAIL on that equivalence row
  alone. Run release-1-1 built both releases from a clean clone and an empty build folder: release 1.0 SIGNOFF
  PASS, release 1.1 30 checks passed and equivalence failed, and every own step of both passed, the proof of
  the 8 points and the manifest of this set among them.
* The carried items of release 1.0 stand (release notes of release 1.0, section What is open).
