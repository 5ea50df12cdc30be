Omolon-L1I release 2.1
======================

Release 2.1 is the 1 GHz grade as delivered, for the faster part of the processor whose cores run at 1 GHz. It
carries release 1.1's function with one repair patch on its RTL and keeps release 1.0's outline, pins, pin order
and M8 and M9 straps, so that it drops into the place that release 1.0 takes in the core's floorplan. clk runs at
1 GHz and cfg_clk at 500 MHz, and the latencies in cycles are release 1.1's (a hit in 3, or 4 on a join to a
refill buffer, and a snoop acknowledge in 3). It supersedes release 2.0. The specification gives its design
(section Release 2.0), and the integration notes what differs for the integrator (section Release 2.1 hand-off
set).

Release 2.1 is signed off. In run repair-2, one ``make signoff`` with ``--release`` from a clean clone of commit
442ec1d built all three releases and judged them with the release bars. Its configuration,
signoff/omolon_l1i_1ghz.toml, gave SIGNOFF PASS with 32 checks passed, the four planted faults, the 13 committed
views and the record among them, and all 14 of the project's own steps for it passed. The layout is the one
that run repair-1 built stage by stage, and every hand-off view came out equal to the committed one.

The repair
----------

Releases 1.0, 1.1 and 2.0 break three rules of the interface document (Omolon-L1I interface), and release 2.1
follows them. The repair is grade/rtl.patch on release 1.1's RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - fault of the earlier releases
     - rule and repair
     - test
   * - A lookup made while the cache is disabled leaves a valid copy of its line, and the fill of its miss
       installs the line in a second way. When the snoop of a write to the line waits in the snoop queue until
       after that fill, a hit can return the bitwise OR of the two versions with retry low.
     - No line is valid in two ways of a set (section Cache enable). Fill cycle 4 clears every other way of the
       set whose tag equals the line's.
     - copy_fill, control run
   * - A refill beat on a free miss_id, in the cycle of the F2 that allocates that id, is returned as that
       miss's data before the L2 answers.
     - A beat counts only if its refill_id names a miss that is outstanding in the cycle in which the beat is on
       the pins (section Misses and refills).
     - stray_beats, joins run
   * - A write to ERROR_INJECT or COMMAND while rst_n alone is low is answered OKAY and lost, or acts once
       after the reset.
     - Such a write, taken at a cfg_clk edge that samples rst_n low, gets SLVERR and has no effect (sections
       Configuration registers and Resets).
     - core_reset_writes, core_reset+cfg_reset run

For software the third rule is the one to note: COMMAND and ERROR_INJECT must be written after rst_n rises.
The other two change nothing that a correct cluster or front end relies on. Each test fails on release 2.0's RTL
and passes on release 2.1's, and the grade's faults check plants three patches that each take back one repair
and sees each caught by its run. ``make grade-rtl-equiv`` proves the grade's RTL equal to release 1.1's with the
repair at every output, macro input and clock-gate input in every cycle. The review of the repair (design
review, rows F1 to F3 and V1 to V3) also settled three cases around the resets and the counters in the
interface document, and the bench tests each of them.

How it was built
----------------

Release 2.1 is a layout of its own, not an ECO of release 2.0. ``make grade-source`` applies eco/rtl.patch, the
repair and the bench patches to a copy of rtl/ and tb/, and the flow variant ``grade`` synthesizes that copy
with ABC aimed at 1,000 ps and places, clocks and routes it with release 1.0's floorplan, grid, scan, clock-tree,
repair and ECO scripts at a pinned eight threads. The configuration, signoff/omolon_l1i_1ghz.toml, includes the
locked 1 GHz limits, the same as release 2.0's, with its [frozen] table on release 1.0's final database and
[[rebuilt]] rows for the feed points and the hand-off set.

Figures
-------

Figures of run repair-1 from the signoff command's reports, against release 2.0 as run grade-route-1 judged it. Run
repair-2 gave the same recorded figures (slack, cells, wire length, power) and cell counts.
Figures that rest on the typical-only fakeram views or on the specification's macro powers are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0 (grade-route-1)
     - release 2.1 (repair-1)
   * - setup, func, SS / TT / FF (ps)
     - +0.5 / +153.0 / +224.0
     - +11.9 / +147.4 / +205.0
   * - setup, shift, SS / TT / FF (ps)
     - +5113.5 / +5339.9 / +5453.6
     - +5085.2 / +5302.5 / +5411.5
   * - hold, func and shift, SS / TT / FF (ps)
     - +23.3 / +13.5 / +0.6
     - +22.2 / +17.4 / +4.5
   * - endpoints within 35 ps of setup at SS
     - 187
     - 140
   * - worst, register to register (clk)
     - +0.5, squash_line[29] to fetch_rsp_data[82]
     - +12.6, head[1] to fetch_rsp_data[154]
   * - worst, register to macro
     - +17.5, fill_set[0] to way 3's chip enable
     - +11.9, fill_id to way 3's write data
   * - worst hold, FF
     - +0.6, rst_n to core_reset_n
     - +4.5, refill_data[1] to beat_data[1]
   * - paths between clk and cfg_clk, SS setup / FF hold (ps)
     - not measured
     - cfg_clk to clk +64.9 / +35.6, clk to cfg_clk +115.4 / +22.1
   * - clock skew, clk, SS (ps)
     - 50.7
     - 50.6
   * - clk insertion at SS (ps)
     - 459.1
     - 446.7
   * - macro lead (ps)
     - 87.6
     - 84.9
   * - clock slew, worst (ps)
     - 43.0
     - 51.5
   * - IR drop, worst rail at virus power
     - 7.019 mV (1.00%), VSS
     - 6.974 mV (1.00%), VSS
   * - SLVT share
     - 16.0%
     - 14.4%
   * - cells, synthesized / final layout
     - 51,438 / 54,775
     - 51,159 / 54,673
   * - cell area (um2)
     - 7,467.60
     - 7,490.31
   * - wire length (um)
     - 587,079
     - 603,906
   * - power at the workload, typical (mW)
     - 73.605
     - 74.021

Hand-off set
------------

handoff/release-2.1/ holds the committed views and their MANIFEST: the abstract, which is byte for byte release
1.0's, the slow and fast Liberty models in functional and in shift mode, stand-alone SDCs at 1 GHz for each mode
and corner, the pin order (equal to release 1.0's), the scan chains and the IR maps at the 1 GHz virus load. The
GDS, both netlists and the SPEF are built by ``make handoff-grade`` without dates and listed by size and sha256,
and ``make check-manifest HANDOFF_MANIFEST=handoff/release-2.1/MANIFEST HANDOFF_DIR=build/handoff-grade``
confirms a rebuild. The port budgets and the window of cfg_clk's arrival against clk, measured on the grade's
own timing, are in the integration notes.

What is open
------------

* Setup at SS closed with +11.9 ps and hold at FF with +4.5 ps beyond the limits' uncertainty, and 140 endpoints
  lie within 35 ps of setup at SS. Any change of tool version, thread count or flow setting must be judged again
  by the full sign-off.
* The proof of equality compares the grade with release 1.1's RTL with the repair, which today is the same text,
  so it shows only that no other change came in. The repair's behaviour rests on the bench's tests.
* The carried items of releases 1.0 and 1.1 stand: the one surviving mutant (response_load stuck at 1, which
  changes only pins whose value the interface leaves open while fetch_rsp_valid is low, and survives here too),
  DRC on 87 of the 432 windows, the typical-only fakeram views, the 128x64 macros counted high in power, and
  release 1.1's equivalence tool row.
