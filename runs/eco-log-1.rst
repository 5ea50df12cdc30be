eco-log-1: first trials of release 1.1's functional ECO on release 1.0's final database
=========================================================================================

Release 1.1 adds PARITY_ERROR_LOG by functional ECO (specification, section Release 1.1). These trials ran the
ECO stage (``make eco-stage``, eco/apply.tcl) on base-2's final database, at 14 threads, and one of them was
judged by a partial signoff run. Each failure below changed the stage before the next trial.

Patch
-----

eco/netlist_patch.py compared the base and patched synthesized netlists (37,637 gates in the patched one). A
first match by structure alone found 20,531 gates and 5,544 changed register inputs, since synthesis restructures
freely, so the match moved to values: 65,536 random values per leaf, a third leaning to 0 and a third to 1. With
uniform values alone, 8,192 of them, two changed read data bits (axi_rdata[2] and [7]) went unseen, because a
read of 0x14 is rarely drawn, so a register whose cone reaches a new register now always counts as changed. The
final patch has 259 gates, 21 flops and 13 changed register inputs, exactly the read data bits [10:0],
axi_rresp[1] and axi_bresp[1] that the RTL change touches::

   patched_gates: 37637
   copied_gates: 259
   new_registers: 21
   rewired_pins: 13
   dead_base_gates: 28

Timing estimates and hold
-------------------------

With placement parasitics for every net, the stage read the untouched block at -28.7 ps setup and -42.4 ps hold,
against +15.7 and +8.8 ps at sign-off, so every start net now keeps its extracted parasitics (a SPEF written in
a session of its own) and only new nets are estimated. The resizer then stopped on the rewired inputs
(``RSZ-3006 Failed to insert buffer before loads``), since their flops were dont-touch, and left hold at
-15.3 ps on axi_rdata[1]: the old cones had held their hold buffers, which the ECO removed with them. The rewired
flops are now open to the resizer, and rounds of one delay cell per input within 10 ps follow, judged on the
extracted wires: 12, 3 and 1 cells, and hold +10.1 ps.

First routed trial
------------------

The router's six passes left 84 markers (3,581, 1,091, 926, 466, 139, 84), on the ECO's nets and their
neighbours. A partial signoff run (logic, timing, layout and decks) then failed four checks::

   FAIL  equiv        4 of 6 items passed
        fail registers: 1603 of 7728 registers' next states differ from the synthesised netlist
   FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.15026 ns (at least 0), u_snoop.squash_line[8]$_DFFE_PP_/QN to u_state.fetch_valid_q[2]$_SDFF_PP0_/D
   FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 49 pins over; worst _55941_/A 0.4497 ns (at most 0.32)
        fail port_buffers: 5 ports meet logic with no buffer or pad between: axi_araddr[3], axi_araddr[7], axi_arvalid, axi_awaddr[3], axi_awaddr[4]

The causes, read from the database:

* Equivalence. A new flop joined its chain by taking over the first pin on its neighbour's output net that led
  on to the next scan input. That pin was a buffer's input, and the buffer also fed logic (behind
  u_miss.fill_cycle[3], among others), so the logic then read the new flop. The scan input itself now moves, and
  the buffers stay where they are.
* Setup and slew. The new cones read the snoop's set bits from the squash_line flops, whose outputs start the
  squash compare, the block's critical path, and they loaded the flops' own nets. Every start net that the patch
  reads now feeds the new loads through one new buffer, tapped from the buffered copy of that net whose driver
  lies nearest them.
* Port buffers. Five AXI inputs are buffered by delay cells (HB), not BUF cells, so the stage did not see their
  buffers and tapped the ports. Delay cells now count as port buffers, and a port without one stops the stage.
* Routing. A pass over the change takes about three minutes, so the router now gets up to 20.

The bench was not run in this trial, since the bench patch was not yet in.

Second routed trial
-------------------

With those fixes the stage tapped 264 start nets, the router cleared every marker in 14 of its 20 passes
(4,307 after the first, 396 after the fifth), and the whole signoff run of the ECO configuration passed slack,
electrical, routing, power, IR, bench and gatesim. Setup kept its worst path from release 1.0, fill_set[0] to
way 3's chip enable, at +9.9 ps against +15.7: the cells along it came out 1 to 4 ps slower each, where the
router had redrawn neighbouring wires. Two checks failed besides the expected ones (the record, which had no
row yet, and [frozen], whose exceptions were not yet listed)::

   FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 71.092 ps (at most 60), u_csr.log_lookup[5]$_SDFFE_PN0P_/CLK; 10 of 7728 pins over
   ERROR equiv        5 of 6 items passed
        error macros: 8 of 1558 macro inputs are undecided: u_tag_ways23.u_macro/wd_in[27], u_tag_ways23.u_macro/wd_in[59], ...

The ten flops of the log had all taken the one leaf of their nearest ungated neighbour, so each leaf now takes
at most two new flops. The undecided points are the parity bits of the tag and mirror write rows, in a cone that
the ECO does not touch. The patched netlist's cone has the same cells as release 1.0's (73: 40 XNOR2, 15 AND2,
14 AO21, 2 NAND2, 2 INV), but grouped otherwise, so the parity miter between them has no inner net to cut at. A
patience of 12 gave the same 8 in 48 s, and so did a copy of the patched netlist with 36,637 of its nets named
after the release 1.0 nets whose values they carry. The copy was a trial only and was dropped; the item stands in
signoff/pending.
