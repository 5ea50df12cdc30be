Omolon-L1I design review
========================

The plan of the block was reviewed before any design work by working concrete cases through it step by step,
and recomputing its area, pin, timing and IR budgets. Every finding came with a case that fails without its fix,
and every fix is part of the specification. Findings R1 to R14 come from the first review, and R15 to R18 from a
second review of the revised plan. Run names refer to the testbench under tb/ and to the Murphi models under
model/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 18 10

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
     - squash run, model/pipeline.m
     - not run yet
   * - R2
     - A request misses in F2 just after its line's critical beat has passed, because the tag is written only in
       fill cycle 4. It joins the miss, no beat comes again, and the in-order port hangs.
     - high
     - F2 also compares with the refill buffers and takes a half that a buffer already holds. The buffer keeps
       the line until fill cycle 4.
     - joins and flush runs, model/pipeline.m
     - not run yet
   * - R3
     - A snoop squashes a miss whose L2 read came before the store. The re-fetch joins the still busy squashed
       entry and returns the old bytes after the acknowledge.
     - high
     - A squashed miss-status entry takes no joins. The lookup waits until that entry is free and misses again.
     - squash run, model/protocol.m
     - not run yet
   * - R4
     - A 32-bit instruction crosses into the next block, whose first parcel is its upper half. Decoding from
       parcel 0 marks a false jump there and misses the real start.
     - high
     - Decode every parcel as if an instruction began there, and let the front end chain the boundaries.
     - predecode run and the reference model
     - not run yet
   * - R5
     - Counters on cfg_clk miss every other single-cycle event on clk, and a command held for one cfg_clk cycle
       acts on two clk edges, so invalidate-all runs twice.
     - high
     - Run the counters on clk beside their events. Commands reach clk as single-cycle pulses.
     - control run
     - not run yet
   * - R6
     - A fill that reads the mirror to merge its row costs two snoop lookups where only its write is allowed.
     - medium
     - Build the mirror row from the tag row read in fill cycle 1, so the mirror is busy in cycle 4 only.
     - workload run (snoop slots lost per fill)
     - not run yet
   * - R7
     - With fetch_flush registered at the pin, the response register releases a request taken before the flush
       in the cycle after it.
     - high
     - The raw fetch_flush feeds the next state of fetch_rsp_valid and of the queue. A request taken in the
       flush cycle is kept.
     - flush run
     - not run yet
   * - R8
     - With rst_n registered at the pin, fetch_req_ready is still high in the first cycle of reset, and a request
       taken then is lost.
     - medium
     - The raw reset pin feeds the next state of every handshake register at its ports, for both resets.
     - core_reset and cfg_reset runs
     - not run yet
   * - R9
     - A block that returns all 16 credits after reset, one per cycle, overlaps with the returns of newly spent
       credits, and about ten credits leak per reset.
     - medium
     - The cluster's count restarts at 16 with rst_n, and the block returns one credit per snoop that leaves its
       queue, with no burst.
     - core_reset run, model/protocol.m
     - not run yet
   * - R10
     - A fill that takes the ports right after its second beat delays a hit accepted a cycle earlier to seven
       cycles, and every hit behind it too.
     - high
     - The fill lowers fetch_req_ready and starts only after every accepted request has passed F1. The four-cycle
       target is measured on hits with no older request outstanding.
     - latency run, and the assertion in every run
     - not run yet
   * - R11
     - The data row draws about 2.6 W/mm² at 1.25 times virus power with one bump per 5,000 um² per rail. A
       density estimate puts the drop near 4%, over the 3% limit.
     - high
     - Interleaved VDD and VSS straps of the widest legal width on M8 and M9 over the whole die, every M9 strap
       under a pad fed, and an IR estimate before the outline is frozen.
     - placed trial IR estimate, then signoff ir
     - not run yet
   * - R12
     - The budget counted 1,141 ps as usable, leaving out derates, flip-flop setup and the early macro clock,
       and took the refill pins to be 150 um from way 0 instead of up to 280 um.
     - medium
     - The budget is given per endpoint (about 1,100 ps at a register, 950 ps at a macro input), and the R1 and
       fill paths are estimated from the floorplan.
     - placed trial timing, worst paths by group
     - not run yet
   * - R13
     - Each fakeram's Liberty view gives about 2.4 mW, so the 128x64 macros' added power comes out negative,
       which sign-off rejects.
     - low
     - Add the specification's figure less Liberty's, or the smallest positive value where Liberty gives more,
       and mark the macro power as an estimate.
     - signoff power, per-macro figures
     - not run yet
   * - R14
     - With the mirror macros at the east end of the data row, the row grows to 210 um and leaves under 10 um of
       margin in a 220 um core.
     - low
     - Move the mirror macros to the north-east band beside the snoop unit. The data row is about 182 um wide.
     - CI floorplan check (macros inside the core, halos, orientation)
     - not run yet
   * - R15
     - A fetch joins a miss in F2 in the same cycle in which its beat is stored in R1. The beat is handed only to
       entries that were already waiting, so the fetch never gets its data.
     - high
     - An F2 lookup that matches a miss-status entry which is not squashed, and whose wanted half is in R1 in
       that cycle, takes the block from R1.
     - joins run, model/pipeline.m
     - not run yet
   * - R16
     - A miss sent just after a snoop's squash is answered from the L2's present copy, which is still the line
       before the store, and the old line is installed.
     - high
     - The L2 orders a miss after every write whose snoop it has sent to this block. A store is visible once
       its snoop is sent.
     - squash run, model/protocol.m
     - not run yet
   * - R17
     - The cache is enabled during a fill whose data writes were skipped, and fill cycle 4 marks the way valid
       over data that was never written.
     - high
     - The enable is sampled once before fill cycle 1, and the sample governs every write of the fill and its
       valid bit.
     - control run
     - not run yet
   * - R18
     - A core reset drops queued snoops without an acknowledge, and other cores' stores wait for those
       acknowledges for ever.
     - high
     - While rst_n is low the cluster treats every pending snoop to this core as acknowledged, and the front end
       cancels its outstanding fetches.
     - core_reset run, model/protocol.m
     - not run yet
