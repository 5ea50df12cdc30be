release-1: release 1.0, make signoff with --release from a clean clone and an empty build folder
================================================================================================

The release bars of the signoff command allow nothing open and compare the figures with the record in
runs/signoff.csv, which route-6's layout renewed. This run builds the block once more from nothing, as a chip team
would rebuild it from the release commit, and judges it with those bars.

How it ran
----------

``make signoff FLOW_CORES=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--release`` ran once, from 09:43 on 22 December 2026,
in a fresh clone of commit b94b156 whose build folder was a new, empty folder. make built every stage from
synthesis to the GDS and the hand-off views, then scripts/signoff.sh ran the signoff command and the own checks.
No database was copied by hand. From the stage logs' times and /usr/bin/time::

   stage                 finished   minutes
   synthesis             09:46      3
   floorplan             09:47      1
   placement             09:55      8      HPWL after global placement 384,637,627, as in route-4 to route-6
   clock tree            10:10      15     1,003 hold buffers, as in route-6
   global routing        10:26      16     with its repair
   detailed routing      12:26      120    with the filler cells; 158, 1 and 0 violations in the last passes
   ECO stage             12:33      7
   final stage           12:36      3
   hand-off views        12:41      5      with the abstract check
   signoff command       13:08      27     28 checks, 14 jobs
   own checks            13:25      17
   total                            3 h 42 min 41 s, peak resident memory 30.2 GB, exit status 0

Verdict
-------

From build/signoff-own/signoff.log::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 621 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS omolon_l1i: 31 passed; not applicable: frozen, antenna, levels

report.json gives ``"release": true``. The own checks of that commit (scan shift, reset, floorplan, cells, SLVT
share, clocks, outline and the margins report) all passed: "9 passed, 0 failed".

The layout is route-6's: every figure of the record is the same to its last digit (wire length 593,991.238 um,
699,604 vias, 54,156 cells, cell area 7,421.45 um2, power 62.571 mW, setup +15.711 ps, hold +8.786 ps at FF,
IR drop 5.991 mV on VSS). The flow repeats at a fixed thread count of 14.

Hand-off set
------------

The [[rebuilt]] check held the committed abstract, both Liberty models, the pin order and the scan chains to the
views of this build, 5 of 5. scripts/handoff_manifest.py then copied the committed views from this build into
handoff/: git found no change in any of them, nor in the two IR pictures. Of the views that stay built, both
netlists have the same sha256 as route-6's; the GDS (97,417,158 bytes) and the SPEF (117,189,401 bytes) have
the same sizes but other sha256, since each carries the date of its writing.

Own steps added after the run
-----------------------------

Commits c7167df and after add three steps to scripts/signoff.sh: the model check (make check-timing-model), the
port budgets (make port-budgets) and the IR map (make ir-map). Their scripts did not change the flow or the
views. They ran by hand in this build on commit c13b4ca and after, with these results::

   PASS timing model at slow, fast
   port budgets of run release-1 in build/handoff/port_budgets.rst
   VDD: worst drop 5.219 mV (0.746% of 0.7 V) at clk_macro_middle VDD on M1 (95.796, 128.250) um
   VSS: worst drop 5.991 mV (0.856% of 0.7 V) at u_mirror_ways01.u_macro VSS on M1 (222.200, 150.816) um

make ir-map first wrote no summary in this build, since its folder did not exist yet, and still passed: tee's
failure was not read. The target now makes the folder and fails when tee fails (seen to fail on a folder that
is a file). No whole ``make signoff`` has run with the three steps inside it yet.
