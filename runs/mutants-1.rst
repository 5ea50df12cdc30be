mutants-1: a second draw of mutants against the bench
====================================================

The mutants check of the signoff command draws its mutants from a seed. The default draw has left one survivor
since the first landing, so we ran a second draw against the bench of commit 1c2ed1d::

   signoff run signoff/omolon_l1i.toml --only mutants --seed 2 -j 2

It passed its own bar but left five survivors::

   PASS  mutants      2 of 2 items passed, 489 s
         note: survivor 6 (all): rtl/l1i_clock_gate.sv:9: u_snoop.g_queue[6].u_gate.enable stuck at 1 at pin ENA of u_snoop.g_queue[6].u_gate.u_icg
         note: survivor 14 (all): rtl/l1i_fetch_queue.sv:198: '!fetch_flush' stuck at 1, in the logic of u_fetch_queue.g_entry[2].copy_q
         note: survivor 28 (all): rtl/l1i_miss.sv:277: 'entry_squashed[fill_id]' stuck at 0 in '!entry_squashed[fill_id]', in the logic of u_miss.fill_cycle_next
         note: survivor 29 (all): rtl/l1i_fetch_queue.sv:304: bit 4 of a constant inverted in 'fetch_flush ? (IW + 1)'(accept) : count + (IW + 1)'(accept)', in the logic of u_fetch_queue.count_taken
         note: survivor 107 (control): rtl/l1i_fetch_queue.sv:184: '!beat_here' stuck at 1, in the logic of u_fetch_queue.g_entry[10].waiting_q

What each does at the ports
---------------------------

=========  ========================================================  ===========================================
survivor   effect at the ports                                        new case (run)
=========  ========================================================  ===========================================
6          snoop queue entry 6 takes the latest pin snoop every       queued snoops: 64 snoops one a cycle behind
           cycle, so once the queue is two deep (only behind fill     six fills, then every line fetched again
           cycle 4) a snoop looks up a later snoop's line and its     (squash)
           own line keeps serving old data
28         a miss squashed while its fill waits still fills, and      squash before the fill: a snoop resolving
           evicts a way of a full set                                 from one cycle before to two after the
                                                                      second beat, then all four ways must hit
                                                                      (squash)
29         fetch_req_ready is low in the cycle after every flush      ready high in the cycle after each flush of
                                                                      the streaming hits (flush)
107        an entry keeps waiting after its beat, so a reused miss    a miss id reused behind an older miss, with
           id's beat of the same half overwrites its block            the served request in every queue entry in
                                                                      turn (joins)
14         a join copy is kept through a flush, but lands only on     none
           an entry that is already empty
=========  ========================================================  ===========================================

Each new case was seen to fail on its mutant, applied by hand to a copy of the RTL and built with the signoff
command's own Verilator line, and to pass on the design. For example, survivor 29 gives
``BENCH FAIL cycle 199: fetch_req_ready low in the cycle after a flush`` and survivor 28 gives
``BENCH FAIL cycle 15523: fetch of 7636af64b missed, expected a hit``. The rule that survivor 29 breaks was
only implied by the interface document, which listed the cycles with fetch_req_ready low. Its Fetch section now
says that ready is high in every other cycle.

Survivor 14 cannot be reached from the ports. A join in F2 means that its entry is valid, so it cannot be the
free entry that takes the request accepted with the flush, unless the queue is full, and then fetch_req_ready is
already low. After the flush the stray copy sets only the done bit and block of an empty entry. Allocation clears
the done bit, and F2, a copy or a beat writes the block before any response uses it. A trial sequence of 36
flushes in the F2 cycle of a join, three of them on entry 2, gave the same 672-line port trace on the design and
on the mutant. The RTL keeps the guard as the specification states it (Ordering rules), and the survivor is
listed.

After the cases (commit 3dc58c2)
--------------------------------

=========================================  ================  ================
draw                                       before            after
=========================================  ================  ================
seed 2, all modules                        26 of 30 caught   29 of 30 caught
seed 2, control logic                      19 of 20 caught   20 of 20 caught
default draw                               one survivor      one survivor (response_load, unchanged)
bench, 12 runs                             2.4 s             2.6 s
=========================================  ================  ================

The default draw was run again with lock, design, bench and coverage, and all passed. Gate-level simulation with
the new cases was not part of this run; the whole sign-off that follows it runs them on the final netlist.
