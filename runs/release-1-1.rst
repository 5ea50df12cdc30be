release-1-1: both releases, make signoff with --release from a clean clone and an empty build folder
======================================================================================================

This run rebuilds release 1.0 and release 1.1 from nothing, as a chip team would from the release commit, and
judges both with the release bars, which allow nothing open. Release 1.1's equivalence row (a fault of the
command, runs/equiv-1.rst) was still in signoff/pending, so its verdict could not be a pass.

How it ran
----------

``make signoff FLOW_CORES=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--release RUN_NAME=release-1-1`` ran once, from 01:21
on 23 December 2026, in a fresh clone of commit 40d6242 whose build folder was a new, empty folder. make built
release 1.0 from synthesis to the GDS and its hand-off views, then release 1.1 by the ECO stage on that final
database, and scripts/signoff.sh ran the signoff command and the own checks of both. No database was copied by
hand. From the results' times and /usr/bin/time::

   stage                          finished   minutes
   synthesis                      01:23      2
   floorplan                      01:24      1
   placement                      01:29      4
   clock tree                     01:36      8
   global routing                 01:44      8
   detailed routing               02:30      46     27,001 violations after the first pass, then 5,145, 4,478, 158, 1, 0
   ECO stage and final stage      02:35      5      release 1.0's
   release 1.1 synthesis          02:41      6      with release 1.0's hand-off views
   release 1.1 ECO stage          03:13      32     the reroute cleared 4,472 markers in 16 passes, as in eco-log-2
   release 1.1 final stage        03:15      2
   hand-off views of release 1.1  03:24      9
   signoff command, release 1.0   03:43      19     14 jobs
   own checks, release 1.0, and
   signoff command, release 1.1   04:03      20
   own checks, release 1.1        04:12      8
   total                                     2 h 50 min 21 s, peak resident memory 31.8 GB, exit status 2

The machine is faster than the one of release-1 (3 h 43 min for release 1.0 alone). The exit status is that of
the failed eco-signoff step.

Verdicts
--------

From build/signoff-own/signoff.log and eco_signoff.log::

   SIGNOFF PASS omolon_l1i: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF FAIL omolon_l1i-eco (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

   ERROR equiv        5 of 6 items passed, 147 s
         error macros: 8 of 1558 macro inputs are undecided: u_tag_ways23.u_macro/wd_in[27], ...
         [open: tool: 8 of 1,558 macro inputs undecided (runs eco-log-2 and equiv-1): ...]

Both report.json files give ``"release": true``. Release 1.0 passed every check, rebuilt 5 of 5, faults 5 of 5
and record 21 of 21 among them. Release 1.1 passed every check but equivalence, the same 8 points as in
eco-log-2, which the release bars do not let stand open: frozen 6 of 6, rebuilt 11 of 11, goals 11 of 11 and
record 21 of 21 among them. The ECO configuration names no planted fault, so faults is not applicable there.

The own steps gave "23 passed, 1 failed" (failed: eco-signoff). All twelve of release 1.0 passed, and all
eleven of release 1.1, among them:

* eco-equiv-points, the own proof of the 8 points, ``8 of 8 points proved``;
* eco-scan-shift through every chain of release 1.1's final netlist;
* eco-manifest, ``PASS manifest handoff/release-1.1/MANIFEST: 18 views match their size and sha256``, so the
  GDS and SPEF of release 1.1, written without a date, came out byte for byte as committed from a clean clone.

Figures
-------

Every figure of both reports equals that of the run before it to the last printed digit: release 1.0 those of
base-2 and release-1, release 1.1 those of eco-log-2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, func, SS (ps)
     - +15.7
     - +10.0
   * - hold, func and shift, FF (ps)
     - +8.8
     - +6.0
   * - clock skew, clock slew (ps)
     - 52.7, 34.8
     - 52.7, 43.7
   * - IR drop, worst rail (mV)
     - 5.991
     - 5.997
   * - cells, cell area (um2)
     - 54,156, 7,421.45
     - 54,674, 7,470.78
   * - wire length (um)
     - 593,991
     - 604,565
   * - power (mW)
     - 62.571
     - 62.722

What this leaves
----------------

Release 1.0 stands signed off with ``--release`` from a clean clone once more. Release 1.1 is not signed off:
its one miss is the equivalence row, a limit of the command that the own step covers, and it stays in
signoff/pending.

More DRC draws of release 1.1
-----------------------------

The signoff DRC runs the deck on 87 of the die's 432 windows, and release 1.1 had only been judged on the
default draw. After this run, ``signoff run signoff/omolon_l1i_eco.toml --only drc --seed N`` ran on release
1.1's layout for seeds 2, 3 and 4, each with its own ``--out``. That layout is eco-log-2's, whose GDS has the
sha256 of the manifest that this run matched. Each draw passed, with no marker outside the 15 rules that stock
blocks break too::

   seed 2   PASS  drc   3 of 3 items passed, 316 s   101,589 markers in stock rules, not judged
   seed 3   PASS  drc   3 of 3 items passed, 302 s   102,149 markers in stock rules, not judged
   seed 4   PASS  drc   3 of 3 items passed, 284 s   100,700 markers in stock rules, not judged

The draws may overlap, so these four draws cover at most 348 of the 432 windows, and the windows left out were
not run.
