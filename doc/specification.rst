Omolon-L1I specification
========================

Omolon-L1I is the 32 KB, four-way L1 instruction cache of one core. On a hit it returns one 32-byte fetch
block with 32 predecode bits per cycle. Misses go to the cluster L2 and come back as two 256-bit beats,
critical beat first. The cache stays coherent with data-side writes through a snoop lookup in a mirror copy of
its tags, which invalidates the line and squashes every in-flight fetch, miss and fill on it before the snoop is
acknowledged. Code that any core writes, its own included, is therefore fetched fresh after that
acknowledge.

The block is one flat module, omolon_l1i, on ASAP7 with a core clock of 850 MHz (1,176 ps). It holds fourteen
SRAM macros and about 48,000 placed cells (an estimate until the trial synthesis). What is seen at the ports
and in the registers is given in the interface document (Omolon-L1I interface), and this document says how the
block is built to meet it.

Organization
------------

Lines are 64 bytes, so the cache has 128 sets of four ways. A fetch address splits as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - use
   * - [39:13]
     - tag, 27 bits
   * - [12:6]
     - set index
   * - [5]
     - half of the line, which is the 32-byte fetch block
   * - [4:0]
     - byte within the block, not sent to the cache

Every memory is a single-port ASAP7 fakeram behind a wrapper, instantiated in the top module under a fixed name
so that the floorplan script can find it.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 12 30

   * - instances
     - wrapper
     - kit macro
     - row address
     - row contents
   * - u_data_wayN_lo, u_data_wayN_hi for N = 0 to 3
     - l1i_sram_256x128
     - fakeram_256x128
     - {set, half}
     - bytes 0 to 15 (lo) or 16 to 31 (hi) of one way's block
   * - u_predecode_ways01, u_predecode_ways23
     - l1i_sram_256x64
     - fakeram_256x64
     - {set, half}
     - predecode bits of two ways
   * - u_tag_ways01, u_tag_ways23
     - l1i_sram_128x64
     - fakeram7_128x64
     - set
     - tag and parity of two ways
   * - u_mirror_ways01, u_mirror_ways23
     - l1i_sram_128x64
     - fakeram7_128x64
     - set
     - the same contents as the tag rows

In a {set, half} row address the set is in bits [7:1] and the half in bit [0]. Data bytes keep the port's
order, with byte k of the macro's 16 in bits [8k+7:8k]. The paired macros hold the even way in row bits [31:0]
and the odd way in [63:32]. A predecode way is laid out as fetch_rsp_predecode, with length bits in [15:0] and
branch bits in [31:16]. A tag way holds the tag in [26:0], its parity (the exclusive OR of the tag bits) in
[27], and zeros in [31:28].

The fakerams have no write mask. A fill therefore reads a paired row, merges its own way and writes the row
back. The kit ships no usable simulation model for fakeram7_128x64, so the project keeps its own behavioural
model with the LEF's pins.

The 512 valid bits and the pseudo-LRU bits (three per set, 384 in all) are flip-flops in l1i_state. The LRU
encoding and its update rule are given in the interface document, section Pseudo-LRU.

The predecoder decodes each of the 16 parcels of a block as if an instruction began there, so its bits do not
depend on where the first instruction of the block starts. The opcodes and the bit order are given in the
interface document, section Predecode bits. Decoding works on one 256-bit beat without any chain between
parcels, which keeps it inside one cycle.

Units
-----

Every unit is one SystemVerilog module in its own file under rtl/.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - job
   * - omolon_l1i
     - ports, memory wrappers and reset registers
   * - l1i_fetch_queue
     - FQ_DEPTH entries, each holding one accepted request until its response leaves, with its address, state and,
       once known, its 288-bit block, the response register, and fetch_req_ready
   * - l1i_lookup
     - memory port arbitration, stages F1 to F3, tag compare, parity check, way select, hit and miss decision
   * - l1i_miss
     - two miss-status entries, the miss channel, the R0 register, two refill buffers of one line each, and the
       fill sequencer
   * - l1i_predecode
     - length and branch bits for one 256-bit beat
   * - l1i_snoop
     - 16-entry snoop queue, credit return, stages S1 to S3, squash broadcast and acknowledge
   * - l1i_state
     - valid and pseudo-LRU flip-flops with the fetch and snoop read ports and every update port
   * - l1i_csr
     - AXI4-Lite slave on cfg_clk for the enables, invalidate-all and the counter reads
   * - l1i_sram_256x128, l1i_sram_256x64, l1i_sram_128x64
     - wrappers for the fakerams
   * - l1i_clock_gate
     - wrapper for the ASAP7 integrated clock gate

The parity and squash counters run on clk beside their events, and l1i_csr reads them over an ordinary timed
path. FQ_DEPTH is 12. The trial synthesis gave 38,359 placed cells at 8 and 45,695 at 12 (runs trial-3 and
trial-5), so 12 comes nearest the planned 48,000. At 12 the F2 join path failed placed timing (run record of
trial-4), and it was removed by copying a joined block one cycle after F2 (see Fetch pipeline). The bench passes
at depths 6, 8, 10 and 12.

Each wide register bank has its own clock gate, placed in its unit beside the bank. There is one for each
fetch-queue entry, each refill-buffer half, each snoop-queue entry, the response register and the R0 data
register. Every gate is an l1i_clock_gate with scan_en as its test enable.

Fetch pipeline
--------------

A request is accepted at the clk edge that samples fetch_req_valid and fetch_req_ready both high, which ends
cycle 0, and it takes a fetch-queue entry at once.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - stage
     - cycle
     - work
   * - F1
     - 1
     - the oldest request waiting for a lookup drives address and enables to the tag, data and predecode macros,
       and the parity of its tag is computed
   * - F2
     - 2
     - macro outputs, tag compare and parity check on four ways, valid bits, way select of 256 data and 32
       predecode bits, and a compare of the line with both miss-status entries
   * - F3
     - 3
     - the response register drives fetch_rsp_*

A hit with no older request outstanding leaves in cycle 3, as the interface document requires (section Fetch).
The target is four cycles, and we keep the spare cycle for timing. Responses leave in request order, so a hit
behind an older miss is written into its entry and leaves after that miss.

A way hits when the cache is enabled, the way is valid, its tag matches, and, with PARITY_ENABLE high, its parity
bit equals the parity of the lookup's tag computed in F1. A matching way holds the lookup's own tag, so this gives
the same result as checking the way's stored bits, and it keeps the exclusive-OR tree off the hit path. The full
check of every valid way, which clears the way and counts the error, runs beside the hit path on every lookup,
whatever the enable. Its rules are in the interface document, section Parity.

F2 takes the valid bits of its set from a register that F1 loads with the next state of the F1 set's row, every
update of that cycle included, so it holds exactly what the valid-bit flip-flops hold and no ordering rule changes.

fetch_req_ready is a register. Its next value is computed from the queue count plus this cycle's accept and
ignores a response that leaves in the same cycle, to keep the path short. When the queue is nearly full it can
therefore drop one cycle early, while one entry is still free. It is also low while a fill waits or runs (see
Misses and fills) and during a core reset.

What happens to a lookup that misses in F2 depends on what its line matches.

* If the line matches a miss-status entry that is not squashed, the lookup joins it. If the refill buffer
  already holds the wanted half, or that half is in stage R1 in this cycle, the entry copies the block from the
  refill buffer in the next cycle (the copy cycle). Otherwise the entry waits for the beat.
* If the line matches nothing and a miss-status entry is free, the lookup allocates it.
* If the line matches a squashed miss-status entry, or matches nothing while both entries are busy, the request
  must wait. F1 returns to it, and neither it nor any younger request is looked up until an entry frees (the
  squashed one, or either one). A younger request that was in F1 in that cycle is looked up again as well. The
  waiting request is then looked up again, which may be after a fill, and a request
  that waited on a squashed entry misses again and gets the new data.

The latency rule above, and the rule that a fill never delays an accepted request, apply to a request's first
lookup. A lookup repeated after a wait is not bound by them.

A joined block does not pass through the F2 block select. F2 only marks the entry, and at the end of F2 the
miss-status entry and the half are registered as the copy source. In the copy cycle the entry takes its block
from a 4:1 multiplexer on the refill-buffer flip-flops, and when it is at the head of the queue the response
register takes the same block. This keeps the miss-status compare off the wide path to every fetch-queue entry,
which missed placed timing at a depth of 12. A request that joins a half already in the buffer, with no older
request outstanding, therefore leaves in cycle a+4, inside the four-cycle target. The refill buffer keeps its
line until fill cycle 4, and no lookup runs in fill cycles 1 to 4, so the latest copy falls in fill cycle 1. An
entry freed without a fill (squashed or disabled) is reused only after a new miss is sent and answered, which
takes longer than one cycle, so the copy cycle never sees a released or rewritten buffer.

Misses and fills
----------------

A miss is allocated in F2 and appears on the miss channel two cycles later, so a request taken in cycle a sends
its miss at the earliest in cycle a+4. The miss carries the line address and the wanted half, and the
L2 returns that half first. Each beat passes two stages. A beat counts only if its refill_id names a miss that is
outstanding in the cycle in which the beat is on the pins, as the interface document defines it (section Misses
and refills), so a beat in the cycle of the F2 that allocates its id is ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - R0
     - the beat is on the pins and is registered at the end of the cycle
   * - R1
     - the beat is predecoded, stored in its refill buffer and written into every fetch-queue entry that waits
       for it; a lookup that joins in F2 in this cycle copies it from the buffer in the next cycle
   * - after R1
     - the critical block can leave on fetch_rsp_* in the next cycle

The refill buffer keeps the line until the last cycle of its fill. CONTROL.CACHE_ENABLE is sampled in the cycle
that stores the last beat. A miss that is squashed before its fill begins, or whose sample is low, runs no fill,
and its entry frees once both beats are in. Otherwise the fill sequencer lowers fetch_req_ready and waits until
F1 has no lookup to issue, which is the case once every accepted request has had its first lookup or stands
behind a request that waits for a miss-status entry. The fill then owns every memory port for four cycles.

.. list-table::
   :header-rows: 1
   :widths: 9 19 21 15 15 21

   * - fill cycle
     - data macros (victim way)
     - predecode macros
     - tag macros
     - mirror macros
     - valid and LRU bits
   * - 1
     - write half 0
     - read row {set, 0}
     - read row set
     - free
     - victim cleared
   * - 2
     - write half 1
     - read row {set, 1}
     - free
     - free
     -
   * - 3
     -
     - write row {set, 0}, merged
     -
     - free
     -
   * - 4
     -
     - write row {set, 1}, merged
     - write merged row
     - write the same row
     - valid set, other ways holding the line cleared and LRU updated, unless squashed

The victim is chosen at the start of fill cycle 1 by the rule in the interface document, section Misses and
refills. Its valid bit is cleared in that cycle, before its data rows are overwritten, so a fill that is squashed
later leaves the way invalid and never leaves an old tag over new data. A fill squashed during its four cycles
still runs them all and writes every row. Only one fill runs at a time and no lookup runs during it, so no other
write can fall between the read of a row and its write-back.

A lookup made while the cache is disabled misses even when its line is valid, and leaves that copy valid. When
the miss's fill installs the line in another way, fill cycle 4 clears every other way of the set whose tag equals
the line's, at the edge that sets the new way. The parity bit is left out of this compare. No line is then valid
in two ways of a set, so a lookup never hits two ways, the AND-OR way select always passes one block, and the
pseudo-LRU bits are updated from one way only.

The mirror row is built from the tag row read in fill cycle 1, with the filled way merged in, so a fill takes the
mirror macros in cycle 4 only. The interface document, section Parity, gives what this does to a parity error in
the other way of the row and when an ERROR_INJECT bit clears.

Snoop pipeline
--------------

Snoops arrive on a credited channel with 16 credits. Each is registered at the pins in S0 and queued.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - stage
     - cycle
     - work
   * - S1
     - 1
     - the oldest queued snoop reads both mirror macros, unless a fill is in its cycle 4, and its credit is returned
   * - S2
     - 2
     - mirror compare and parity check on four ways, where a hit clears that valid bit, and compare of the line
       address with every tracked address, where every match is squashed
   * - S3
     - 3
     - snoop_ack is driven from a register

A snoop without contention is acknowledged in cycle 3, inside the five-cycle target. One snoop leaves the queue
per cycle, so the lookup rate is one per cycle except in fill cycle 4. Snoops run whether the cache is enabled or
not, since a disabled cache can still hold valid lines.

The squash compares the snoop's line address, FQ_DEPTH + 3 addresses in all, with every fetch-queue entry, the
lookup in F2, and both miss-status entries. A refill buffer and a fill carry the address of their miss-status
entry. This compare and its fan-out to the valid bits of every matching entry happen in S2 and cannot be
pipelined, because they order the invalidation against the store becoming visible in the cluster. An S2 lookup
that squashes at least one entry not squashed before adds one to SQUASHES.

Ordering rules
--------------

These rules make it true that no stale block leaves the cache after a snoop's acknowledge. The Murphi models
check them (see Verification).

* A squashed fetch still gets its one response, in order, with fetch_rsp_retry set and zero data and
  predecode. The front end fetches it again. A request that matches a snoop before its first lookup is
  squashed as well.
* An S2 squash applies to the values that the registers take at the end of that cycle. The F2 result and
  the block loaded into the response register are squashed with it, and an F2 lookup on the snooped line
  allocates no miss entry in that cycle. A response on the port in the S2 cycle leaves unchanged, one cycle
  before the acknowledge.
* A squashed miss-status entry takes no more joins and fills nothing. Fetches that were waiting on it are
  squashed with it, since they share its line.
* A lookup in F2 during the S2 of a snoop to its line reads the valid bits before they are cleared, so it is
  squashed by address. A lookup in F1 at that time reads the valid bits a cycle later and sees the line gone.
* A fill whose cycle 4 falls in a matching S2 is squashed, and its victim way stays invalid. An S2 in that cycle
  that hits the victim way for its previous line does not clear the new line. A fill that finished earlier is
  seen by the mirror lookup.
* An F2 lookup that matches a miss-status entry which is not squashed, and whose wanted half is in R1 in the
  same cycle, joins as if the buffer held that half and copies it in the next cycle, once R1 has stored it.
  Without this the lookup would join one cycle after the beat was handed out, and would never get its data.
* A snoop squash in the copy cycle wins over the copy, so the entry responds with retry and zero data, also
  when it is at the head. A flush in the copy cycle drops the entry, and a flush in F2 cancels the copy, so a
  copy never lands in an entry taken after the flush. A squashed miss-status entry takes no join, so no copy
  reads its buffer.
* A miss-status entry that frees wakes every request that waits for it, including one that F2 puts into the
  waiting state in the same cycle. Without this a request parked in the cycle its entry frees would wait for
  ever.
* The L2 must order a miss after every write to the line whose snoop it has already sent to this block, since a
  store is visible from the moment its snoop is sent. A miss that leaves after a squash is therefore answered
  with the new data. The block cannot check this, and the integration notes (Omolon-L1I integration notes,
  section Cluster L2 and snoops) list it among the cluster's duties.
* The enable sample governs every write of the fill and its valid bit, whatever the enable does during the
  fill (interface document, section Cache enable). A fill whose data writes were skipped can never mark its
  way valid.
* No line is valid in two ways of a set (see Misses and fills). Two copies could hold different versions,
  because the snoop of a write sent after the second copy's miss was taken can wait in the 16-entry snoop queue
  until after that fill's cycle 4, while the refill carries the new data. Until that snoop's S2, a hit on both
  ways would return the bitwise OR of the two versions, a block that the L2 never held.
* Invalidate-all clears all 512 valid bits in the cycle of its pulse on clk. It squashes every request held in
  the fetch queue in that cycle, but not one taken at the edge that ends it, and every miss-status entry and
  fill.
* A parity error on a tag way makes that way miss and clears its valid bit. A parity error on a mirror way
  clears that valid bit, since the way might hold the snooped line.
* fetch_flush drops every request accepted before it, with no response. The raw pin feeds the next state of
  fetch_rsp_valid and of the queue, so the response register cannot release a flushed request in the next
  cycle. A request accepted in the flush cycle is kept. Misses already sent still complete, and their fills
  still run.
* Commands written on cfg_clk (invalidate-all and the counter clears) reach the clk domain as single-cycle
  pulses, and the counters count every clk-cycle event.

The outcome at the ports for each case in which requests meet is listed in the interface document, sections
Snoops, Fills against snoops and Requests that meet.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock port
     - functional period
     - shift period
     - use
   * - clk
     - 1.176 ns
     - 10 ns
     - everything but the AXI4-Lite slave
   * - cfg_clk
     - 2.352 ns
     - 10 ns
     - l1i_csr, clocked by clk divided by two outside the block and rising with clk

The two clocks are timed together as synchronous clocks, so paths between them are ordinary timed paths with no
synchronizers. The trees are balanced to each other at the registers. The clock pins of the macros hang on an
early branch, about 80 ps ahead of the registers. This helps the F2 read path and the macros' 50 ps input hold,
and costs every path into a macro. Setup uncertainty is 35 ps and hold uncertainty 10 ps in both modes.

The tree is built by the flow's tree builder and finished by our own script (flow/cts_post.tcl), with clock
wires estimated on M5. The macro clock pins are taken off the clock net before the tree is built, so that the
builder balances only registers and clock gates. The builder runs without its dummy loads, the unloaded
buffers that it would hang on leaf nets to even out their capacitance. route-5 kept 1,028 of them, 124.5 um2
drawing about 1.0 mW at the workload. Our leaf balance evens the leaves after the builder in any case, and
without them the tree stage holds the same skew (32.7 ps against 32.3 ps) with a macro lead of 72.0 ps
against 74.6 ps (run cts-4). After the builder, the script

* moves the registers of each clock net that arrive more than 12 ps before the 98th percentile of all clk
  registers behind a delay buffer of their own, in rounds, because the builder balances its branches by their
  means but leaves up to 125 ps between the leaves inside a branch;
* delays cfg_clk at its port until its registers arrive with those of clk;
* hangs the 14 macros on a branch of their own from the clk port: one buffer per group of facing macros (each
  way's pair, the tag and predecode macros, the mirror pair), fed from the branch root through a repeater every
  40 um so that no branch wire is long enough to break the slew limit, delay buffers ahead of the early groups,
  and delay buffers ahead of the branch root until the macros lead the registers by the delay buffer count
  nearest 80 ps;
* buffers the scan inputs, whose nets hold repair would not otherwise touch.

The SDC is then read again with propagated clocks, so that the port delays count from the mean register
arrival, and setup and hold are repaired at both corners. Hold repair may use the kit's delay cells (HB1xp67
to HB4xp67), which take the place of about 1.7 buffers each on the scan paths. Global routing repairs again
with its own parasitics, aiming 35 ps past setup and 30% under the slew limit, because extraction reads setup on
the squash paths about 35 ps worse than the global-route estimate, and the slew of one load pin in a thousand up
to 37% higher (runs route-2 and route-4). The long macro feeds read slower once routed, so the ECO
stage measures the lead again on the extracted layout and moves the buffers of each macro's own branch to the
faster flavour until that macro leads by 80 ps, which needs no new wire. It then moves the cells and launching
flops of paths within 15 ps of a setup miss or 10 ps of a hold miss between flavours, and for a hold miss that
those moves leave, the capturing flop (runs route-5 and eco-3). The lead moves alone may spend setup and hold
down to 5 ps, since the plan asks for the lead. scripts/clock_report.tcl measures insertion delay, skew and the macro lead on
any database after the tree.

Both resets are synchronous and active low, rst_n on clk and cfg_rst_n on cfg_clk. Each is registered at its
pin and buffered to the control state. The raw pin also feeds the next state of the handshake registers of its
ports (fetch_req_ready, fetch_rsp_valid, miss_valid, snoop_credit and snoop_ack for rst_n, the AXI ready and
valid registers for cfg_rst_n), so that no port accepts or offers a transfer from the cycle after reset is
sampled. ASAP7's scan flops have no asynchronous reset, so no flip-flop has one.

A reset of the core domain alone invalidates every line and empties every queue, and a reset of the
configuration domain alone returns the configuration slave to its reset state and leaves the cache running.
What each does at the ports and to the registers, and what the front end and the cluster must do with rst_n,
is given in the interface document, section Resets. The block returns one credit per snoop that leaves its
queue, and none in a burst after a reset.

A write to COMMAND or ERROR_INJECT acts only in the clk domain, one clk edge after the cfg_clk edge that takes it.
When that cfg_clk edge samples rst_n low, the clk domain is in reset at the next edge and would lose the write,
so l1i_csr answers it SLVERR and drops it. This covers every such write while rst_n alone is held low. A write
taken at the first edge that samples rst_n high acts as usual, and writes to CONTROL and all reads are answered
during a core reset as at any other time.

There are two modes. In func, scan_en is held at 0 by case analysis. In shift, scan_en is held at 1 and both
clock pins run at 100 MHz, with port budgets of 4 ns. The flow replaces every flip-flop by an ASAP7 scan flop
after the floorplan and stitches the chains by placement after global placement. There are eight chains, seven
on clk (scan_in[6:0] to scan_out[6:0]) and one holding all the cfg_clk flops (scan_in[7] to scan_out[7]), so no
chain crosses a clock domain. The ASAP7 scan flop has only an inverted output, so every chain inverts at each
flop.

Once the clock tree is built, each chain keeps its flops and its ends but is put in a new order, a depth-first
walk of the clock tree over its flops that goes on each time to the nearest branch. Neighbours on a chain then
share as much of their clock path as they can. In the placement order most neighbours sat under different
clock gates (the fetch-queue entries interleave bit by bit), and the 5% derates on the clock paths past their
common point made hold repair at the tree insert 5,955 delay cells, 5,660 of them on scan inputs. In the tree
order it inserts 1,014, and the chains' link length grows from 17 to 46 mm (run cts-3).

Floorplan
---------

The die is a rectangle of about 4:3 with the long edge north. The first trial outline was 220 by 165 um, from
the estimate in Main sizes and margins. It was fixed at RTL freeze by measurement: scripts/outline.tcl, run on
the placed database of the frozen RTL with twelve fetch-queue entries (run fq12v), gives a die of 232.848 by
174.960 um (40,739 um²) and a core of 228.528 by 170.640 um. Standard cells and taps (6,983 um²) and the macros
(14,085 um²) fill 54.0% of that core. The core keeps a margin of 2.16 um, so its edges stay on the 0.432 um
site grid and the 2.16 um row grid that the macro placement uses.

The macros are placed from the data flow. Read data runs from the data row at the south edge up to the fetch
pins at the north edge, and refill data runs the other way.

* The eight data macros stand in one row along the south edge, ways 0 to 3 from west to east. The two macros
  of a way face each other across a channel about 12 um wide, the west one mirrored (MY) so that its pins face
  east. The channel holds the way's address buffers, write data and read gating. The way pairs stand back to
  back, so the row is about 182 um wide.
* The four-to-one way select is spread along the top of the data row, so that 1,152 read bits become 288
  before they cross the band above.
* The tag and predecode macros sit in the middle of the die just above the data row, facing each other, so that
  the hit vector reaches the four way channels over about the same distance.
* The mirror macros sit in the north-east band beside the snoop unit and face it.
* The band between the macros and the north edge holds the fetch queue and response register under the fetch
  pins, the refill buffers and predecoder under the refill pins, and the snoop unit under the snoop pins.
* l1i_csr sits at the west edge beside its pins.

Every macro is R0 or MY, with a halo on its pin side, and is placed by a script that finds it by instance name.

The pins follow the neighbours. The fetch, miss, refill and snoop interfaces take the north edge. From west to
east the groups are the fetch request, the fetch response, the refill, the miss and the snoop interface, each bus
in the bit order that the neighbour defines. The AXI4-Lite, control and test pins take the west edge, in that
order from north to south. The order is kept in flow/pin_order.txt, written from the neighbours' interface
definitions and read by the pin placement, and it is delivered with the layout.

Signals route on M1 to M7. M8 and M9 carry power only.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 straps every 2.7 um and M6 straps every 5.4 um, M7 straps between the signal
tracks, and interleaved VDD and VSS straps of the widest legal width on M8 and M9 over the whole die. Macros are
joined by M5 straps across their M4 supply pins. The core straps stop 0.27 um short of a macro's top and bottom
edges, so that they still reach the rails of the rows next to it, whose rows end 1.08 um from the macro. The
rails are only 18 nm wide, so the M5 pitch keeps every cell within 1.35 um of a strap.

The block is fed only from the package's bump array, which has a 50 um pitch and is centred on the die. A bump
is VDD where the sum of its column and row indices is even and VSS where it is odd. Each bump has a 20 um pad,
and its feed points are the crossings of its net's M9 and M8 straps that lie under the pad, taken on M9. A flow
script computes them from the floorplan's straps and writes them into the sign-off configuration as power.sources.

The limit is 3% static drop per rail at 1.25 times the power-virus power. Static drop is linear in the load, so
sign-off holds 2.4% at the virus power itself, which is 16.8 mV at the 0.7 V typical corner. The virus load is
the testbench's workload run, in which every macro is accessed on every cycle with toggling data and a snoop
lookup runs on every cycle.

The macro powers below are the specification's figures at 850 MHz, and every power figure in this section is
an estimate. Each fakeram's Liberty view gives 2.43 mW at 850 MHz whether or not it is accessed, 2.30 mW of it in its clock
pin and 0.13 mW leakage, as report_power reads it on the placed database.
power.macro_mw for each macro is the specification's figure less what Liberty gives that macro on the workload
run, or the smallest positive value (0.001 mW) where Liberty already gives more. The 128x64 macros therefore count
high (Omolon-L1I design review, finding R13).

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 24 24

   * - macro
     - count
     - specification's figure
     - power.macro_mw (estimate)
     - counted per macro (estimate)
   * - fakeram_256x128
     - 8
     - 4.0 mW
     - 1.57 mW
     - 4.0 mW
   * - fakeram_256x64
     - 2
     - 2.5 mW
     - 0.07 mW
     - 2.5 mW
   * - fakeram7_128x64
     - 4
     - 1.5 mW
     - 0.001 mW
     - about 2.4 mW

The data row is the expected hot spot, since it draws about 32 mW in 182 by 84 um with about three bumps per
rail above it. The drop there is expected near the limit, so the first placed trial gets an IR estimate with the
bump feed points before the outline is frozen. The north band is the other hot spot. Its clock buffers are spread,
and no grid change there may cost setup or hold margin.

Timing budget
-------------

Timing closes at the SS corner (0.63 V, 100 C) with OCV for setup and hold, and at the FF corner for hold, in
both modes. The endpoint budgets at 1,176 ps are as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - endpoint
     - deductions from 1,176 ps
     - derated path budget
   * - register
     - uncertainty 35, flip-flop setup about 25, clock path derates about 15
     - about 1,100 ps
   * - macro input
     - uncertainty 35, early macro clock 80, fakeram setup 50 with the 10% derate of a typical-only view (55),
       clock path derates about 15, spread of the early branch about 40
     - about 950 ps

The path estimates below are from the floorplan and the kit's cell and macro models. None is measured yet.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - path
     - estimate
     - note
   * - F2: macro output to response register
     - 700 ps
     - 240 ps macro output (218 ps with the 10% derate), tag compare and parity, hit fan-out to 288 bits, AND-OR
       select, with about 80 ps given back by the early macro clock
   * - S2: snoop address to squash
     - 350 ps
     - 34-bit compare against FQ_DEPTH + 3 addresses, fan-out to their valid bits
   * - S2: mirror output to valid bits
     - 500 ps
     - 240 ps macro output, compare and parity on four ways, decode to four valid bits
   * - R1 and fill writes: beat register to macro write data
     - 550 ps
     - parcel decode without a chain, write mux, up to 280 um from the refill pins to way 0
   * - F1: queue to macro address
     - 500 ps
     - selection, fan-out to fourteen macros
   * - raw fetch_flush to queue and fetch_rsp_valid
     - budget 630 ps
     - 470 ps outside the block
   * - raw rst_n to handshake registers
     - budget 510 ps
     - 590 ps outside the block

Every other input and output is registered at the pins, with 470 ps outside the block for the fetch interfaces,
590 ps for miss, refill, snoop and rst_n, and 1,200 ps for AXI4-Lite and cfg_rst_n. The gate for the trial
netlist is placed timing within 5% of the period at the slow corner, with scan flops, clock gates, derates and
uncertainty in. Long paths are fixed in the RTL until the gate is met.

Cells and threshold voltages
----------------------------

Synthesis maps to LVT cells first. Flip-flops and clock buffers stay LVT. Timing repair may use SLVT cells on
critical paths and RVT cells where slack is large. SLVT cells may be at most 35% of all cells, counted by the
project's own script on the placed design. The cell count is taken at the trial synthesis, and FQ_DEPTH is then
set within 6 to 12.

Verification
------------

The specification and a behavioural SystemVerilog reference model come before the RTL. The self-checking
testbench under tb/ is written from this document and the interface document, and checks every response, miss,
credit and acknowledge against the model. Every run asserts the response in cycle a+3 for each hit with no older
request outstanding, and the snoop acknowledge time on every uncontended snoop. The testbench's L2 checks its own
ordering duty in every run. There are twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - workload
     - Hits at one request per cycle with toggling data and a snoop lookup every cycle. It prints
       fetch_blocks_per_kcycle and snoop_lookups_per_kcycle, and its activity is the power virus.
   * - latency
     - uncontended hits and snoops, printing hit_latency_cycles and snoop_ack_cycles
   * - core_reset
     - rst_n alone in mid-traffic, no handshake while it is low, credit count across the reset, an access in the
       first cycle after it
   * - cfg_reset
     - cfg_rst_n alone in mid-traffic, cache traffic unaffected, an AXI access in the first cycle after it
   * - flush
     - flush during streaming hits and during a miss, no response for a flushed request, re-fetch into a line
       whose beats are arriving
   * - control
     - register accesses, enable changes before and during each fill cycle, invalidate-all taking effect once,
       counters and clears against the model, injected tag and mirror parity errors with their invalidation
       and count, and a pseudo-LRU sweep of every set that checks each victim
   * - squash
     - snoops squashing fetches, misses and each of the four fill cycles, followed by a fetch of the victim
       line, a re-fetch right after a squashed miss, a squash every cycle against the counter, and snoop lookups
       lost to fills, at most one per fill
   * - joins
     - back-to-back requests to one line across its beats, joins in R0 and R1, two misses to one set
   * - predecode
     - instructions straddling block and line boundaries, compressed and 32-bit mixes, every decoded opcode
   * - random, seeds 1 and 2
     - random traffic on every port, checked against the model
   * - models
     - the counterexamples of the Murphi models as directed cases (models document, section Counterexamples and
       testbench cases)

The snoop and fill protocol and the F, S, R and fill pipelines are model-checked before the RTL of l1i_snoop,
l1i_miss and l1i_lookup is written. model/protocol.m models the messages between the cache, the L2, the snoop
source and the front end, and treats a message that a state does not expect as an error. model/pipeline.m follows
the stage tables of this document cycle by cycle, with only the stalls and bypasses stated here. Both check
ownership, data, order and deadlock at the smallest size at which requests collide. ``make model`` runs them
outside CI with rumur. Their sizes, what they leave out and what they found are recorded in the models document,
and every counterexample becomes a bench test.

Sign-off is the ``signoff`` command with signoff/omolon_l1i.toml, which includes the locked limits. CI runs
``signoff run signoff/omolon_l1i.toml --only lock,design,bench``, the flow through global placement, and
``signoff run --early`` on the placed database. It runs the same for release 2.0 with its own configuration
(bench, coverage and mutants on its patched copy, its flow through global placement and early sign-off), and
release 1.1's lock, design and bench, beside release 1.0's on a fixed split of the cores. ``make signoff`` rebuilds the block from a clean checkout to GDS
and runs the whole command and the project's own scripts. These scripts cover what the command does not measure.

* A scan shift simulation through every chain.
* A short four-state simulation (Icarus) in which no control output is unknown after reset.
* The floorplan and scan check in CI, which holds the placed design and the flow's settings to the utilization,
  keep-outs, pin sides, macro orientation, chains and routing layers of this document.
* The SLVT share.

The block is flat, so the flat timing script across a hierarchy has nothing to compare at this level.

RTL freeze
----------

The RTL was frozen at commit d2ef5ff, with FQ_DEPTH 12. From then on an RTL change needs a reason from a report,
a review finding or a failing test, and it joins the review table in the design review document with the run
that calls for it. The outline in Floorplan was measured on this netlist.

Release 1.1: the parity error log
----------------------------------

Release 1.1 adds one read-only register, PARITY_ERROR_LOG at offset 0x14, which holds the set, way and source of
the first parity error counted since reset or the last clear (interface document, section PARITY_ERROR_LOG). A
failing row then shows up as the same set and way after every clear, while random upsets scatter. Release 1.0
is signed off and handed off, so the register goes in as a functional ECO on release 1.0's final database, and
release 1.0's RTL, flow scripts and layout stay as they are.

In the RTL (eco/rtl.patch) l1i_snoop gives out its vector of valid ways with wrong mirror parity, and l1i_csr
registers, beside the two error flags that feed PARITY_ERRORS, the lookup that an error in this cycle would log:
the set and the lowest valid bad way of the fetch lookup if it has an error, else those of the snoop lookup. The
log takes that registered lookup at the same clk edge at which the counter adds its increment, and a clear acts
on both at one edge. A clear therefore drops the log but keeps a registered error, exactly as the counter keeps
its increment, and an error is logged exactly when it is counted. The log holds 11 flops and the registered
lookup 10. The read multiplexer on cfg_clk gains the log, and offset 0x14 becomes mapped for reads and writes.

The bench of release 1.1 (eco/tb.patch) models the log in the reference model and checks every read of 0x14
against the values that the four-cycle windows of the clear and of a read allow. Every run that reads
PARITY_ERRORS reads the log too, and a new run, parity_log, covers the register case by case: errors injected on
a chosen set and way, a fetch and a snoop finding errors in one cycle, a clear meeting an error at offsets from
one cycle before its write to seven after, a second error while VALID is set, an invalid bad way below a valid
one, PARITY_ENABLE low, a write to 0x14, and each reset alone in mid-traffic with an access in the first cycle
after it. signoff takes at most twelve runs, so core_reset and cfg_reset run one after the other as one run.

ECO procedure
~~~~~~~~~~~~~

``make eco-source`` applies the patches in eco/ to a copy of rtl/ and tb/ under build/eco/source. The copy is
synthesized with the flow's own script and settings. eco/netlist_patch.py then compares the two synthesized
netlists. No tool computes a functional patch, and synthesis of the changed RTL gives gates and nets new names
and a different structure in places, so the script matches nets by function. Both netlists are simulated on the
same 65,536 random values of every port, register output and macro output, a third of them leaning to 0 and a
third to 1 so that a decode of one register address is met often. A net of the patched netlist whose values
some net of the base netlist carries is taken as that net. Registers keep their names, so a register whose input
differs in value, or whose input cone reaches a new register, is a changed register. The cones of new and
changed registers are copied down to matched nets. Random values cannot prove a match, so signoff's equivalence
check of the final netlist against the patched synthesis is the proof. Where that check leaves a point undecided
at its conflict limit (the tag parity bits, whose exclusive-OR the two syntheses pair differently),
scripts/cone_equiv.py proves the point's cone in both netlists equal by its algebraic normal form.

For this change the script finds 21 new flops, 13 changed register inputs (axi_rdata[10:0], axi_rresp[1] and
axi_bresp[1]) and 259 gates to copy, out of 37,637 in the patched netlist. The ECO stage (eco/apply.tcl) then
works on release 1.0's final database.

* It creates the copied gates and the new flops, the flops as the scan flop of their size, and moves the 13
  register inputs to their new cones. A start cell whose outputs then drive nothing only fed an old cone and is
  removed, and so are its inputs' drivers in turn.
* New cells are placed at the mean of their placed neighbours' pins and legalized with every start cell locked,
  so no start cell moves.
* Each new flop takes the clock leaf net and the scan enable net of the nearest start flop on clk with no clock
  gate on its path, at most two new flops to a leaf, and joins the scan chain right after that flop. Neighbours
  on the chain then share their whole clock path, as the tree order of every chain requires (see Clocks, resets
  and modes), and the flop's insertion delay is that leaf's. A delay cell that served only the old link drives
  nothing then and is removed.
* Every start net that the new cells read feeds them through one new buffer, tapped from the buffered copy of
  that net whose driver lies nearest them, so a start path sees one buffer input more and not a cone. The snoop's
  set bits, for example, come from the squash_line flops, which start the block's critical path.
* Repair works on new cells and the nets that only they load, and on the 13 rewired inputs, which need the hold
  buffers that their old cones had. Rounds of one delay cell per input within 10 ps of hold follow, judged on
  the start database's extracted wires. No start cell is resized, which the stage checks.
* The touched nets are routed again by the detailed router, fillers are placed again, and the flow's final
  steps write the GDS and the final netlist.

The ECO has its own sign-off configuration, signoff/omolon_l1i_eco.toml, with the same locked limits and power
settings. Its [frozen] table starts from release 1.0's final database and keeps the ports, the pins, their
order, the outline and the place of every start cell. The removed dead cells are the exceptions. In shift mode
its constraints time scan_en as an ordinary input at the shift clock, where release 1.0 held it by case analysis
(design review, finding H3).

The goals bound the ECO's size from the patch, on the frozen check's figures.

* Cells added, at most 612: the 280 cells of the patch, one tap buffer for each of the 264 start nets that the
  patch reads, and at most two delay cells for each of the 34 new or rewired register inputs.
* Cells removed, at most 75: the 28 dead gates that eco/netlist_patch.py predicts, at most two hold buffers on
  each of the 13 old input cones, and at most one delay cell of each of the 21 scan links that a new flop splits.
* Cells resized and cells moved, none.
* Nets rerouted, at most 1,768: twice the 884 nets that the stage touches, since the router also redraws
  neighbours that it must move aside.

Release 2.0: the 1 GHz grade
----------------------------

Release 2.0 is release 1.1's function hardened for a faster part whose cores run at 1 GHz. At the ports it
behaves exactly as release 1.1 in every cycle, with the same latencies in cycles, and it keeps release 1.0's
outline, pins, pin order and M8 and M9 straps, so it drops into the same place of the core's floorplan. It is
a new layout, not an ECO: release 1.1's RTL is synthesized again at 1 GHz and placed, clocked and routed by the
same scripts. Releases 1.0 and 1.1 stay as they are, and ``make signoff`` builds and judges all three.

Release 2.1 is the grade as delivered. It carries one repair patch on release 1.1's RTL, which makes the block
follow three rules that releases 1.0, 1.1 and 2.0 break: no line is valid in two ways of a set, a refill beat
counts only if its refill_id names a miss that is outstanding in the beat's pin cycle (both under Misses and
fills), and a write to COMMAND or ERROR_INJECT taken at a cfg_clk edge that samples rst_n low gets SLVERR and has
no effect (Clocks, resets and modes). The release notes of releases 1.0, 1.1 and 2.0 (Omolon-L1I release 1.0,
Omolon-L1I release 1.1 and Omolon-L1I release 2.0) list these faults in their section Known faults. The rest of
this section describes the grade, which both share, with release 2.0's figures where a run is named.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

clk runs at 1 GHz and cfg_clk at 500 MHz, divided by two outside the block and edge-aligned with clk as before.
The neighbours keep their share of the cycle, so every budget outside the block scales with the period and is
rounded up. The uncertainty stays at 35 ps for setup and 10 ps for hold, and scan shift stays at 100 MHz with
4 ns on every port.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - interface
     - at 850 MHz
     - at 1 GHz
   * - fetch request and response
     - 470 of 1,176 ps
     - 400 of 1,000 ps
   * - miss, refill, snoop, rst_n, test pins
     - 590 of 1,176 ps
     - 502 of 1,000 ps
   * - AXI4-Lite and cfg_rst_n
     - 1,200 of 2,352 ps
     - 1,021 of 2,000 ps

The constraints are grade/func.sdc for sign-off and grade/flow.sdc for the flow, which leaves scan_en free as
release 1.0's flow copy does. Shift mode uses release 1.1's constraints, in which scan_en is timed as an input.

Flow
~~~~

The grade is the flow variant ``grade`` (grade.mk, grade/config.mk). ``make grade-source`` applies eco/rtl.patch,
the repair in grade/rtl.patch, eco/tb.patch and grade/tb.patch to a copy of rtl/ and tb/ under
build/grade/source, and the flow's stages
run on that copy with ABC aimed at 1,000 ps. Floorplan, macro places, pin placement, the grid, the scan flops and
chains, the clock tree with its early macro branch, repair and the ECO stage are release 1.0's scripts with their
settings. The grade's stages run at eight threads whatever the base flow gets, since placement and routing repeat
exactly only at a fixed thread count. ``make signoff`` runs the grade's flow beside release 1.0's, and their
detailed-routing steps, release 1.1's ECO stage among them, take turns under one lock, since each router needs
about 30 GB of the machine's 47. The grade writes its bump feed points to build/grade/omolon_l1i.power.toml,
and its sign-off configuration holds that file equal to signoff/omolon_l1i.power.toml, which releases 1.0 and 1.1
are judged with.

No RTL change was needed for the clock. The placed trial missed only on the F2 hit into the entries' block
registers, by 21.4 ps on 14 endpoints, inside the routing gate of 50 ps, and with the clock tree in and after
repair every timing class met at global routing (runs grade-trial-1 and grade-route-1). Release 2.0's RTL is
therefore release 1.1's, and release 2.1's is release 1.1's with the repair and nothing else.

Equality with release 1.1 and the repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench cannot show that the grade equals release 1.1 in every cycle, since the reference model allows some
timing (a configuration enable may take up to four clk cycles). ``make grade-rtl-equiv`` (scripts/rtl_equiv.py)
therefore proves the grade's RTL equal to a reference copy with Yosys at every top-level
output (20 ports, 414 bits), at every input of the 14 SRAM macros (1,558 bits) and at every input of the 34
clock gates, in every cycle. The macros are cut out inside their wrappers, so their read data are free inputs
shared by both copies and any memory content is allowed. We pair registers by name and show by one-step
induction that paired registers on the same clock load the same next state. That holds from any common state
and for any timing of clk, cfg_clk and the gated clocks, so the proof is unbounded.

Where registers do not pair up, for example after a register is duplicated or a compare moves a stage, the
script proves the copies equal from reset instead, on a model that runs cfg_clk at half the clk rate, keeps the
clock gates' latches and holds both resets for four cfg_clk cycles. ABC's dprove proves it without a depth bound
from an all-zero and an all-one power-up state, and a bounded search of 48 clk cycles names the signals of any
difference. That proof leaves out scan shift and other power-up states, and both proofs read undefined RTL values
(out-of-range indexing) as zero. An open point, a time-out or a crash fails the check.

The reference copy is release 1.1's RTL with the repair (rtl/ with eco/rtl.patch and grade/rtl.patch), since the
repair changes the ports on purpose and release 1.1 itself no longer matches. The proof therefore states that the
grade carries release 1.1's function with the repair and nothing else, and it holds any later grade patch to
that. Today the grade applies no other RTL patch, so the two copies are the same text and the induction proves
all 9,810 points in about a minute. The repair's own behaviour is shown by the bench's three tests of it, not by
this proof. The planted change of tests/faults/grade_cache_enable_late.patch, cache_enable registered on clk in
the grade alone, fails the proof with a trace in which fetch_req_ready differs 8 cycles after the resets end,
and the grade's sign-off configuration plants it as a fault.

Macro power at 1 GHz
~~~~~~~~~~~~~~~~~~~~

The specification's macro powers are totals at 850 MHz, and the virus power rises with the clock, so at 1 GHz
they scale by 1,176 / 1,000 to 4.71, 2.94 and 1.76 mW. As at 850 MHz (Power grid and IR drop), power.macro_mw
is what each macro adds to its Liberty view, so that no macro is counted twice. Release 1.0's sign-off power
report gives every fakeram 2.29 mW of internal power, nearly all of it in the clock pin, and 0.13 mW of leakage
at 850 MHz. The clock-pin part scales with the clock and the leakage does not, so each view gives
2.69 + 0.13 = 2.82 mW at 1 GHz, and power.macro_mw is each total less that, or the smallest positive value where
the view alone gives more. The grade's own sign-off power report (run grade-route-1, which judged release 1.0 in
the same build) reads 2.69 mW of internal power and 0.13 mW of leakage for every fakeram at 1 GHz, so the data
macros count 4.71 to 4.97 mW (up to 0.26 mW of switching on their pins comes on top), the predecode macros 2.94
to 2.95 mW and the 128x64 macros 2.82 to 2.84 mW.

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 24 24

   * - macro
     - count
     - total at 1 GHz
     - power.macro_mw (estimate)
     - counted per macro (estimate)
   * - fakeram_256x128
     - 8
     - 4.71 mW
     - 1.89 mW
     - 4.71 mW
   * - fakeram_256x64
     - 2
     - 2.94 mW
     - 0.12 mW
     - 2.94 mW
   * - fakeram7_128x64
     - 4
     - 1.76 mW
     - 0.001 mW
     - about 2.82 mW

Each macro is counted once, and the 128x64 macros count high by about 1.06 mW each, as they do at 850 MHz.

Main sizes and margins
----------------------

**Capacity and throughput.** 128 sets of four 64-byte ways hold 32 KB, which is exactly the eight 256x128 data
macros (262,144 bits). One 32-byte block per cycle at 850 MHz is 32 B x 850 MHz = 27.2 GB/s. Snoop lookups run
at 850 million per second, less one for each fill.

**Pins.** Counted from the port list of the interface document, section Ports, with the AXI4-Lite group at its
full width (8-bit addresses, 32-bit data, 4 strobe bits and 2-bit responses).

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - group
     - pins
     - edge
   * - fetch request
     - 38
     - north
   * - fetch response
     - 325
     - north
   * - refill
     - 258
     - north
   * - miss
     - 38
     - north
   * - snoop
     - 37
     - north
   * - AXI4-Lite
     - 98
     - west
   * - control (clk, cfg_clk, rst_n, cfg_rst_n)
     - 4
     - west
   * - test (scan_en, scan_in, scan_out)
     - 17
     - west

The north edge carries 696 pins and the west edge 119, 815 in all. Over a 220 um north edge that is an average
pitch of 0.32 um. The north pins alternate between M5 and M7, so neighbours on one layer stand about 0.63 um
apart, ten times the M7 pitch (0.064 um) and thirteen times the M5 pitch (0.048 um). The west edge, with pins
alternating between M4 and M6, has a pin every 1.4 um.

**Core area.** The macro areas come from the kit's LEF views.

.. list-table::
   :header-rows: 1
   :widths: 30 25 10 35

   * - macro
     - size
     - count
     - area
   * - fakeram_256x128
     - 16.72 x 84 um
     - 8
     - 11,236 um²
   * - fakeram_256x64
     - 16.72 x 42 um
     - 2
     - 1,404 um²
   * - fakeram7_128x64
     - 16.72 x 21.6 um
     - 4
     - 1,445 um²
   * - all macros
     -
     - 14
     - 14,085 um²

The cell area is an estimate until the trial synthesis. The block holds about 6,300 flip-flops: about 2,640 in
the fetch queue (eight entries of about 330 bits), 325 in the response register, about 1,420 in the refill pin
register and buffers, about 640 in the snoop queue and stages, 896 valid and LRU bits, and about 400 in the
configuration slave, counters and control. As scan flops (SDFHx1, 0.36 um²) they take about 2,300 um². The
other 41,700 cells at an average of about 0.08 um², between a NAND2xp5 (0.058 um²) and an AO22x1 (0.131 um²),
take about 3,300 um². Cells and macros together come to about 19,700 um², and at 54% the core needs about
36,500 um², which a 4:3 rectangle gives at about 221 by 166 um. Hence the trial outline of 220 by 165 um.

The data row sets a lower bound. Four way pairs of 2 x 16.72 um plus a 12 um channel each are 182 um wide, and
with margins the core is at least about 190 um wide and, at 4:3, 143 um high. That core of 27,200 um² reaches
54% with the macros and only about 600 um² of cells, so the outline is set by the cells unless they come out far
below the estimate.

Each fetch-queue entry holds about 330 bits and feeds the response mux, so one entry moves the placed count by
roughly a thousand cells (estimate). The accepted range of 6 to 12 entries spans about 6,000 cells around the
plan of 8.

**IR drop.** The limit of 3% at 1.25 times virus power is 3% / 1.25 = 2.4% at virus power, and 0.024 x 0.7 V =
16.8 mV. The macros draw 43 mW at the specification's figures, about 46.6 mW as counted with the 128x64 macros at
their Liberty figure, or about 67 mA per rail at 0.7 V before the logic is added (estimates). A rail has one bump
per 2 x 50 x 50 = 5,000 um², so about seven per rail over the trial outline. Under the data row the density is
32 mW / (182 x 84 um) = 2.1 W/mm², and 2.6 W/mm² at 1.25 times virus power.
