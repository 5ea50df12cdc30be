equiv-1: release 1.1's undecided parity points, the check's conflict limit and the own proof of the 8 cones
=============================================================================================================

Run eco-log-2 left release 1.1's equivalence open on 8 of 1,558 macro inputs, the parity bit of the tag and
mirror write rows (wd_in[27] and wd_in[59] of the four 128x64 macros). This run looked at why, on the databases
of eco-log-2 (commit 8a4aa7b, build of /work's main checkout), and put an own proof of those 8 points in place.

The two cones
-------------

Both synthesized netlists build the fill tag's parity the same way: each of the 27 tag bits is a mux of the two
refill entries' line_q bits under u_miss.fill_id, and synthesis pushed the exclusive-OR through the mux, so the
tree reads XNOR2 pairs of line_q bits of one entry under an AO21 mux, then XNOR2 levels above. Both cones have
the same 73 cells. They differ only in which bits are paired. Release 1.0's netlist, which the ECO keeps in the
final layout, pairs line_q[24] with [33], [20] with [25] and [34] with [35]. The patched netlist pairs [21]
with [22], [31] with [32] and [23] with [24]. The cone is in the miss unit, which the RTL patch does not touch, so
the pairing changed with the rest of the netlist that ABC saw.

With no pair in common the two trees share no inner node, and the miter is a parity of 54 register bits under a
select, which SAT sweeping cannot cut.

The check's limit
-----------------

The equiv check ran again with patience 12 in place of 3, from a copy of the configuration, with ``--only
equiv --out build/signoff/eco-equiv-p12``::

   error macros: 8 of 1558 macro inputs are undecided: u_tag_ways23.u_macro/wd_in[27], ...
   SIGNOFF PARTIAL omolon_l1i-eco (not signed off): 0 passed; open: equiv; ...

The ABC command line in the check's folder is the same at both patiences::

   &r abc.aig; &st; &fraig -x -C 50000; &sat -a -z -C 50000; &w abc.rest.aig; &put; write_cex abc.cases

Patience scales the time-outs, not the conflict limit, so no setting of the configuration reaches these points.
A correct design whose cones the check cannot decide is a limit of the command, so the pending row now starts with
'tool:'. Two earlier attempts (patience 12 and a copy of the patched netlist with its nets named after release
1.0's, runs/eco-log-1.rst) are its record.

Own proof
---------

scripts/cone_equiv.py (``make cone-equiv-eco``) takes every point of the check's points.txt, builds the cone of
that macro input in the synthesized and in the final netlist down to registers and ports, with each cell's
function from the kit's Liberty and scan_en at 0, and compares the algebraic normal forms of the two, which are
equal exactly when the functions are. A register is one variable under its instance name in both netlists.
Any other kind of point, a cell without a function or a form over 200,000 monomials fails the step::

   PROVED u_tag_ways23.u_macro/wd_in[27]: 165 monomials over 58 variables
   PROVED u_tag_ways23.u_macro/wd_in[59]: 84 monomials over 58 variables
   ...
   8 of 8 points proved

It took 7 s. On tests/cases/cone_equiv_wrong_leaf.sed, which renames the final netlist's register of entry 1's
line_q[24] to line_q[25] (a tag bit wired from its neighbour's flop), it fails all 8 with a distinguishing
assignment::

   DIFFER u_tag_ways23.u_macro/wd_in[27]: the two sides differ with these variables at 1 and the rest at 0:
   register:u_miss.fill_id, register:u_miss.g_entry[1].line_q[25]
   0 of 8 points proved

scripts/signoff.sh runs it as the step eco-equiv-points after the ECO's signoff run. It proves these cones only.
Every other point of release 1.1 stays with the command's equiv, which proved all 406 outputs and the next
state, clock and reset of all 7,728 registers.
