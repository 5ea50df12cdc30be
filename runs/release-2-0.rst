release-2-0: all three releases, make signoff with --release from a clean clone and an empty build folder
=========================================================================================================

This run builds release 1.0, release 1.1 and release 2.0 from nothing, as a chip team would from the release
commit, and judges all three with the release bars, which allow nothing open. Release 1.1's equivalence row (a
fault of the command, runs/equiv-1.rst) was still in signoff/pending, so its verdict could not be a pass.

The first attempt ran out of memory
-----------------------------------

``make signoff FLOW_CORES=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--release`` first ran at 12:14 on 23 December 2026 in a
fresh clone of commit 9d67c59. make runs release 2.0's flow beside release 1.0's, and both reached detailed
routing together: release 1.0's router at 12:37, release 2.0's at 12:51. The kernel killed release 1.0's::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 50% with 20521 violations.
       elapsed time = 00:07:17, memory = 27660.02 (MB).
   Command terminated by signal 9
   Elapsed time: 22:11.55[h:]min:sec. CPU time: user 12577.60 sys 496.06 (981%). Peak memory: 29361548KB.
   make[1]: *** [flow.mk:124: .../stamps/base/route-842273cc735d41f1] Error 2

Release 2.0's router held 27.8 GB at that moment, so the two needed about 57 GB of the machine's 47. In the
builds before, each had routed alone: release 1.0's router peaked at 29.5 GB, release 2.0's at 27.5 GB and the
router inside release 1.1's ECO stage at 31.1 GB. Every other flow step whose log gives its peak stays under 4 GB. The stop was made by hand
at 13:27, once release 1.0's flow had failed.

Commit 953ca29 puts these three steps, and the ECO stage's reroute, under one lock (flock on
build/flow/detailed_route.lock), so the flows take turns at detailed routing and run side by side otherwise.
The stages' inputs and hashes are unchanged.

How it ran
----------

The same command ran again from 13:27 in a new fresh clone, of commit 953ca29, with a new, empty build folder.
make built release 1.0 from synthesis to the GDS and its hand-off views, release 1.1 by the ECO stage on that
final database, and beside them release 2.0 from synthesis to its GDS and hand-off views at eight threads. Then
scripts/signoff.sh ran the signoff command and the own checks of all three. No database was copied by hand. From
the logs' times and /usr/bin/time::

   step                                      release 1.0 (14 threads)    release 2.0 (8 threads)
   synthesis to detailed placement           13:27 to 13:35              13:27 to 13:36
   clock tree                                13:43, 8 min                13:49, 14 min
   global routing                            13:51, 8 min                14:09, 19 min
   waiting for the routing lock              -                           14:09 to 14:41
   detailed routing                          13:51 to 14:41, 50 min      14:41 to 15:52, 70 min
   ECO stage                                 14:45, then its reroute     15:52 to 15:57
                                             waited for the lock to 15:52
   final stage, GDS                          15:54                       15:59
   hand-off views                            15:54 to 15:59              15:59 to 16:12
   release 1.1 synthesis                     15:59 to 16:02
   release 1.1 ECO stage                     16:02 to 16:37 (it found the lock free)
   release 1.1 final stage, hand-off views   16:37 to 16:48
   signoff command and own checks, 1.0       16:48 to 17:13
   signoff command and own checks, 1.1       17:13 to 17:38
   signoff command and own checks, 2.0       17:38 to 18:08
   total                                     4 h 40 min 52 s, peak resident memory 32.4 GB, exit status 2

Release 1.0's ECO stage had nothing to reroute (``nothing was rerouted: the router left no marker and every net
has its wire``), but its reroute step waited an hour for release 2.0's router all the same. Its final stage and
hand-off views would otherwise have run during that hour. Release 1.1's ECO stage needed the lock after that
hour in any case, so the wait cost about ten minutes of the total. The exit status is that of the failed
eco-signoff step.

Verdicts
--------

From build/signoff-own/signoff.log, eco_signoff.log and grade_signoff.log::

   SIGNOFF PASS omolon_l1i: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF FAIL omolon_l1i-eco (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults
   SIGNOFF PASS omolon_l1i_1ghz: 32 passed; not applicable: antenna, levels

   ERROR equiv        5 of 6 items passed, 170 s
         error macros: 8 of 1558 macro inputs are undecided: u_tag_ways23.u_macro/wd_in[27], ...

All three report.json files give ``"release": true``.

* Release 1.0 passed every check, rebuilt 5 of 5, faults 5 of 5 and record 21 of 21 among them.
* Release 1.1 passed every check but equivalence, on the same 8 points as in eco-log-2, release-1-1 and the
  retry under signoff 1.6d. The release bars do not let that row stand open. Frozen 6 of 6, rebuilt 11 of 11 and
  record 21 of 21 passed.
* Release 2.0 passed every check, rebuilt 13 of 13, frozen 4 of 4 (ports, pins, pin order and outline against
  release 1.0's final database of this same run), faults 1 of 1 (the planted late cache_enable) and record
  21 of 21 among them.

The own steps gave "36 passed, 1 failed" (failed: eco-signoff). All twelve of release 1.0, eleven of the twelve
of release 1.1 and all thirteen of release 2.0 passed, among them:

* grade-rtl-equiv, ``9804 points proved; run time 81 s`` by one-step induction over 8,136 register bits;
* eco-equiv-points, ``8 of 8 points proved``;
* the scan shift simulation through every chain of each release's final netlist;
* eco-manifest and grade-manifest, ``18 views match their size and sha256`` for handoff/release-1.1/MANIFEST and
  handoff/release-2.0/MANIFEST, so both releases' GDS and SPEF, written without a date, came out byte for byte as
  committed.

Figures
-------

Every figure of the three reports equals that of the run before it to the last printed digit, apart from the
bench's RTL simulation time: release 1.0 those of release-1 and base-2, release 1.1 those of eco-log-2 and
release-1-1, release 2.0 those of grade-route-1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 2.0
   * - setup, func, SS (ps)
     - +15.7
     - +10.0
     - +0.46
   * - hold, FF (ps)
     - +8.8
     - +6.0
     - +0.62
   * - static IR drop, VSS
     - 0.86% (5.99 mV)
     - 0.86% (6.00 mV)
     - 1.00% (7.02 mV)
   * - SLVT share
     - 14.8%
     - 14.7%
     - 16.0%
   * - cells
     - 54,156
     - 54,674
     - 54,775
   * - power (virus workload, estimate)
     - 62.6 mW
     - 62.7 mW
     - 73.6 mW

What this run leaves
--------------------

Release 2.0 is signed off from a clean clone by one ``make signoff --release``, and release 1.0 with it. Release
1.1 stays as before, with its one tool row. The run took 4 hours 41 minutes, of which the three routing steps, one at
a time, took 2 hours 35 minutes. The routers' memory, not the cores, sets the schedule on this machine.
Release 1.0's ECO reroute step takes the lock even when it has nothing to reroute, which cost about ten
minutes here.
Release 2.0's setup and hold margins stay under 1 ps beyond the uncertainty, so a change of tool, thread count or
flow setting must be judged again by this run.
