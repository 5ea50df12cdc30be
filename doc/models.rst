Protocol models
===============

The snoop, miss and fill protocol of Omolon-L1I is checked by two Murphi models before the RTL of the
lookup, miss and snoop units is written. The protocol model (``model/protocol.m``) follows the messages
between the front end, the cache and the cluster. The pipeline model (``model/pipeline.m``) follows the
F, S, R and fill pipelines of the cache cycle by cycle, because these read the protocol state in one
cycle and write it in a later one. Both are checked with Rumur by ``make model``, which runs
``bash model/run.sh``. The script translates each model, compiles the checker with
``cc -O2 -mcx16 -lpthread``, runs it on two threads with a limit of five minutes, and fails unless the
checker finishes and reports no error. ``bash model/run.sh --bad`` runs every bad variant described
below and fails unless each one is caught with its expected message. Outputs and counterexample traces
are written to ``build/model/``. The models are not part of CI.

Each model is kept at the smallest size at which requests collide. Every field that is idle is
undefined, so that idle entries do not multiply the states. Line addresses are a scalarset, so that
states that differ only by a renaming of lines are checked once.

Protocol model
--------------

The protocol model has one agent for the front end, one for the cache and one for the cluster with its
L2. The cache is reduced to a valid bit and a data version per line, so ways and victims are left to the
pipeline model. Each step of the model is one message or one internal action of the cache, taken in any
order that the message rules allow.

.. list-table::
   :header-rows: 1

   * - Message or action
     - Model
   * - fetch request
     - accepted while the fetch queue has a free entry
   * - lookup
     - the oldest request not yet looked up hits, joins a miss-status entry, waits, or allocates an entry
   * - miss
     - one message slot between the cache and the L2, carrying the id, the line and the critical half
   * - refill
     - two beats per miss, critical half first, each with a data version; the cache must take every beat
   * - fill
     - writes the line when both beats are in, unless the entry was squashed
   * - fetch response
     - in request order, with retry set for a squashed request
   * - snoop
     - sent by the cluster for a store while it holds a credit; the store is visible from that moment
   * - snoop lookup
     - removes the snoop from the queue, returns its credit, invalidates the line and squashes every
       matching fetch and miss-status entry
   * - acknowledge
     - carries no id, so the cluster matches acknowledges to its snoops in order
   * - flush
     - drops every queued request on both sides, while misses already sent still fill
   * - core reset
     - empties the cache; the cluster resets its miss, refill and snoop endpoints, restarts its credit
       count, and counts every snoop still waiting for an acknowledge as acknowledged

A message that the receiving state does not expect stops the check with an error. The messages checked
this way are a refill beat for an idle miss-status entry or for a half already received, a miss id that
the L2 still serves, an acknowledge with no snoop outstanding, a credit beyond the credit count, a snoop
that finds the queue full, and a response that the front end did not request or that comes out of order.

.. list-table:: Protocol model sizes
   :header-rows: 1

   * - Item
     - Size
   * - lines
     - 2
   * - fetch-queue entries
     - 2
   * - miss-status entries and refill buffers
     - 2
   * - snoop credits
     - 2
   * - data versions per line
     - 2 (one store per line)
   * - acknowledges owed by the cache at once
     - 2
   * - flush or core reset
     - one per trace

The model checks these properties:

- A response that is not a retry never carries a version older than the last acknowledged store to its
  line, and no valid line holds such a version.
- Responses return in request order, one per request.
- No request waits on a squashed miss-status entry.
- The credits held by the cluster, the credits on their way back and the queued snoops add up to the
  credit count.
- From every reachable state, a state with no request, miss, snoop or credit outstanding can be reached
  (a liveness property, so it also covers deadlock).

Flush and reset are limited to one per trace because either one empties the fetch queue, and a model
that could always flush would reach the idle state from any deadlock.

Pipeline model
--------------

The pipeline model fires one rule per clock cycle. The rule's parameters are the inputs that the
neighbours drive in that cycle: a fetch request, a snoop, and a refill beat with its data version. The
cache enable is a configuration register, so it changes between cycles in a rule of its own. Each cycle
evaluates, from the registers at the start of the cycle, the response and acknowledge seen by the
neighbours, fill cycles 1 to 4, S1 (mirror read, skipped in fill cycle 4), F1 (the oldest request to be
looked up, skipped while a fill owns the ports), F2 (tag compare, miss-status compare, refill buffer and
R1 bypass), R1 (buffer write and wake-up of waiting requests), S2 (mirror hit and the squash of every
tracked address) and S3 (acknowledge register). The model holds the valid bits, one pseudo-LRU bit, the
tag, mirror and data arrays, the fetch queue with the response register, the two miss-status entries
with their squash bits and refill buffers, the R0 and R1 registers, the fill sequencer with its victim
and enable sample, and the snoop queue.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Size
   * - sets and ways
     - 1 set of 2 ways
   * - lines
     - 3, so that a fill can replace a valid line and a request can wait for a free miss-status entry
   * - fetch-queue entries
     - 2
   * - miss-status entries and refill buffers
     - 2
   * - snoop credits
     - 2
   * - data versions
     - 2, with one store per trace
   * - cache disable
     - one per trace, enabled again at any later cycle

The data arrays hold the line and version of each half that was written, so a hit that returns another
line's block is caught. The model checks these properties:

- No response that is not a retry carries another line's block or a block older than the last
  acknowledged store to its line.
- A valid way holds its own line in both halves, and not a version older than the last acknowledged
  store (this covers a squashed fill, which must leave its victim invalid).
- The victim way stays invalid from fill cycle 2 until fill cycle 4.
- No line is valid in two ways, and the mirror always equals the tag array.
- No request waits on a squashed miss-status entry.
- No request waits for a half that its refill buffer already holds, so every join across arriving beats
  completes.
- The snoop credits are conserved.
- No fill cycle runs while a request waits for its first lookup, so a fill never delays an accepted
  request.
- No deadlock, by Rumur's own check, which reports a state whose every transition leads back to itself.
  Requests, snoops and the disable are bounded, so a deadlocked design reaches such a state.

The pipeline model has no liveness property. Rumur proves liveness in one thread at about a thousand
states per second, which would take more than half an hour on this model.

What the models leave out
-------------------------

The protocol model leaves out cycle timing, ways and victims, the cache enable, and the pipeline's
stalls. Its snoop lookup is one atomic step, so the same-cycle squash is checked only in the pipeline
model.

The pipeline model leaves out the flush, both resets, invalidate-all and parity errors, which the
protocol model or the testbench cover. It has no predecode arrays, because these are written in fill
cycles 3 and 4 while the victim is invalid, under the same rule as the data rows. The L2 takes every miss
in the cycle it is offered and reads each line once, at its first beat. Only one store and one disable
happen per trace. The configuration clock domain is not modelled.

Decisions
---------

Writing the models required these decisions. The specification states each of them.

1. F1 takes the oldest request that waits for a lookup, either its first one or one released by a freed
   miss-status entry. A request that waits for a free miss-status entry, or for a squashed entry to
   drain, leaves F1 to younger requests. Responses stay in request order.
2. The fill sequencer starts once no request waits for its first lookup. Requests that wait on a
   miss-status entry, or that were released to look up again, do not hold the fill off. A released
   request can wait through the four fill cycles, which is allowed because it was already waiting on a
   miss. The hit-latency target concerns first lookups only.
3. A miss-status entry that frees releases every waiting request, including one that F2 puts into the
   waiting state in the same cycle. An entry frees in fill cycle 4, when a squashed entry has received
   both beats, or when a fill is dropped because the cache is disabled.
4. A squashed miss-status entry is still sent on the miss channel and takes both beats, and it is freed
   without a fill in the cycle after its second beat is stored.
5. R1 writes its block into the requests that waited at the start of the cycle. A request in F2 in the
   same cycle that joins that entry for the same half takes the R1 block as if the buffer already held
   it.
6. fetch_req_ready is low while a complete, unsquashed refill buffer waits for its fill and during the
   four fill cycles.
7. The cache enable is sampled once, from its register as fill cycle 1 begins. With the sample at 0 the entry is
   freed without fill cycles. With the sample at 1 every data, tag and mirror write and the valid bit of
   that fill follow the sample, whatever the enable does during the fill.
8. The cache enable gates fills only. Lookups still hit lines that are valid, and snoops keep those lines
   coherent. If a disabled cache missed on a valid line, the fill that followed could write the same line
   into a second way.
9. In fill cycle 4 the victim's valid bit is set unless the fill's entry is squashed, including a squash
   by an S2 in that same cycle. An S2 in the same cycle that hits the victim way for its previous line
   does not clear the new line.
10. S1 does not read the mirror in fill cycle 4. The S2 hit vector is the one read in S1.
11. An S2 squash applies to the values that the registers take at the end of that cycle, so the F2
    result, a miss allocated in that cycle and the block loaded into the response register are all
    squashed. A response driven in the S2 cycle leaves unchanged, two cycles before the acknowledge.
12. A request that matches a snoop before its first lookup is squashed as well and gets a retry
    response.
13. The snoop credits cover the snoop queue including the pin register, and a credit is returned when
    its snoop leaves the queue for S1.
14. A response in the same cycle as an acknowledge is not after it. The models check responses from the
    cycle after the acknowledge.
15. The L2 returns, for a miss that it accepts in a cycle after a snoop was sent, data no older than that
    snoop's store. A miss accepted in the same cycle as the snoop may return either data, because its
    miss-status entry is squashed by that snoop.
16. While rst_n is low, the cluster counts every snoop to this core that is still waiting for its
    acknowledge as acknowledged, restarts its credit count at 16 and resets its miss and refill
    endpoints, and the front end cancels its outstanding fetches. The block returns no credits after a
    reset.
17. A miss id is used again only after the L2 has sent both beats of its previous miss.

Findings
--------

The plan's rules for R1, R2, R3, R9 and R10 hold in both models, and each bad variant below shows that
the models fail without the rule. The models found these faults in the plan, which the decisions above
resolve:

- A fetch in F2 that joins a miss in the cycle that the miss's beat is in R1 never gets that beat. The
  join bypass of decision 5 fixes it.
- If "every accepted request has passed F1" includes requests that wait for a free miss-status entry,
  the fill waits for a request that waits for the fill, and the cache deadlocks (three lines, two
  entries). Decision 2 defines the condition.
- A request that F2 parks on a squashed entry in the cycle that entry frees is never woken, and the
  cache deadlocks. Decision 3 wakes it.
- The first check of the fill-delay rule failed on a request woken in fill cycle 1 that then waited
  through the fill. Decision 2 allows this, so the rule is checked on first lookups.
- A fill whose enable is read in each cycle validates a line whose data was never written when the
  enable is cleared before fill cycle 1 and set again before fill cycle 4. Decision 7 fixes it.
- If the L2 may answer a miss accepted after a snoop with data from before the store, a block older than
  the acknowledged store leaves the cache, because that miss is never squashed. Decision 15 is a duty of
  the cluster.

Results
-------

The figures below were taken with ``bash model/run.sh`` on two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time
     - Result
   * - protocol
     - 4,142,708
     - 140 s
     - no error
   * - pipeline
     - 2,480,343
     - 102 s
     - no error

``bash model/run.sh --bad`` takes about nine minutes. Most of it is the protocol variant that needs the
liveness check to fail (4,269,816 states, 166 s), and the other variants fail within 35 s.

Counterexamples and testbench cases
-----------------------------------

``bash model/run.sh --bad`` sets each switch below to true in a copy of the model and expects the
message shown. Each counterexample becomes a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Switch
     - Caught by
     - Counterexample
     - Testbench case
   * - protocol BUG_JOIN_SQUASHED_MISS
     - no join to a squashed miss entry
     - A miss on line L is accepted by the L2, a store snoop to L squashes it, and a new fetch of L
       joins the squashed entry.
     - Miss on L, store snoop to L before the beats, fetch of L again at once. Its response must carry
       the new data.
   * - protocol BUG_L2_STALE_DATA
     - stale block after the snoop acknowledge
     - A store snoop to L is acknowledged, then a miss on L returns data from before the store.
     - The testbench L2 checks its own duty: after a snoop is sent, a miss on that line returns the new
       data.
   * - protocol BUG_SNOOP_MISSES_MISS_ENTRY
     - no stale line held after the acknowledge
     - A snoop to L leaves the miss on L unsquashed, and the fill writes the old data after the
       acknowledge.
     - Miss on L, store snoop to L between the miss and its beats, then a fetch of L must miss again.
   * - protocol BUG_FREE_SQUASHED_MISS
     - refill beat for an idle miss entry
     - A squashed miss-status entry is freed at the snoop, and its beats arrive later.
     - Snoop squashing a miss before either beat; the testbench asserts that miss_id is not reused until
       both beats of that id have arrived.
   * - protocol BUG_CREDIT_BURST_AFTER_RESET
     - snoop credits conserved
     - After a core reset the block returns all its credits while the cluster restarts at 16.
     - Core reset with snoops queued; the testbench counts snoop_credit pulses, one per snoop that
       leaves the queue and none as a burst after reset.
   * - protocol BUG_RESET_KEEPS_PENDING_SNOOPS
     - all work drains (liveness)
     - The cluster keeps waiting for acknowledges of snoops that the reset dropped.
     - Core reset with snoops queued and unacknowledged; no snoop_ack for them after the reset, and the
       testbench cluster counts them as acknowledged.
   * - protocol BUG_RESPONSE_ANY_ORDER
     - response out of request order
     - A later hit is returned before an earlier miss.
     - Miss followed by a hit; the hit leaves after the miss.
   * - pipeline BUG_NO_R1_BYPASS
     - no waiter for a half already in the buffer
     - Request A misses on L half 0. Request B to the same half is accepted in the cycle that the
       critical beat is on the refill pins, so its F2 meets that beat's R1.
     - Two requests to one half, with the second one accepted from two cycles before to two cycles after
       the critical beat's refill_valid; both must return.
   * - pipeline BUG_NO_BUFFER_JOIN
     - no waiter for a half already in the buffer
     - Request B reaches F2 after the critical beat is stored and waits for it again.
     - Back-to-back requests to one line across its beats, and a flush and re-fetch into a line whose
       beats are arriving.
   * - pipeline BUG_NO_VICTIM_CLEAR
     - valid way holds its own line
     - A fill of M replaces valid line V, and a snoop to M squashes the fill after fill cycle 1; V's way
       stays valid over M's data.
     - Set with both ways valid, fill of M, snoop to M squashing the fill in each of the four fill
       cycles, then a fetch of V.
   * - pipeline BUG_JOIN_SQUASHED_MISS
     - no join to a squashed miss entry
     - As in the protocol model, at cycle level.
     - Miss, squashing snoop, re-fetch in each of the following five cycles.
   * - pipeline BUG_FILL_NO_WAIT
     - a fill never delays an accepted request
     - The fill starts while a request accepted in the cycle of the second beat is still waiting for F1.
     - A hit accepted in the cycle before and in the cycle of the second beat's R1; the hit latency is
       asserted on both.
   * - pipeline BUG_FILL_WAITS_PARKED
     - deadlock
     - Misses on lines A and B are outstanding and a request to line C waits for a free entry; the fill
       of A waits for C.
     - Two misses outstanding and a third miss to another line; all three must return.
   * - pipeline BUG_FILL_IGNORES_S2
     - valid way holds its own line
     - A snoop to M has its S2 in fill cycle 4 of M, and the fill still sets the valid bit.
     - Snoop to M with snoop_valid in fill cycle 2, then a fetch of M after the acknowledge.
   * - pipeline BUG_SNOOP_READS_DURING_FILL_WRITE
     - valid way holds its own line
     - A snoop to M reads the old mirror row in fill cycle 4 and misses the line that the fill validates.
     - Snoop to M with snoop_valid in fill cycle 3, then a fetch of M after the acknowledge.
   * - pipeline BUG_ENABLE_UNSAMPLED
     - valid way holds its own line
     - The enable is cleared after fill cycle 1 and set before fill cycle 4; the way becomes valid
       over data that was never written.
     - Configuration writes clearing the enable in fill cycle 1 or 2 and setting it before fill cycle 4,
       then a fetch of the line and of the old victim line.
   * - pipeline BUG_L2_STALE_DATA
     - stale block after the snoop acknowledge
     - As in the protocol model, at cycle level.
     - As for the protocol model's case.
   * - pipeline BUG_CREDIT_AT_ARRIVAL
     - snoop credits conserved
     - A credit is returned when a snoop enters the queue rather than when it leaves it.
     - Snoops on every cycle through a fill, counting credits against queue occupancy.
   * - pipeline BUG_WAKE_BEFORE_PARK
     - deadlock
     - A request parks on a squashed entry in the cycle that entry frees, and is never woken.
     - Miss, squashing snoop, and a re-fetch whose F2 falls in the cycle after the squashed entry's
       second beat is stored.
