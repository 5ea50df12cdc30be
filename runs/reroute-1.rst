reroute-1: the ECO stage's reroute on a planted case
===================================================

A metal-only or functional ECO after release leans on the ECO stage's reroute session (flow/eco_reroute.tcl),
whose one real use so far, in route-4, stopped on DRT-1231 at ``u_fetch_queue.g_entry[9].block_q[92]$_DFF_P_/SE``
with no known cause. This run exercises the session on purpose, with the wires of that flop's nets taken out.

Case
----

``make reroute-case`` copies the routed block into variant ``reroute_case`` and runs
tests/cases/reroute_planted.tcl on it, which takes out the wires of the four nets of that flop::

   wire taken out: net14393 at u_fetch_queue.g_entry\[9\].block_q\[92\]$_DFF_P_/SE, 44 pins
   wire taken out: _13120_ at u_fetch_queue.g_entry\[9\].block_q\[92\]$_DFF_P_/D, 2 pins
   wire taken out: _07453_ at u_fetch_queue.g_entry\[9\].block_q\[92\]$_DFF_P_/QN, 3 pins
   wire taken out: clk_leaf_delay_0_787_net at u_fetch_queue.g_entry\[9\].block_q\[92\]$_DFF_P_/CLK, 6 pins

It then runs the session as the ECO stage does, and passes only if the session keeps its reroute with no
marker left.

How it ran
----------

A first attempt on route-5's routed database, at eight threads beside the tree stage of route-6, was stopped
hand in the router's second pass, so that the router of route-6 would not have to share the memory (25 GB).
It had shown the same start as the run below. The run that counts went on route-6's routed database, with
the session of commit 1dc9406, at 12 threads, from 05:55 to 06:33 on 22 December 2026::

   router markers: 0, signal nets on them:
   nets without a wire: 4 _07453_ _13120_ clk_leaf_delay_0_787_net net14393
   non-default rules lifted from 88 nets
   reroute 1: 4 nets
   [INFO DRT-0199]   Number of violations = 61.       first pass, 15.4 minutes
   [INFO DRT-0199]   Number of violations = 3.        second pass, 16.5 minutes
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DPL-0001] Placed 92581 filler instances.
   router markers: 0 before the reroute, 0 after it; 4 nets had no wire
   the reroute stands

The session wired all four nets and the router left no marker, so the reroute database stands and the case
passes. DRT-1231 did not come up, so the retry that the session now has for it did not run, and the cause of
route-4's stop is still not known. The router's first two passes swept the whole die even for four nets: pin
access took 3.8 minutes and the two passes 32 minutes at 12 threads, of the session's 38 minutes. An ECO after
release should plan for that much. The pin access reported no pin without an access point, as in route-4.

Not checked: the signoff command did not run on the rerouted database, and its timing was not read. The
case's databases stay in build/ and are not part of any hand-off.
