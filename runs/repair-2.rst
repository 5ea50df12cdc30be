repair-2: the release run of release 2.1 from a clean clone
===========================================================

Run repair-1 laid out release 2.1 stage by stage in one build and signed it off, but one own step, the four-state
reset check, could not elaborate the loop of the repair's copy compare in l1i_miss under Icarus. The compare in
grade/rtl.patch is now written out for each of the four ways (commit 442ec1d). We checked first that this leaves
the layout alone: ``make grade-synth`` in a scratch clone gave a synthesized database identical byte for byte to
repair-1's, and a netlist that differs only in the source-path attributes. The reset check passed on the
rewritten source (14 control outputs known at the end of reset and 4 cycles after), so pending row
grade-reset-x went in the same commit.

This run is the release run that repair-1 lacked: ``make signoff FLOW_CORES=14 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--release`` in a fresh clone of commit 442ec1d, with an empty build folder, started at 10:44 on
24 December 2026. It built releases 1.0, 1.1 and 2.1 from synthesis to the hand-off views and judged all three
with the release bars and the own steps.

How the build ran
-----------------

=======================  ===============  ===============
stage                    release 1.0      release 2.1
=======================  ===============  ===============
synthesis ends           10:46            10:46
clock tree ends          11:06            11:16
global route ends        11:17            11:40
detailed route           11:17 to 12:14   12:15 to 13:23
ECO stage ends           13:24            13:44
final ends               13:25            13:46
=======================  ===============  ===============

The grade's detailed router ran 69 minutes at its pinned eight threads, with a peak of 27.5 GB. Release 1.0's ECO
stage waited for the routing lock behind it from 12:18 to 13:23, although it had nothing to reroute, and release
1.1's ECO apply then ran until 14:11. Nothing was done by hand. The sign-off of the three releases began at
about 14:15.

The grade's ECO stage read the same figures as in repair-1::

   == routed, extracted
   worst slack max -19.31
   worst slack min -2.88
   == after the swaps
   worst slack max 11.95
   worst slack min 6.03

Every hand-off view that ``make handoff-grade`` wrote equals the committed one of handoff/release-2.1/: the LEF,
the four Liberty models, the four SDCs, the pin order and the scan chains byte for byte, and the GDS, both
netlists and the SPEF by the hashes in the manifest. The layout of repair-1 is therefore what a clean checkout
builds.

Sign-off
--------

Release 1.0, ``signoff/omolon_l1i.toml --release``::

   PASS  faults       5 of 5 items passed, 348 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS omolon_l1i: 31 passed; not applicable: frozen, antenna, levels

All 13 of its own steps passed.

Release 1.1, ``signoff/omolon_l1i_eco.toml --release``::

   error macros: 8 of 1558 macro inputs are undecided: u_tag_ways23.u_macro/wd_in[27], ...
   SIGNOFF FAIL omolon_l1i-eco (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

This is the pending tool row of every run since eco-log-2, tried again here. The own proof of the 8 points
(eco-equiv-points) and the other own steps of release 1.1 passed.

Release 2.1, ``signoff/omolon_l1i_1ghz.toml --release``::

   PASS  rebuilt      13 of 13 items passed, 3 s
   PASS  bench        16 of 16 items passed, 656 s
   PASS  faults       4 of 4 items passed, 565 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=51159 cell_area_um2=7490.3 wire_length_um=6.0391e+05 power_mw=74.021 period_ns=1
            setup_slack_ns=0.011924 hold_slack_ns=0.004525 timed_endpoints=42684 ...
   SIGNOFF PASS omolon_l1i_1ghz: 32 passed; not applicable: antenna, levels

All 14 of its own steps passed, the four-state reset check among them::

   PASS x after reset: 14 control outputs known at the end of reset and 4 cycles after
   PASS manifest handoff/release-2.1/MANIFEST: 18 views match their size and sha256
   cfg_clk may arrive up to 35.6 ps before and 22.1 ps after clk at the pins, ...

The figures equal repair-1's in every recorded digit, and the cell counts (54,673 final, SLVT 14.4%) too.
``make signoff`` ended after 5 hours 7 minutes with 37 own steps passed and one failed, eco-signoff, which is
release 1.1's equivalence row above, so its exit status was 2.

Before and after
----------------

========================================  ================  ================
figure                                    repair-1          repair-2
========================================  ================  ================
how built                                 stage by stage    one make signoff, clean clone
release 2.1 verdict                       SIGNOFF PASS      SIGNOFF PASS with --release
release 2.1 own steps                     13 of 14          14 of 14
setup, func, SS (ps)                      +11.92            +11.92
hold, FF (ps)                             +4.53             +4.53
cells, synthesized / final                51,159 / 54,673   51,159 / 54,673
========================================  ================  ================

What was not run
----------------

* The DRC check draws sampled windows, as in every run, so the layout is not checked in full by it.
* CI was rehearsed once on commit 442ec1d with an empty HOME while this run was building: 11 passed, 0 failed,
  1,088 s.
