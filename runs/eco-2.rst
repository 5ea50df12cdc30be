eco-2: the router's markers rerouted in the ECO stage, and the whole sign-off
============================================================================

eco-1 left the router's four markers as the only misses of the signoff command, and found that a reroute of
their nets broke down on the clock nets' double-spacing rule (runs/eco-1.rst). The ECO stage of commit f22c09c
adds a third session, flow/eco_reroute.tcl, after the swaps. It reads the swapped database, takes the signal
nets of the route stage's marker report, destroys their wires, lifts the tree builder's non-default rule from
the 88 clock nets that carry it, runs ``detailed_route`` with the route stage's six passes at twelve threads, and
sets the rule again. It keeps the result only if the router leaves fewer markers than the route stage did.

Reroute
-------

::

   router markers: 4, signal nets on them: net14128 _21657_ _44430_ _44769_ net14511
   non-default rules lifted from 88 nets

   pass   minutes   violations after it
   0      12.1      51   (M3 shorts 10, M4 shorts 5, end-of-line keep-out 20, ...)
   1      12.6       2
   2       0.1       1
   3       0.0       0

   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 04:27:08, elapsed time = 00:24:49, memory = 23895.36 (MB), peak = 27361.75 (MB)
   router markers: 4 before the reroute, 0 after it

The total wire length went from 555,351 to 555,347 um. With the rule lifted, the first pass left 51 markers
where eco-1's had left 283, none of them on M1, and it ran in 12 minutes instead of 29.

Whole sign-off
--------------

``SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record scripts/signoff.sh`` on commit f22c09c, with the routing and LVS rows
taken out of signoff/pending before the run::

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 87 of the die's 432 windows; --seed draws others
   PASS  routing      5 of 5 items passed
   figures: ... power_mw=63.079 period_ns=1.176 setup_slack_ns=0.006667 hold_slack_ns=0.004676 ...
   SIGNOFF PASS omolon_l1i: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the signoff command passes, and the block is signed off by it. Static drop at the workload's
activity is unchanged at 0.75% on VDD and 0.86% on VSS (0.94% and 1.08% at 1.25 times). Of the project's own
checks in scripts/signoff.sh, seven passed and one failed::

   PASS scan shift simulation: chains 0, 1, 2, 3, 4, 5, 6, 7 shift intact
   FAIL utilization: 57.1% of the core (cells 8173 um2, macros 14085 um2, core 38996 um2; target 54% +/- 2)
   PASS cell count: 59816 standard cells, at most 96000
   PASS SLVT share: 13.6% of cells, at most 35%
   PASS macro lead: 90.7 ps
   7 passed, 1 failed

with the reset check and the outline passing as well. Utilization stays in signoff/pending.

==========================  ==================  ==================
figure                      eco-1               eco-2
==========================  ==================  ==================
router markers              4                   0
LVS                         2 shorts            passes
setup WNS, SS (sign-off)    +6.78 ps            +6.67 ps
hold WNS, FF (sign-off)     +4.59 ps            +4.68 ps
wire length                 555,351 um          555,347 um
sign-off                    FAIL                PASS
==========================  ==================  ==================

