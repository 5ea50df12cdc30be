trial-4 and trial-5: the fetch queue at twelve entries
======================================================

trial-3 placed 38,359 cells at FQ_DEPTH 8, well under the planned 48,000, so the queue was tried at the top of
its accepted range. The same flow ran with FQ_DEPTH 12, first on trial-3's outline of 226 x 170 um (trial-4),
then on 231 x 174 um (trial-5), the 4:3 outline that brings the larger cell area back to 54%. Each was
``make place FQ_DEPTH=12`` with ``DIE_WIDTH`` and ``DIE_HEIGHT`` set on the command line, at four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - trial-3 (8 entries)
     - trial-4 (12 entries)
     - trial-5 (12 entries)
   * - outline (um)
     - 226 x 170
     - 226 x 170
     - 231 x 174
   * - cells after synthesis
     - 38,903
     - 46,214
     - 46,214
   * - placed standard cells
     - 38,359
     - 45,730
     - 45,695
   * - utilization
     - 53.5%
     - 56.6% (over the 56% bound of the floorplan check)
     - 54.0%
   * - SLVT share
     - 20.5%
     - 17.0%
     - 17.0%
   * - slow-corner WNS, TNS (ps)
     - -2.5, -2.5
     - -30.6, -978
     - -111.5, -64,011

Twelve entries come nearest the planned cell count, but the default stays at eight for now.

With the top's default raised to 12, eleven bench runs passed and `+test=random +seed=2` failed the hit-latency
rule::

   BENCH FAIL cycle 16962: hit on 3e7f1ef50 taken in cycle 16944 with no older request returned in a+18, not a+3

A trace of that run showed a bench fault, not a design fault. The cache was disabled when the request was taken,
so its first lookup missed, and with both miss-status entries busy it waited without a miss. The cache was then
enabled, a fill ran, and the request hit on its second lookup. The interface allows this, since the latency rule
binds first lookups only. The bench now times a hit only when the enable was steady from five cycles before the
request to its response. With that fix all twelve runs, and random seeds 3 to 8, pass at depths 6, 8, 10, 11
and 12.

The F2 join path, however, does not meet the trial gate at the larger outline. The worst path of trial-5 runs from
the F2 address register through the compare with the miss-status lines, then through two long-wire repeaters of
90 ps each to the write select of a fetch-queue block register::

   u_lookup.f2_addr[9] -> XNOR2, AND4, NOR3, AND4 (miss-line compare, join select)
   -> wire12838, wire12837 (BUFx16f, 90 ps each) -> fan-out of 55 -> AO32, AO221, AO221
   -> u_fetch_queue.g_entry[4].block_q[238]/D        slack -111.5 ps

Twelve entries of 288 bits spread the queue over a wider area than eight, and the outline of trial-5 spreads it
further. The fix to weigh is in the RTL: take the joined block from the refill buffer into the entry one cycle
later, since the buffer holds the line until fill cycle 4, which takes the long wire off the F2 cycle.
