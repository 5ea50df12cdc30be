Omolon-L1I design review
========================

The plan of the block was reviewed before any design work by working concrete cases through it step by step, and
recomputing its area, pin, timing and IR budgets. Every finding came with a case that fails without its fix, and
every fix is part of the specification. Findings R1 to R14 come from the first review, and R15 to R18 from a
second review of the revised plan. R19 to R21 were found by the Murphi models (models document, section
Findings), R22 by the placed trial at a fetch-queue depth of 12, and R23 by the placed trial after its fix.
R24 to R27 came from reading the signed-off layout of route-5, and R28 to R32 from reading its hand-off views
as an integrator would. Run
names refer to the testbench runs under tb/ and to the Murphi models under model/. The results refer to the runs
listed under Runs.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - A fill writes line M's data into a victim way that still reads valid as line V. A snoop to M then squashes
       the fill before cycle 4, and the next fetch of V returns M's bytes.
     - high
     - Clear the victim's valid bit in fill cycle 1, before its data is written. Cycle 4 sets it only for a fill
       that was not squashed.
     - squash run (fill squashed at 16 offsets, then its victim fetched), models run, model/pipeline.m
     - passes in the signoff run and the model run, BUG_NO_VICTIM_CLEAR caught
   * - R2
     - A request misses in F2 just after its line's critical beat has passed, because the tag is written only in
       fill cycle 4. It joins the miss, no beat comes again, and the in-order port hangs.
     - high
     - F2 also compares with the refill buffers and takes a half that a buffer already holds. The buffer keeps the
       line until fill cycle 4.
     - joins and models runs, model/pipeline.m
     - passes in the signoff run and the model run, BUG_NO_BUFFER_JOIN caught
   * - R3
     - A snoop squashes a miss whose L2 read came before the store. The re-fetch joins the still busy squashed entry
       and returns the old bytes after the acknowledge.
     - high
     - A squashed miss-status entry takes no joins. The lookup waits until that entry is free and misses again.
     - squash and models runs, model/protocol.m
     - passes in the signoff run and the model run, BUG_JOIN_SQUASHED_MISS caught
   * - R4
     - A 32-bit instruction crosses into the next block, whose first parcel is its upper half. Decoding from parcel
       0 marks a false jump there and misses the real start.
     - high
     - Decode every parcel as if an instruction began there, and let the front end chain the boundaries.
     - predecode run and the reference model
     - passes in the signoff run
   * - R5
     - Counters on cfg_clk miss every other single-cycle event on clk, and a command held for one cfg_clk cycle acts
       on two clk edges, so invalidate-all runs twice.
     - high
     - Run the counters on clk beside their events. Commands reach clk as single-cycle pulses.
     - squash run (SQUASHES exactly 300 with a squash every cycle), control run (invalidate-all counted once)
     - passes in the signoff run
   * - R6
     - A fill that reads the mirror to merge its row costs two snoop lookups where only its write is allowed.
     - medium
     - Build the mirror row from the tag row read in fill cycle 1, so the mirror is busy in cycle 4 only.
     - squash run (snoop lookups lost per fill)
     - passes in the signoff run, 208 snoop lookups lost to 213 fills, at most one per fill
   * - R7
     - With fetch_flush registered at the pin, the response register releases a request taken before the flush in
       the cycle after it.
     - high
     - The raw fetch_flush feeds the next state of fetch_rsp_valid and of the queue. A request taken in the flush
       cycle is kept.
     - flush run
     - passes in the signoff run
   * - R8
     - With rst_n registered at the pin, fetch_req_ready is still high in the first cycle of reset, and a request
       taken then is lost.
     - medium
     - The raw reset pin feeds the next state of every handshake register at its ports, for both resets.
     - core_reset and cfg_reset runs
     - passes in the signoff run
   * - R9
     - A block that returns all 16 credits after reset, one per cycle, overlaps with the returns of newly spent
       credits, and about ten credits leak per reset.
     - medium
     - The cluster's count restarts at 16 with rst_n, and the block returns one credit per snoop that leaves its
       queue, with no burst.
     - core_reset and models runs, model/protocol.m
     - passes in the signoff run and the model run, BUG_CREDIT_BURST_AFTER_RESET caught
   * - R10
     - A fill that takes the ports right after its second beat delays a hit accepted a cycle earlier to seven
       cycles, and every hit behind it too.
     - high
     - The fill lowers fetch_req_ready and starts only after every accepted request has had its first lookup
       (narrowed by R19). The four-cycle target is measured on hits with no older request outstanding.
     - latency run, and every run, which asserts a+3 on each uncontended hit
     - passes in the signoff run, hit_latency_cycles 3
   * - R11
     - The data row draws about 2.6 W/mm² at 1.25 times virus power with one bump per 5,000 um² per rail. A density
       estimate puts the drop near 4%, over the 3% limit.
     - high
     - Interleaved VDD and VSS straps of the widest legal width on M8 and M9 over the whole die, every M9 strap
       under a pad fed, and an IR estimate before the outline is frozen.
     - placed trial IR estimate (run ir-1), then signoff ir on the routed layout (runs route-2, route-3, eco-1, eco-2, route-4 and route-5)
     - met: 0.75% VDD and 0.86% VSS at virus power against 2.4% (0.94% and 1.08% at 1.25 times, eco-1), and
       0.78% and 0.86% on the reordered layout (route-4), 0.77% and 0.86% from a clean make signoff (route-5); the
       placed estimates at an activity-0.5 guess had read 3.0% and 3.5%
   * - R12
     - The budget counted 1,141 ps as usable, leaving out derates, flip-flop setup and the early macro clock, and
       took the refill pins to be 150 um from way 0 instead of up to 280 um.
     - medium
     - The budget is given per endpoint (about 1,100 ps at a register, 950 ps at a macro input), and the R1 and fill
       paths are estimated from the floorplan.
     - placed trial timing, worst paths by group (run trial-3), then signoff slack (runs route-2, route-3, eco-1, eco-2, route-4 and route-5)
     - WNS -2.5 ps after placement; on the routed layout setup missed by 34.1 ps on the squash compare into the
       fetch response register (route-2), and meets at both corners with +6.8 ps at SS after the next clock tree
       and the ECO stage's VT swaps (route-3); hold, which missed by 4.05 ps at FF there, meets with +4.6 ps once the
       ECO stage also swapped the macro clock branch and launching flops (eco-1), and +4.7 ps after its reroute
       (eco-2); +10.7 ps setup and +5.4 ps hold on the reordered layout (route-4); +7.6 ps setup and +1.8 ps hold
       from a clean make signoff, with SIGNOFF PASS (route-5); met
   * - R13
     - Each fakeram's Liberty view gives about 2.4 mW, so the 128x64 macros' added power comes out negative, which
       sign-off rejects.
     - low
     - Add the specification's figure less Liberty's, or the smallest positive value where Liberty gives more, and
       mark the macro power as an estimate.
     - signoff power (runs route-2, route-3, eco-1, eco-2, route-4 and route-5)
     - passed: 63.1 mW with these macro figures (eco-2, route-4, route-5), marked as an estimate
   * - R14
     - With the mirror macros at the east end of the data row, the row grows to 210 um and leaves under 10 um of
       margin in a 220 um core.
     - low
     - Move the mirror macros to the north-east band beside the snoop unit. The data row is about 182 um wide.
     - CI floorplan check (macros inside the core, halos, orientation)
     - passes on trial-3; the data row is 182 um wide in a 221.7 um core
   * - R15
     - A fetch joins a miss in F2 in the same cycle in which its beat is stored in R1. The beat is handed only to
       entries that were already waiting, so the fetch never gets its data.
     - high
     - An F2 lookup that matches a miss-status entry which is not squashed, and whose wanted half is in R1 in that
       cycle, takes the block from R1.
     - joins and models runs, model/pipeline.m
     - passes in the signoff run and the model run, BUG_NO_R1_BYPASS caught
   * - R16
     - A miss sent just after a snoop's squash is answered from the L2's present copy, which is still the line
       before the store, and the old line is installed.
     - high
     - The L2 orders a miss after every write to the line whose snoop it has sent to this block. A store is visible
       once its snoop is sent. This is the cluster's duty, stated in the integration notes, section Cluster L2 and
       snoops.
     - models run, which fails on purpose with +fault_l2_stale, the testbench's L2, which checks its own duty in
       every run, model/protocol.m and model/pipeline.m
     - passes in the signoff run and the model run, BUG_L2_STALE_DATA caught in both models
   * - R17
     - The cache is enabled during a fill whose data writes were skipped, and fill cycle 4 marks the way valid over
       data that was never written.
     - high
     - The enable is sampled once, in the cycle that stores the miss's last beat, before fill cycle 1, and the
       sample governs every write of the fill and its valid bit.
     - control and models runs, model/pipeline.m
     - passes in the signoff run and the model run, BUG_ENABLE_UNSAMPLED caught. The exact case, a clear and a set
       within one fill, cannot be produced at the ports, because CONTROL writes are at least 6 clk cycles apart and
       take up to 4 cycles to act, so the models run sweeps the reachable version.
   * - R18
     - A core reset drops queued snoops without an acknowledge, and other cores' stores wait for those acknowledges
       for ever.
     - high
     - While rst_n is low the cluster treats every pending snoop to this core as acknowledged, and the front end
       cancels its outstanding fetches. The integration notes, section Resets, state both duties.
     - integration rule, core_reset and models runs (no acknowledge for dropped snoops, no credit burst),
       model/protocol.m
     - passes in the signoff run and the model run, BUG_RESET_KEEPS_PENDING_SNOOPS caught
   * - R19
     - Misses on lines A and B hold both miss-status entries, and a request to line C waits for a free entry. If the
       fill of A waits until every accepted request has passed F1, it waits for C, C waits for the fill, and the
       cache deadlocks.
     - high
     - The fill waits only for requests that have not had their first lookup. A request that waits for a miss-status
       entry, and every request behind it, does not hold the fill off.
     - model/pipeline.m, models run (two misses outstanding and a third miss to another line)
     - passes in the model run and the signoff run, BUG_FILL_WAITS_PARKED caught
   * - R20
     - F2 parks a request on a squashed miss-status entry in the same cycle in which that entry frees. The request is
       never woken, and the cache deadlocks.
     - high
     - An entry that frees wakes every request that waits for it, including one that F2 parks in the same cycle.
     - model/pipeline.m, models run (re-fetch whose F2 falls in the cycle in which the squashed entry frees)
     - passes in the model run and the signoff run, BUG_WAKE_BEFORE_PARK caught
   * - R21
     - A request woken in fill cycle 1 is looked up again only after the fill, so the rule that a fill never delays
       an accepted request fails for a repeated lookup.
     - medium
     - The rule, and the hit-latency rule, are stated for a request's first lookup. A repeated lookup may wait for a
       fill.
     - model/pipeline.m (no fill cycle while a request waits for its first lookup), models and latency runs
     - passes in the model run and the signoff run, BUG_FILL_NO_WAIT caught
   * - R22
     - With a fetch queue of 12 entries on the 231 x 174 um outline (run trial-5), the F2 join path misses placed
       timing at the slow corner: F2 address, miss-status compare, join select of the refill-buffer or R1 block
       onto the F2 block, two 90 ps wire repeaters and a fan-out to every entry's block register. WNS -111.5 ps,
       TNS -64 ns.
     - high
     - F2 marks a join in the entry and registers the miss-status entry and half. The entry, or the response
       register at the head, copies the block from the refill buffer in the next cycle through a 4:1
       multiplexer. The buffer holds the line until fill cycle 4 and no lookup runs during a fill. A joined
       request with no older one leaves in cycle a+4.
     - joins, squash, flush, models and random runs at depths 6, 8, 10 and 12; model/pipeline.m (a due copy
       finds its half in the refill buffer); placed trial at 12 entries (FLOW_VARIANT fq12)
     - all 12 runs pass at each depth, 22 bad model variants caught; placed WNS -16.2 ps, TNS -2.1 ns, now on
       the F2 hit path (valid-bit read, way select, block registers); open
   * - R23
     - With a fetch queue of 12 entries on the 232.848 x 174.96 um outline, the F2 hit path misses placed timing at
       the slow corner: F2 address, the 128:1 read of the valid bits (about 390 ps), way hit, buffer tree to the
       way select and a fetch-queue entry's block register. WNS -90.5 ps, TNS -23,954 ps.
     - medium
     - F1 registers the next state of the F1 set's valid row, with the invalidate-all, parity, snoop and fill
       updates of that cycle applied, and F2 takes its valid bits from that register. The flip-flop read port
       stays for the snoop and the fill. Nothing changes at the ports, so the ordering rules and the models stand.
     - every testbench run, through an assertion that the register equals the valid bits of the F2 set whenever
       F2 is valid; control run (a second fetch in F1 while the first clears a bad tag way); placed trial at 12
       entries (FLOW_VARIANT fq12v)
     - all 12 runs pass with the assertion, which fails once the snoop, parity or invalidate-all update is taken
       out of the registered row; coverage 100% of lines and branches, mutants 28 of 30 and 19 of 20; placed
       setup met in every group, worst slack +41.7 ps (snoop line to response register), tag macro to response
       register +67.1 ps, so WNS 0 and TNS 0
   * - R24
     - The outline is fixed at RTL freeze, but nothing held a later layout to it: a change of the die in the flow
       would have gone through sign-off unseen.
     - medium
     - The limits hold the die area as a goal, between 40,700 and 40,820 um2, which admits the frozen 232.848 x
       174.960 um die (40,739.1 um2) and the 233.280 um width nearest 54% exactly.
     - signoff goals, every whole run
     - route-6: die_area_um2 40,739 within the band (goals 6 of 6)
   * - R25
     - route-5 signed off with setup at +7.6 ps (fill_cycle[3] to way 2's wd_in[37]) and hold at +1.8 ps at FF
       (scan_in[4] to the first flop of chain 4). The ECO stage's lead swaps had spent setup down to its 5 ps
       margin, leaving an RVT repeater on the path, and the scan input's 163 um port wire, repeated at global
       routing, read faster once routed.
     - medium
     - The ECO path swaps work within 15 ps of setup and 10 ps of hold, while the lead swaps keep the 5 ps floor.
       The scan-input wire stands: moving the scan pins changes the floorplan after freeze.
     - runs eco-3 (on route-5's routed database) and route-6; scripts/timing_margins.py in every whole run
     - route-6: setup +15.7 ps (fill_set[0] to way 3's chip enable), hold +8.8 ps (the same scan input), no
       endpoint within 10 ps of setup and 3 within 10 ps of hold
   * - R26
     - An ECO after release depends on the ECO stage's reroute, which stopped on DRT-1231 at a scan flop's SE pin
       in route-4 with its cause unknown, and which only rerouted nets on router markers, so an edit that left a
       net without a wire would not be routed. With no marker it printed that the reroute does not help.
     - medium
     - The session also routes every net that has lost its wire, takes out the wire of a pin that stops the
       router with DRT-1231 and runs again (three times at most), and says when nothing was rerouted.
     - make reroute-case (tests/cases/reroute_planted.tcl: the wires of four nets of the route-4 flop taken out,
       its SE net among them); route-6's ECO stage
     - route-6: "nothing was rerouted"; reroute-1: all four nets rewired with no marker left, in 38 minutes at 12
       threads; DRT-1231 did not come up, so its cause and the retry stay untried
   * - R27
     - route-5's layout kept 1,028 dummy loads of the tree builder (124.5 um2, about 1.0 mW of clock power at
       the workload), cells that serve no function once the leaf balance has evened the leaves.
     - low
     - The builder runs without dummy loads.
     - run cts-4 at the tree stage; route-6
     - cts-4: skew 32.7 ps against 32.3 ps, macro lead 72.0 ps against 74.6 ps; route-6: clock power 4.30 mW
       against 4.95 mW, the wire 2.3% longer after global routing's overflow passes; the record renewed, naming
       the change
   * - R28
     - The hand-off abstract obstructed M1 to M9 over the whole block, supply straps included, so a parent's
       bumps could not land on the block's only feed: all 180 feed points lay under an obstruction.
     - high
     - The abstract is written from the database: VDD and VSS as USE POWER and USE GROUND pins on every M8 and
       M9 strap, obstructions clear of each pin by one spacing.
     - scripts/check_abstract.tcl (inside make handoff), with three bad abstracts in tests/cases/
     - route-6's abstract: 815 signal pins on their edges and layers in the pin order, 63 VDD and 65 VSS strap
       shapes, 96 and 84 feed points on their own net's pins; PASS. release-1: PASS inside make handoff, and the
       abstract equals the committed one (rebuilt)
   * - R29
     - The hand-off Liberty models had never been compared with the block's own timing. They came out optimistic
       at every port, by up to 74 ps at SS (write_timing_model dropped the OCV derates and the input slews, and
       served the fast corner's hold from max paths).
     - high
     - The project's own model writer sweeps the block's derated timing at each corner, with real driver cells,
       four output loads, min paths in the fast model and max paths in the slow one.
     - scripts/check_timing_model.tcl (make check-timing-model), with two bad models in tests/cases/
     - route-6's models: PASS at slow and fast, every figure within 2 ps or 2%. release-1: PASS at slow and
       fast, both models equal to the committed ones (rebuilt); port budgets by interface from its figures
   * - R30
     - Sign-off times the slow corner with maximum RC and the fast with minimum, but the hand-off has one SPEF.
     - low
     - None in the flow: the kit's extraction rules define a single model, which sign-off also uses for SS, TT
       and FF. The integration notes say so.
     - the rules file (one DensityModel); OpenRCX refuses model index 1 (RCX-0223); sign-off's three SPEFs are
       one extraction
     - one SPEF stands, written down; release-1 times SS, TT and FF on one extraction (the signoff command's note:
       one set of RC rules serves the slow and the fast corner)
   * - R31
     - The north edge was estimated at about 760 pins, and the interface has 696 there. A missing signal would
       show only at the neighbours.
     - low
     - The integration notes count the pins by interface from the pin order and list what the interface does not
       carry and why (no byte masks, no ECC, one-bit miss ids, no beat numbers, no refill ready).
     - flow/pin_order.txt against the interface document's port tables
     - 696 north pins, 119 west; no signal missing. release-1: the pin order equals the committed one
       (rebuilt), and the floorplan check holds every interface pin to its edge
   * - R32
     - The interface gave only the end result where a snoop or a fetch meets a fill of its line, not what the
       ports show cycle by cycle.
     - medium
     - The interface document gives both meetings cycle by cycle (fetch_req_ready, responses and retry,
       snoop_credit and snoop_ack, the later fetch).
     - a directed simulation of the RTL, 116 cases (not kept in the repository); the squash run's new cases
       (miss-status entry 1 snooped from before its first beat to fill cycle 4, paired ways)
     - every case as the tables give; all 12 runs pass, on the RTL and on release-1's netlists (bench and
       gatesim)

Runs
----

The signoff row was run on commit 2c2e0b6, with the frozen RTL of d2ef5ff, and the model rows on the models
of commit 557b7c2, which have not changed since.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - run
     - command
     - result
   * - signoff run
     - ``signoff run`` with lock, design, bench, coverage and mutants
     - All 12 testbench runs pass (workload, latency, core_reset, cfg_reset, flush, control, squash, joins,
       predecode, random with seeds 1 and 2, and models). Coverage is 100% of lines (387) and branches (188).
       29 of 30 mutants over all modules and 20 of 20 in control logic are killed. fetch_blocks_per_kcycle is
       1000, snoop_lookups_per_kcycle 1000, hit_latency_cycles 3 and snoop_ack_cycles 3.
   * - model run
     - ``bash model/run.sh``
     - The protocol model checks 3,708,460 states in 104 s and the pipeline model, in two parts, 929,503 and
       6,710,373 states in 35 s and 217 s, with no error (run with the join copy of R22, on a loaded machine).
   * - bad-variant run
     - ``bash model/run.sh --bad``
     - Each of the 22 bad variants is caught with its expected message; the longest takes 129 s.

R14 rests on the placed trials (runs trial-3 and trial-6); R11, R12 and R13 were judged again by the whole
sign-off of the routed layout (runs route-2, route-3, eco-1, eco-2, route-4 and route-5). R13's macro powers are
set in the sign-off configuration from Liberty's 2.43 mW a macro, read with report_power on the placed database.

Release 1.1: the parity error location register
------------------------------------------------

The change request for PARITY_ERROR_LOG was reviewed once before it was filed, by one reviewer with the
requirements and the interface document, looking at the ports, at races and mode changes, and at the ECO
procedure (findings E1 to E6). Before any RTL the change had the project's own review by a reviewer who had only
the requirements, release 1.0's interface document and the change (C1 to C5). H1 to H4 came from reading release
1.0's hand-off set as an integrator would. Every fix is in the interface document, the specification or the
hand-off writers.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - E1
     - A squashed fill leaves an invalid way with wrong tag parity below a valid way with wrong parity. One error
       is counted, for the valid way, but "the lowest-numbered way with wrong parity" logs the invalid one.
     - high
     - WAY is the lowest-numbered valid way with wrong parity in the lookup.
     - parity_log run, invalid bad way below a valid bad way
     - passes on the patched RTL and on release 1.1's netlists (bench and gatesim, run eco-log-2)
   * - E2
     - A fetch and a snoop to one set check their rows in one cycle with errors in both. With no rule for the cycle
       in which a count is added, two correct designs log different lookups.
     - medium
     - Lookups are ordered by the cycle in which their row is checked, a fetch's F2 and a snoop's S2, and the
       fetch is logged on a tie.
     - parity_log run, fetch and snoop errors in one cycle
     - passes: the fetch is logged and PARITY_ERRORS grows by two (run eco-log-2)
   * - E3
     - After a clear, one design reads 0 and another keeps the old fields with VALID low.
     - medium
     - rst_n and a clear set every bit to 0.
     - parity_log run, read after a clear
     - passes: every bit reads 0 (run eco-log-2)
   * - E4
     - Release 1.1 adds flops to the scan chains, so a handoff/ holding release 1.1's views fails release 1.0's
       [[rebuilt]], and release 1.0's configuration may not change.
     - high
     - handoff/ keeps release 1.0's set; release 1.1's set goes into handoff/release-1.1/ under the ECO
       configuration's [[rebuilt]].
     - make signoff, both configurations
     - handoff/ keeps release 1.0's set, and release 1.0's rebuilt passes 5 of 5 with the new hand-off writers; release 1.1's set passes its own rebuilt (run eco-log-2)
   * - E5
     - Equivalence listed among "goals or own checks" invites a checker of the project's own for what signoff's
       equiv already checks.
     - medium
     - Equivalence is signoff's equiv with files.synth set to the resynthesized patched netlist; the own targets
       are goals on the frozen check's figures.
     - signoff equiv and goals of the ECO configuration
     - equiv proves every register and output; 8 macro inputs, the tag rows' parity bits, stay undecided at the check's fixed conflict limit and stand in signoff/pending as a fault of the command, and scripts/cone_equiv.py proves those 8 cones only; goals pass (runs eco-log-2, equiv-1)
   * - E6
     - New flops put on the chains in placement order go against the clock-tree order of every chain, which cost
       about 5,000 hold buffers in an earlier run.
     - low
     - Each new flop joins its chain right after the start flop whose clock leaf it takes.
     - the ECO's run record, hold buffers added
     - the ECO added 6 delay cells for hold in all, against about 5,000 that placement order once cost the whole block (run eco-log-2)
   * - C1
     - The log holds an old entry. A clear is written and acknowledged, and a read of 0x14 taken two cfg_clk cycles
       after the write may still return the old set and way, since the clear takes effect within four clk cycles
       and a read may be four clk cycles old. Software that clears and then reads sees a false repeat.
     - medium
     - A read taken five or more cfg_clk cycles after the clear's write returns a value from after the clear, and
       software waits that long. The same holds for PARITY_ERRORS. No hardware change.
     - parity_log run, read five cfg_clk cycles after a clear
     - passes: a read taken five cfg_clk cycles after a clear returns 0 (run eco-log-2)
   * - C2
     - A snoop clears way 1 of set 0x25 in S2 in cycle a+1, and a fetch of that set has its F2 in a+2 with way 1's
       tag parity wrong. A design that reads the valid bits in F1 counts and logs the error, and one that reads
       them in F2 does not.
     - medium
     - A lookup checks the ways whose valid bit is set at the start of its F2 (or S2) cycle; a clear in an
       earlier cycle hides the way and one in the same cycle does not. This is what release 1.0 does.
     - interface document, section PARITY_ERROR_LOG; the random runs against the model
     - text only; the RTL already reads the valid bits so, and the random runs pass against the model
   * - C3
     - A request taken in cycle a is flushed at the edge that ends a+1, before its F2. One design drops its
       lookup and counts nothing, another makes the lookup and counts and logs an error.
     - medium
     - A request dropped by a flush makes its lookup only if its F2 falls in or before the flush cycle. This is
       what release 1.0 does.
     - interface document, section PARITY_ERROR_LOG; the flush and random runs against the model
     - text only; the RTL already drops such lookups, and the flush and random runs pass against the model
   * - C4
     - A tag-row error of a valid way is copied into the mirror row by a fill of the other way of the row, and a
       snoop then logs it with SOURCE 1, which points field service at the mirror macro.
     - low
     - SOURCE names the lookup that found the error, not the macro that went wrong, and the interface document
       says how a tag-row error reaches the mirror row.
     - interface document, section PARITY_ERROR_LOG
     - no hardware change
   * - C5
     - No bound is given for when a change of PARITY_ENABLE takes effect, so a bench cannot decide whether an
       error found ten cycles after the enable is cleared is logged.
     - low
     - A change of PARITY_ENABLE, by a write or by cfg_rst_n, takes effect within four clk cycles, as for
       CACHE_ENABLE, and a lookup uses the value of its F2 (or S2) cycle.
     - parity_log run, PARITY_ENABLE low
     - passes: nothing logged or counted with PARITY_ENABLE low (run eco-log-2)
   * - H1
     - The hand-off SDCs source the sign-off installation's helper by its absolute path, so an integrator cannot
       read them.
     - medium
     - Release 1.1's hand-off SDCs stand alone, with the port delays resolved to numbers for its layout and a
       line saying what they were computed from. constraints/ keeps the helper.
     - flow/handoff_sdc.tcl reads each SDC back in a fresh sta session
     - every port delay equal, for both modes at both corners (run eco-log-2)
   * - H2
     - The GDS and SPEF carry their write dates, so their digests change with every build and the manifest cannot
       confirm a rebuild.
     - medium
     - Both are written with a fixed date, and an own check holds every view to the manifest's sha256.
     - scripts/check_manifest.py (make check-manifest), tests/cases/manifest_changed_digest.txt
     - release 1.1's 18 views match their manifest (run eco-log-2); the changed digest fails; two builds from base-2's database gave the same GDS and SPEF digests
   * - H3
     - scan_en is held by case analysis in both modes, so its buffer tree to every scan multiplexer and clock-gate
       test enable is never timed, and the timing models give it no arc.
     - medium
     - The ECO configuration's shift mode times scan_en as an ordinary input at the shift clock (eco/shift.sdc),
       and the integration notes give its budget. Release 1.0 keeps its constraints.
     - signoff slack of the ECO configuration, shift mode
     - met in shift at SS, TT and FF; the worst check from scan_en leaves 5.07 ns (run eco-log-2)
   * - H4
     - The timing models cover the functional mode only.
     - medium
     - Release 1.1 hands off a shift pair as well, written one corner a session from the shift SDC, with scan_en's setup and hold arcs.
     - scripts/check_timing_model.tcl for both pairs (make check-timing-model-eco)
     - both pairs within 2 ps or 2% at slow and fast (run eco-log-2)

Release 2.0: the 1 GHz grade
----------------------------

The change request for the 1 GHz grade was reviewed once before it was filed, by one reviewer with the
requirements, the new limits and release 1.0's worst paths, looking at the budgets, the limits and mode changes
(findings G1 to G5). Its projections took 176 ps from each 850 MHz sign-off slack, so they were first-order
estimates. The grade changed no RTL (specification, section Release 2.0), so no bypass or moved read of the valid
bits, the mirror or the squash state came up for the project's own review of an architecture change.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - G1
     - The squash, F2 hit and fill_set paths project to about -158, -156 and -160 ps at 1 GHz. If one class stays
       failing after three attempts, the 50 ps routing gate is never met, and no routed database, GDS, hand-off or
       verdict exists for the grade.
     - high
     - Once a class stands in pending after three attempts, the gate is judged without it, the best placed
       database is routed, and the release goes on from the best routed database.
     - the grade's run records and its sign-off run
     - no class failed: placed, only the F2 hit missed (-21.4 ps, 14 endpoints, inside the gate); at global routing every class met by +31.7 ps or more, and sign-off met setup by +0.46 ps (runs grade-trial-1, grade-route-1)
   * - G2
     - The flow rewrites the one committed feed-point file from whichever variant runs. A grade that changes an M8
       or M9 strap moves the feed points and the abstract's supply pins, and in a side-by-side make signoff
       rewrites the file that release 1.0 is judged with.
     - medium
     - M8 and M9 stay as release 1.0 draws them. The grade writes its feed points to build/grade/, held equal to
       the committed file by a [[rebuilt]] row.
     - the grade's [[rebuilt]] row; release 1.0 in the same make signoff
     - the grade's feed points equal the committed file, the abstract is byte for byte release 1.0's, and release 1.0 passed with the file unchanged in the same build (run grade-route-1)
   * - G3
     - cache_enable (cfg_clk) into the entries' block registers projects to -34 ps. A clk-side register on it
       delays the enable a cycle, which the reference model allows, so the locked bench passes while the ports
       differ from release 1.1.
     - medium
     - The grade's RTL is proved equal to release 1.1's at every output and macro input in every cycle by an own
       formal check, seen to fail on that planted change. A cfg_clk to clk path is fixed at its cfg_clk source.
     - make grade-rtl-equiv and its planted case
     - the grade's RTL is release 1.1's and the induction proves all 9,804 points; the planted change fails with a trace, and the grade's faults check catches it (run grade-route-1)
   * - G4
     - Moving the squash's data zero behind the response register makes fetch_rsp_data and fetch_rsp_predecode the
       AND of two registers, against the interface's rule that outputs are registered.
     - medium
     - Outputs stay registered at their pins, and no logic moves behind the response register.
     - make grade-rtl-equiv; the grade's register-to-output paths
     - no logic moved; the proof covers every output bit in every cycle (run grade-route-1)
   * - G5
     - macro_mw is added to the macro's Liberty power. Setting it to the scaled totals counts each macro twice,
       about 35 mW on a block of about 74 mW.
     - low
     - macro_mw is each 1 GHz total less the Liberty view's power at 1 GHz, derived in the specification.
     - the grade's sign-off power report per macro
     - the power report gives each fakeram 2.69 mW of clock-pin power and 0.13 mW of leakage at 1 GHz, and counts the data macros at 4.71 to 4.97 mW, the predecode macros at 2.94 to 2.95 mW and the 128x64 macros at 2.82 to 2.84 mW, once each (run grade-route-1)

Release 2.1: the repair
-----------------------

Three faults of release 1.1's RTL, which releases 1.0, 1.1 and 2.0 share, were found after release 2.0 by
working cases through the interface document against the RTL (F1 to F3). Release 2.1 repairs them with one
patch on release 1.1's RTL, grade/rtl.patch, and the bench of the grade tests each repair inside its existing
runs (grade/tb.patch). The repair changes the fill, so the change was reviewed once before its layout, by one
reviewer with the requirements, the specification and the interface document but not the RTL, looking for a
line valid in two ways, beats that the new rule takes or drops wrongly, and AXI writes around both resets (V1 to
V3). The reviewer found no fault in the first two rules.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - F1
     - Line L is valid in way X with version B0. With the cache disabled, a fetch of L misses and allocates; the
       cache is enabled before its last beat, and the snoop of a write of L, sent after the miss was taken,
       waits behind 13 queued snoops while L's beats carry the new version B1. The fill installs L in way Y
       with X still valid, and until the snoop's S2 every hit on L returns B0 OR B1 with retry low.
     - high
     - Fill cycle 4 clears every other way of the set whose tag equals the line's, from the tag row read in
       fill cycle 1, so no line is valid in two ways. The reference model's fill does the same.
     - bench: copy_fill in the control run; planted fault grade_undo_copy_clear
     - fails on release 2.0's RTL with the OR of both versions, passes on release 2.1's; the faults check
       catches the planted undo in the control run alone
   * - F2
     - Both miss-status entries are free. A fetch's F2 in cycle a+2 allocates entry 0 while a stray beat with
       refill_id 0 is on the pins. The beat is judged by the entry's state one cycle later, so it is taken as
       the miss's critical beat and returned with retry low before the L2 answers.
     - high
     - A beat counts only if its id named an outstanding miss (from the cycle before it is on miss_valid until
       its entry frees) in the cycle in which the beat was on the pins.
     - bench: stray_beats in the joins run, also on an entry whose miss waits behind the other's on the
       channel; planted fault grade_undo_stray_beat
     - fails on release 2.0's RTL in all eight rounds, passes on release 2.1's; the faults check catches the
       planted undo in the joins run alone
   * - F3
     - With rst_n low and cfg_rst_n high, a write of 3 to ERROR_INJECT is answered OKAY, and ERROR_INJECT reads
       0 during and after the reset. A COMMAND write is lost the same way, and one whose crossing spans the
       release acts once after the reset, so an INVALIDATE_ALL squashes the first request taken after it.
     - medium
     - A COMMAND or ERROR_INJECT write taken at a cfg_clk edge that samples rst_n low gets SLVERR and has no
       effect, judged from the raw rst_n pin, since the clk domain acts on the write at the next clk edge.
     - bench: core_reset_writes in the core_reset+cfg_reset run; planted fault grade_undo_reset_refusal
     - fails on release 2.0's RTL on bresp OKAY, passes on release 2.1's; the faults check catches the
       planted undo in that run alone
   * - V1
     - rst_n is low for one cycle, sampled at the edge before cfg_clk edge E. A COMMAND write is taken at E,
       which samples rst_n high, while the port rule counts that cycle as inside the reset. The Resets section
       said every write "during the reset" gets SLVERR, and the Configuration registers section that this one
       acts, so a bench written from Resets would fail a correct design.
     - low
     - Both sections and the rst_n row of Requests that meet judge the write by the edge that takes it: SLVERR
       when that edge samples rst_n low.
     - bench: short_reset_writes in the core_reset+cfg_reset run, writes at the edge after a one-cycle core
       reset
     - documents corrected; both writes get OKAY and act on release 2.1, and a refusal that also looks at the
       registered reset fails the run
   * - V2
     - A COMMAND write is taken at the cfg_clk edge that first samples cfg_rst_n low. axi_bvalid stays low, so no
       SLVERR can be seen, and the Resets section said such a command "may be lost or may still act once".
     - low
     - Such a write gets no response and takes effect as any other: a COMMAND or ERROR_INJECT write acts when
       that edge samples rst_n high and has no effect when it samples rst_n low, and a CONTROL write is undone
       by the reset at the next cfg_clk edge.
     - bench: cfg_reset_writes in the core_reset+cfg_reset run, with rst_n high and low at that edge
     - documents corrected; passes on release 2.1, and fails when the command requests reset on the cfg_rst_n
       pin, when the core-reset refusal is dropped or when a CONTROL write outlives the reset
   * - V3
     - An ERROR_INJECT write acts at the clk edge that ends a fill's cycle 4, at which that fill's row write
       clears a set bit. Whether the bit stays set for the next fill, visible in PARITY_ERRORS, was not given,
       nor whether CLEAR_SQUASHES keeps a squash counted at its own edge.
     - low
     - The bits take the written value and that fill's rows take their earlier value. CLEAR_SQUASHES keeps a
       squash counted in its cycle, as CLEAR_PARITY_ERRORS keeps an error.
     - bench: inject_at_fill_end in the control run and clear_against_squash in the squash run
     - documents corrected; both pass on release 2.1, and a clear that drops the squash counted in its own
       cycle fails the squash run, which the bench did not see before
