base-2: release 1.0 rebuilt by make signoff from an empty build folder, with every own step inside the run
=============================================================================================================

release-1 ran before three own steps (the model check, the port budgets and the IR map) joined
scripts/signoff.sh, and those steps had then only run by hand in its build. This run rebuilds release 1.0 on a
new machine from commit 3cdfe59 with an empty build folder, so that one run of the project records all twelve.

How it ran
----------

``make signoff FLOW_CORES=14 SIGNOFF_JOBS=14 RUN_NAME=base-2`` ran once, from 19:37 on 22 December 2026, without
--release. From the results' times::

   stage                 finished   minutes
   synthesis             19:39      2
   floorplan             19:40      1
   placement             19:45      5
   clock tree            19:52      7
   global routing        20:01      9
   detailed routing,
   ECO stage             20:57      56
   final stage           20:59      2
   hand-off views        21:01      2
   signoff command       21:20      19
   own checks            21:26      6
   total                            1 h 49 min

Verdict
-------

From the run's log::

   SIGNOFF PASS omolon_l1i: 31 passed; not applicable: frozen, antenna, levels
   PASS timing model at slow, fast
   port budgets of run base-2 in /work/main/build/handoff/port_budgets.rst
   VDD: worst drop 5.219 mV (0.746% of 0.7 V) at clk_macro_middle VDD on M1 (95.796, 128.250) um, 153033 pins, VDD.ir.png
   VSS: worst drop 5.991 mV (0.856% of 0.7 V) at u_mirror_ways01.u_macro VSS on M1 (222.200, 150.816) um, 153033 pins, ground, VSS.ir.png
   12 passed, 0 failed

The record check passed 21 of 21, and report.json gives release-1's figures to the last digit: setup +15.711 ps,
hold +8.786 ps at FF, wire length 593,991.238 um, 699,604 vias, 54,156 cells, 62.571 mW and 5.991 mV on VSS. The
machine was new, so the flow repeats across machines at a fixed 14 threads as it does on one.

What was not run
----------------

--release was not given, so the release bars were not applied in this run; release-1 applied them to the same
layout.
