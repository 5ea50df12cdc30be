Omolon-L1I release 2.0
======================

Release 2.0 is the 1 GHz grade of release 1.1, for the faster part of the processor whose cores run at 1 GHz.
It behaves exactly as release 1.1 at the ports in every cycle, with the same latencies in cycles (a hit in 3,
or 4 on a join to a refill buffer, and a snoop acknowledge in 3), and it keeps release 1.0's outline, pins, pin
order and M8 and M9 straps, so that it drops into the place that release 1.0 takes in the core's floorplan.
clk runs at 1 GHz and cfg_clk at 500 MHz. The specification gives its design (section Release 2.0), and the
integration notes what differs for the integrator (section Release 2.0 hand-off set). Release 2.1 supersedes
release 2.0 and repairs the three faults listed under Known faults.

Release 2.0 is signed off. In run grade-route-1 its configuration, signoff/omolon_l1i_1ghz.toml, gave SIGNOFF
PASS with 31 checks passed, and all 13 of the project's own steps for it passed, the proof of equality with
release 1.1 among them. With ``--release``, which lets nothing stand open and compares the record, the
configuration gave SIGNOFF PASS again on the same layout, 32 checks passed. The layout was built stage by stage
from committed files in a build whose release 1.0 and 1.1 stages came from earlier runs. Run release-2-0 then
built and judged all three releases with one ``make signoff`` with ``--release`` in a fresh clone with an empty
build folder, in 4 hours 41 minutes: release 2.0 and release 1.0 gave SIGNOFF PASS, release 1.1 failed on its
equivalence tool row alone as before, and every figure came out as in grade-route-1.

How it was built
----------------

Release 2.0 is a layout of its own. ``make grade-source`` applies eco/rtl.patch and eco/tb.patch to a copy of
rtl/ and tb/, and the flow variant ``grade`` (grade.mk, grade/config.mk) synthesizes that copy with ABC aimed at
1,000 ps and places, clocks and routes it with release 1.0's floorplan, grid, scan, clock-tree, repair and ECO
scripts, at a pinned eight threads. No RTL change was needed: the placed trial missed only on the F2 hit, by
21.4 ps, and every timing class met once the clock tree was in (runs grade-trial-1 and grade-route-1). The RTL
is therefore release 1.1's, and ``make grade-rtl-equiv`` proves it equal at every output, macro input and
clock-gate input in every cycle.

The configuration, signoff/omolon_l1i_1ghz.toml, includes the locked 1 GHz limits: 35 ps setup and 10 ps hold
uncertainty, 400 ps outside the block on the fetch interfaces, 502 ps on miss, refill, snoop and rst_n, and
1,021 of 2,000 ps on AXI4-Lite and cfg_rst_n, and the same IR limit, cell ceiling, routing layers, throughput and
latency goals and outline band as release 1.0. Its [frozen] table starts from release 1.0's final database and
keeps ports, pins, pin order and outline, and [[rebuilt]] holds the grade's bump feed points equal to release
1.0's. Macro power at 1 GHz is the specification's totals scaled with the clock, less what each fakeram's Liberty
view gives at 1 GHz (specification, section Release 2.0).

Figures
-------

Figures of run grade-route-1 from the signoff command's reports, against release 1.1 as run eco-log-2 judged it.
Figures that rest on the typical-only fakeram views or on the specification's macro powers are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (eco-log-2, 850 MHz)
     - release 2.0 (grade-route-1, 1 GHz)
   * - setup, func, SS / TT / FF (ps)
     - +10.0 / +203.8 / +269.5
     - +0.5 / +153.0 / +224.0
   * - setup, shift, SS / TT / FF (ps)
     - +5066.1 / +5281.1 / +5399.0
     - +5113.5 / +5339.9 / +5453.6
   * - hold, func and shift, SS / TT / FF (ps)
     - +15.0 / +10.5 / +6.0
     - +23.3 / +13.5 / +0.6
   * - endpoints within 35 ps of setup at SS
     - 21
     - 187
   * - worst, register to register (clk)
     - +16.9, squash_line[10] to fetch_rsp_data[109]
     - +0.5, squash_line[29] to fetch_rsp_data[82]
   * - worst, register to macro
     - +10.0, fill_set[0] to way 3's chip enable
     - +17.5, fill_set[0] to way 3's chip enable
   * - worst, macro to register
     - +111.7
     - +104.7, tag_ways23 read to error_lookup_registered[9]
   * - worst, input to register
     - +32.0, fetch_flush to lookup_addr[32]
     - +48.5, refill_data[48] to beat_data[48]
   * - worst, register to output
     - +105.2, to scan_out[3]
     - +100.0, to scan_out[1]
   * - worst, cfg_clk to clk
     - +138.3, cache_enable to an entry's block register
     - +92.2, cache_enable to an entry's waiting flag
   * - worst, other (clock-gate enables)
     - +91.0, squash_line[15] to the response gate
     - +32.4, refill_valid to the miss unit's pin gate
   * - clock skew, clk, SS (ps)
     - 52.7
     - 50.7
   * - clk insertion at SS (ps)
     - 447.4
     - 459.1
   * - macro lead (ps)
     - 84.6
     - 87.6
   * - clock slew, worst (ps)
     - 43.7
     - 43.0
   * - IR drop, worst rail at virus power
     - 5.997 mV (0.86%), VSS
     - 7.019 mV (1.00%), VSS
   * - SLVT share
     - 14.7%
     - 16.0%
   * - cells, final layout
     - 54,674
     - 54,775
   * - cell area (um2)
     - 7,470.78
     - 7,467.60
   * - wire length (um)
     - 604,565
     - 587,079
   * - power at the workload, typical (mW)
     - 62.722
     - 73.605

Hand-off set
------------

Release 2.0's committed views and their MANIFEST stand in handoff/release-2.0/ at commit d01d1f9: the abstract,
which is byte for byte release 1.0's, the slow and fast Liberty models in functional and in shift mode,
stand-alone SDCs at 1 GHz for each mode and corner, the pin order (equal to release 1.0's), the scan chains and
the IR maps at the 1 GHz virus load. The GDS, both netlists and the SPEF were built by ``make handoff-grade``
without dates and listed by size and sha256. Release 2.1's set has replaced them in later commits, since ``make``
now builds the grade with the repair.

Known faults
------------

Release 2.0 has the three faults below, which it takes from release 1.1's RTL. Release 2.1, the 1 GHz grade with
one repair patch on that RTL, repairs them and supersedes release 2.0. The rules are those of the interface
document (Omolon-L1I interface).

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

* Setup at SS and hold at FF closed with +0.46 ps and +0.62 ps beyond the limits' uncertainty, and 187 endpoints
  lie within 35 ps of setup at SS. Release 2.0 holds the limits but has no margin of its own, so any change of
  tool version, thread count or flow setting must be judged again by the full sign-off.
* The proof of equality pairs registers by name. A later grade patch that renames, duplicates or retimes a
  register falls back to its proof from reset, which covers two power-up states and holds scan_en low, and that
  path has run only on the planted and scratch cases, since release 2.0 needed no RTL change.
* The carried items of releases 1.0 and 1.1 stand: the one surviving mutant (response_load stuck at 1, which
  changes only pins whose value the interface leaves open while fetch_rsp_valid is low, and survives here too),
  DRC on four draws of 87 of the 432 windows (the default and seeds 2 to 4), the typical-only fakeram views,
  the 128x64 macros counted high in power, and release 1.1's equivalence tool row.
