Protocol models
===============

The snoop, miss and fill protocol of Omolon-L1I is checked by two Murphi models before the RTL of the
lookup, miss and snoop units is written. The protocol model (``model/protocol.m``) follows the messages
between the front end, the cache and the cluster. The pipeline model (``model/pipeline.m``) follows the
F, S, R and fill pipelines of the cache cycle by cycle, because these read the protocol state in one
cycle and write it in a later one. Both are checked with Rumur by ``make model``, which runs
``bash model/run.sh``. The script translates each model, compiles the checker with
``cc -O2 -mcx16 -lpthread``, runs it on two threads with a limit of five minutes, and fails unless the
checker finishes and reports no error. The pipeline model is run in two parts, as described below, so
that each stays within the limit. ``bash model/run.sh --bad`` runs every bad variant described below and
fails unless each one is caught with its expected message. Outputs and counterexample traces are written
to ``build/model/``. The models are not part of CI.

Each model is kept at the smallest size at which requests collide. Every field that is idle is
undefined, so that idle entries do not multiply the states. This includes the tag, mirror and data of a
way that is invalid, which nothing reads. Line addresses are a scalarset, so that states that differ
only by a renaming of lines are checked once.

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
     - the oldest request not yet looked up hits, joins a miss-status entry, waits, or allocates an entry;
       a request that waits holds back every younger one until an entry frees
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
neighbours, F1 (the oldest request not yet looked up, held while a fill owns the ports and while F1
waits for a miss-status entry after sending a request back), S1 (mirror read, skipped in fill cycle 4),
the copy of a block that joined in the last cycle from its refill buffer, F2 (tag compare, which misses
while the cache is disabled, miss-status compare, a join that finds its half in the refill buffer or in
R1, or the request sent back to F1), fill cycles 1 to 4 and the fill sequencer's wait, R1 (buffer
write, enable sample on the last beat and wake-up of waiting requests), S2 (mirror hit and the squash of
every tracked address) and S3 (acknowledge register). The model holds the valid bits, one pseudo-LRU
bit, the tag, mirror and data arrays, the fetch queue with the response register, the F1 wait register,
the two miss-status entries with their squash bits, enable samples and refill buffers, the R0 and R1
registers, the fill sequencer with its wait state and victim, and the snoop queue.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Size
   * - sets and ways
     - 1 set of 2 ways
   * - lines
     - 3, so that a fill can replace a valid line and a request can wait for a free miss-status entry
   * - fetch-queue entries
     - 2, so that a request can wait behind one that F2 sent back
   * - miss-status entries and refill buffers
     - 2
   * - snoop credits
     - 2
   * - data versions
     - 2, with one store per trace
   * - cache disable
     - one per trace, enabled again at any later cycle

At this size the model runs past the limit, so ``model/run.sh`` checks it in two parts. The first has
three lines and no cache disable, and the second has two lines and one disable. A request that waits for
a free miss-status entry needs three lines, and a line filled into a second way needs the disable, so
each collision is checked in one of the parts. What neither part checks is an entry freed because it
sampled the enable low releasing a request that waits for a free entry. That entry frees by the same
path as a squashed entry, which the first part checks. The full size was run once outside the script,
on two threads, and found no error (10,204,725 states in 440 s).

The data arrays hold the line and version of each half that was written, so a hit that returns another
line's block is caught. The model checks these properties:

- No response that is not a retry carries another line's block or a block older than the last
  acknowledged store to its line.
- A valid way holds its own line in both halves, and not a version older than the last acknowledged
  store (this covers a squashed fill, which must leave its victim invalid). The model lets a line be valid
  in two ways, so both copies must pass. Each trace has one store and each snoop raises its line's
  version, so a copy that a snoop leaves valid fails this property at the acknowledge. This is how the model checks
  that a snoop clears every copy.
- Two ways that hit hold the same block, because the way select ORs them. The F2 lookup compares them.
- The victim way stays invalid from fill cycle 2 until fill cycle 4.
- The mirror always equals the tag array.
- Lookups keep request order. No request is looked up while an older one waits to be looked up, either
  for the first time or again after F2 has sent it back.
- No request waits on a squashed miss-status entry.
- No request waits for a half that its refill buffer already holds, so every join across arriving beats
  completes.
- A copy that is due finds its half in the refill buffer. The buffers are modelled apart from the
  miss-status entries and keep their contents after the entry frees, until no copy is due.
- The snoop credits are conserved.
- No fill cycle runs while a first lookup is due. The oldest request not yet looked up is either absent
  or one that F2 sent back, and the requests behind it wait for it in any case.
- No deadlock, by Rumur's own check, which reports a state whose every transition leads back to itself.
  Requests, snoops and the disable are bounded, so a deadlocked design reaches such a state. A lost
  wake-up of F1 ends in such a state, so it is found by this check.

The pipeline model has no liveness property. Rumur proves liveness in one thread at about a thousand
states per second, which would take more than half an hour on this model.

What the models leave out
-------------------------

The protocol model leaves out cycle timing, ways and victims, the cache enable, and the pipeline's
stalls. Its snoop lookup is one atomic step, so the same-cycle squash is checked only in the pipeline
model. A squashed request is answered at once there, while the design still gives it a lookup in
request order. The pipeline model follows the design in this.

The pipeline model leaves out the flush, both resets, invalidate-all and parity errors, which the
protocol model or the testbench cover. It has no predecode arrays, because these are written in fill
cycles 3 and 4 while the victim is invalid, under the same rule as the data rows. The L2 takes every miss
in the cycle it is offered and reads each line once, at its first beat. Only one store and one disable
happen per trace, and the disable is checked with two lines only (see Pipeline model). The
configuration clock domain is not modelled, and the enable changes at any clock edge.

The pipeline model leaves out the case in which two copies of a line differ, and with it the clear of
the older copy in fill cycle 4 (decision 8). In the design, the snoop of a write sent after the second
copy's miss was taken can wait in the 16-entry snoop queue until after that fill's cycle 4 while the
refill carries the new data, and a hit on both ways would then return the bitwise OR of two versions.
The model has two snoop credits and one store per trace, so a snoop waits in its queue for a cycle or two
at most, and its L2 reads the line at the first beat, so new data reaches a refill only through a snoop
sent before that beat. That snoop's S2 falls before fill cycle 4 and squashes the miss. The testbench
covers this case.

Decisions
---------

Writing the models required these decisions. The specification states each of them.

1. F1 takes the oldest request that has not been looked up. When F2 finds that a request must wait for a
   miss-status entry (its line's entry is squashed, or none is free), it sends the request back. F1
   returns to it, drops the lookup that it issued in that cycle, and issues nothing more until the
   awaited entry (the squashed one, or either one) is free. Younger requests wait behind it, so lookups
   and responses both stay in request order.
2. Once an entry has both beats, has sampled the enable high and is not squashed, the fill sequencer
   waits for at least one cycle, with fetch_req_ready low. The fill starts in the next cycle once F1
   issues no lookup in a cycle in which fetch_req_ready is low. A request that F1 waits for, and the
   requests behind it, do not hold the fill off, and they can wait through the four fill cycles. The
   hit-latency target concerns a request with no older request outstanding, which never stands behind
   a waiting one.
3. F1 waits on the state of the awaited miss-status entry, not on the event of its freeing. An entry
   that frees in the cycle in which F2 sends a request back is therefore seen free in the next cycle,
   and the request is looked up again. An entry frees in fill cycle 4, or without a fill in the cycle
   after its second beat is stored when it is squashed or has sampled the enable low.
4. A squashed miss-status entry is still sent on the miss channel and takes both beats, and it is freed
   without a fill in the cycle after its second beat is stored.
5. R1 writes its block into the requests that waited at the start of the cycle. A request in F2 that
   joins an entry whose wanted half is in the buffer, or in R1 in the same cycle, copies the block from
   the buffer in the next cycle. A snoop in that cycle squashes it after the copy.
6. fetch_req_ready is low while the fill sequencer waits and during the four fill cycles. A request can
   still be taken in the cycle after the second beat is stored.
7. The cache enable is sampled once, in the cycle that stores a miss's second beat. With the sample at 0
   the entry runs no fill and is freed once both beats are in. With the sample at 1 the whole fill runs,
   whatever the enable does afterwards. A miss that is squashed at any time before fill cycle 1, also
   while the sequencer waits or by an S2 in its last waiting cycle, runs no fill either.
8. While the cache is disabled, every lookup misses and the valid bits are ignored. Snoops still clear
   the lines that stay valid. When such a line is filled into another way once the cache is enabled, the
   design clears every other way of the set whose tag equals the line's in fill cycle 4, at the edge that
   sets the new way, so no line is valid in two ways. The pipeline model does not make this clear. It
   lets the line be valid in two ways and checks that both copies hold the same block, which holds at its
   size (see What the models leave out).
9. In fill cycle 4 the victim's valid bit is set unless the fill's entry is squashed, including a squash
   by an S2 in that same cycle. An S2 in the same cycle that hits the victim way for its previous line
   does not clear the new line.
10. S1 does not read the mirror in fill cycle 4. The S2 hit vector is the one read in S1.
11. An S2 squash applies to the values that the registers take at the end of that cycle, so the F2
    result and the block loaded into the response register are squashed. A request in F2 on the snooped
    line neither allocates a miss-status entry nor is sent back to F1. A response driven in the S2 cycle
    leaves unchanged, one cycle before the acknowledge. A lookup that hits moves the pseudo-LRU bit even
    when its request is squashed.
12. A request that matches a snoop before its first lookup is squashed as well and gets a retry
    response. It still passes F1 and F2 in request order before its response leaves.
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
- If F1 waits for the event of an entry freeing, a request that F2 sends back in the cycle that its
  entry frees is never looked up again, and the cache deadlocks. Decision 3 avoids it.
- The first check of the fill-delay rule failed on a request released in fill cycle 1 that then waited
  through the fill. Decision 2 allows this, so the rule is checked on first lookups that are due.
- A fill whose enable is read in each cycle validates a line whose data was never written when the
  enable is cleared before fill cycle 1 and set again before fill cycle 4. Decision 7 fixes it.
- If the L2 may answer a miss accepted after a snoop with data from before the store, a block older than
  the acknowledged store leaves the cache, because that miss is never squashed. Decision 15 is a duty of
  the cluster.

Decisions 1, 2, 3, 7 and 8 were later changed to follow the design as built, and the models found no
fault in them. The following was learned in doing so:

- With requests held behind a waiting one, neither part of the pipeline model nor its full size finds a
  deadlock, and the protocol model's liveness property still holds.
- At two fetch-queue entries the fill's start condition holds even without its lookup term, because at
  most one request can be due when the sequencer's wait begins. At three entries it cannot be dropped.
  When F1 is released with two requests behind the one it waited for, a fill that ignored the lookup
  term would start with the third request due (BUG_FILL_IGNORES_LOOKUP, run at three entries).
- No reachable state of the pipeline model holds two copies of a line with different data, or a copy
  that a snoop left valid. A second copy can only come from a miss sent while the cache was disabled. In
  the model a store to the line either squashes that miss in the same S2 that clears the first copy, or
  clears the first copy before the miss is allocated. Without the clear of decision 8 the design could
  hold two different copies, as What the models leave out describes.
- The check of the disable, with lookups that miss while it is low, takes about thirteen times the states
  of the model without it. This is why the pipeline model is now run in two parts.

Results
-------

The figures below were taken with ``bash model/run.sh`` on two threads, on a machine that was also
running other jobs.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time
     - Result
   * - protocol
     - 3,708,460
     - 104 s
     - no error
   * - pipeline, three lines without the disable
     - 929,503
     - 35 s
     - no error
   * - pipeline, two lines with one disable
     - 6,710,373
     - 217 s
     - no error

``bash model/run.sh --bad`` takes about six minutes, about half of it for translating and compiling the
22 variants. The longest check is the protocol variant that needs the liveness check to fail (3,826,256
states, 116 s), and the other variants fail within 31 s.

Counterexamples and testbench cases
-----------------------------------

``bash model/run.sh --bad`` sets each switch below to true in a copy of the model and expects the
message shown. The pipeline variants run in the part without the disable, except BUG_ENABLE_UNSAMPLED
and BUG_SNOOP_CLEARS_FIRST_WAY, which run in the part with it, and BUG_FILL_IGNORES_LOOKUP, which runs
with three fetch-queue entries and two lines. The checker's two threads race, so a variant that breaks
two properties at the same depth may report either one, and both are accepted where the table lists
two. Each counterexample becomes a testbench case.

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
     - stale block after the snoop acknowledge, or no stale line held after the acknowledge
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
     - no fill while a first lookup is due
     - The fill starts in the cycle after its entry is complete, without the sequencer's wait, while a
       request taken in the cycle after the second beat was stored still waits for F1.
     - A hit taken in the cycle of the second beat's R1 and in the cycle after it; the hit latency is
       asserted on both.
   * - pipeline BUG_FILL_IGNORES_LOOKUP
     - no fill while a first lookup is due
     - Three fetch-queue entries. A request waits for a squashed entry with two requests behind it. The
       entry frees while another entry's fill waits, F1 issues the waiting request and the next one,
       and the fill starts with the third request due.
     - A request sent back to F1 with two requests behind it, released while another miss's fill waits;
       the two younger requests must be looked up before fill cycle 1.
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
     - Every write of the fill follows the enable of its own cycle. The enable is cleared before fill
       cycle 1 and set before fill cycle 4; the way becomes valid over data that was never written.
     - Configuration writes clearing the enable in fill cycle 1 or 2 and setting it before fill cycle 4,
       then a fetch of the line and of the old victim line.
   * - pipeline BUG_L2_STALE_DATA
     - stale block after the snoop acknowledge, or valid way holds its own line
     - As in the protocol model, at cycle level.
     - As for the protocol model's case.
   * - pipeline BUG_CREDIT_AT_ARRIVAL
     - snoop credits conserved
     - A credit is returned when a snoop enters the queue rather than when it leaves it.
     - Snoops on every cycle through a fill, counting credits against queue occupancy.
   * - pipeline BUG_WAKE_BEFORE_PARK
     - deadlock
     - F1 waits for the event of the entry freeing. F2 sends a request back on a squashed entry in the
       cycle that entry frees, and F1 waits for ever.
     - Miss, squashing snoop, and a re-fetch whose F2 falls in the cycle after the squashed entry's
       second beat is stored.
   * - pipeline BUG_YOUNGER_PASSES_WAITING
     - lookups keep request order
     - While F1 waits with a request that F2 sent back, it looks up the next younger request.
     - A request that waits for a free entry, followed by a hit; the hit leaves after the waiting
       request, and no lookup of it is seen before the waiting one is looked up again.
   * - pipeline BUG_SNOOP_CLEARS_FIRST_WAY
     - valid way holds its own line
     - Line L is valid in way 0. The cache is disabled, a fetch of L misses, and the enable is set
       before its second beat, so the fill writes L into way 1. A store snoop to L clears way 0 only,
       and the copy in way 1 is stale after the acknowledge.
     - Line L valid, enable cleared, fetch of L, enable set before its second beat, then a store snoop
       to L and a fetch of L after the acknowledge, which must miss and return the new data.
