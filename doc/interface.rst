Omolon-L1I interface
====================

Omolon-L1I is the instruction cache of one core. This document gives what is seen at its ports and in its
registers, in enough detail to verify the block from the outside. Release 2.1 follows every rule given here.
Releases 1.0, 1.1 and 2.0 break three of them, which their release notes (Omolon-L1I release 1.0, Omolon-L1I
release 1.1 and Omolon-L1I release 2.0) list under Known faults. Cycle numbers count clk edges. A transfer "in
cycle n" is one whose valid and ready are both high during cycle n and which is taken at the clk edge that ends
cycle n. Signals from the block are registered unless the text says otherwise.

Ports
-----

Every port but the AXI4-Lite group and cfg_rst_n belongs to clk. The AXI4-Lite group and cfg_rst_n belong to
cfg_clk, which is clk divided by two outside the block, with its rising edges on rising edges of clk.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - width
     - function
   * - clk
     - in
     - 1
     - core clock, 850 MHz
   * - cfg_clk
     - in
     - 1
     - configuration clock, 425 MHz, synchronous to clk
   * - rst_n
     - in
     - 1
     - synchronous core reset, active low
   * - cfg_rst_n
     - in
     - 1
     - synchronous configuration reset, active low, on cfg_clk
   * - fetch_req_valid
     - in
     - 1
     - a fetch request is offered
   * - fetch_req_ready
     - out
     - 1
     - the block can take a request in this cycle
   * - fetch_req_addr
     - in
     - [39:5]
     - physical address of the 32-byte fetch block
   * - fetch_flush
     - in
     - 1
     - drop every request taken before this cycle
   * - fetch_rsp_valid
     - out
     - 1
     - one response, in request order; there is no ready
   * - fetch_rsp_addr
     - out
     - [39:5]
     - the address of the request that this response answers
   * - fetch_rsp_data
     - out
     - [255:0]
     - the fetch block, byte k in bits [8k+7:8k]; zero when retry is set
   * - fetch_rsp_predecode
     - out
     - [31:0]
     - length bits in [15:0] and branch bits in [31:16]; zero when retry is set
   * - fetch_rsp_retry
     - out
     - 1
     - the request was squashed and must be fetched again
   * - miss_valid
     - out
     - 1
     - a line request to the cluster L2
   * - miss_ready
     - in
     - 1
     - the L2 takes the miss request
   * - miss_addr
     - out
     - [39:5]
     - line address in [39:6], critical half in [5]
   * - miss_id
     - out
     - 1
     - miss-status entry that the refill beats must carry
   * - refill_valid
     - in
     - 1
     - one 256-bit refill beat; always taken
   * - refill_id
     - in
     - 1
     - miss_id of the miss that the beat answers
   * - refill_data
     - in
     - [255:0]
     - 32 bytes of the line, byte order as fetch_rsp_data
   * - snoop_valid
     - in
     - 1
     - a snoop, sent only with a credit
   * - snoop_addr
     - in
     - [39:6]
     - line address written by another agent
   * - snoop_credit
     - out
     - 1
     - one snoop credit returned
   * - snoop_ack
     - out
     - 1
     - the oldest unacknowledged snoop is complete
   * - axi_awvalid, axi_awready
     - in, out
     - 1, 1
     - write address handshake
   * - axi_awaddr
     - in
     - [7:0]
     - write byte address
   * - axi_wvalid, axi_wready
     - in, out
     - 1, 1
     - write data handshake
   * - axi_wdata, axi_wstrb
     - in
     - [31:0], [3:0]
     - write data and byte strobes
   * - axi_bvalid, axi_bready
     - out, in
     - 1, 1
     - write response handshake
   * - axi_bresp
     - out
     - [1:0]
     - OKAY (00) or SLVERR (10)
   * - axi_arvalid, axi_arready
     - in, out
     - 1, 1
     - read address handshake
   * - axi_araddr
     - in
     - [7:0]
     - read byte address
   * - axi_rvalid, axi_rready
     - out, in
     - 1, 1
     - read data handshake
   * - axi_rdata, axi_rresp
     - out
     - [31:0], [1:0]
     - read data and response
   * - scan_en
     - in
     - 1
     - scan shift enable; also the test enable of every clock gate
   * - scan_in
     - in
     - [7:0]
     - scan chain inputs
   * - scan_out
     - out
     - [7:0]
     - scan chain outputs (chains invert); low in the RTL, driven once the chains are stitched

Fetch
-----

A request is taken in a cycle in which fetch_req_valid and fetch_req_ready are both high. fetch_req_ready does not
depend on fetch_req_valid. The fetch queue holds FQ_DEPTH requests (12), and a request leaves it in the cycle in
which its response is loaded into the response register, the cycle before the response is on the port.
fetch_req_ready is low while the fetch queue is full (it is registered, so it counts a response leaving in the same
cycle only one cycle later), while a fill is waiting for or holding the memories, and from the cycle after a clk
edge that samples rst_n low until the cycle after the first edge that samples it high. It is high in every other
cycle. Fills run one at a time. A fill whose beats are in while the other miss's fill waits or runs begins to wait
in the second cycle after that fill's cycle 4, or in the third cycle after an S2 that squashes the waiting fill, so
fetch_req_ready is high in the cycle before unless the queue is full. A flush empties the queue but for the request
taken with it, so fetch_req_ready is high in the cycle after a flush unless a fill or a reset holds it low. Every
request taken gets exactly one response unless a flush drops it, and responses leave in the order of their
requests, one per cycle at most.

A response with fetch_rsp_retry low carries the 32-byte block at fetch_rsp_addr and its 32 predecode bits. A
response with fetch_rsp_retry high carries zero data and predecode, and tells the front end to fetch that
address again. Retry is set exactly when the request was squashed, as defined under Snoops and under
Invalidate-all. A retry response keeps request order and leaves after the request's last F2, in a+3 at the
earliest for a request taken in cycle a. Its cycle is otherwise free. A parity error or a disabled cache never
causes a retry.

A request taken in cycle a whose line is in the cache, and which has no older request outstanding, returns its
response in cycle a+3. A request that joins a miss whose wanted half has already arrived (its line has both
beats in but is not yet filled, for example) returns in cycle a+4 under the same conditions. The specification's
bound is four cycles. Older requests that miss hold younger hits
behind them, because responses keep request order. A fill waits until no taken request is due for its first
lookup, so it never delays the first lookup of a request that was already taken. A request that must wait for a miss-status entry (its
line's entry is squashed, or none is free) is looked up again once an entry frees, which may be after a fill.

Data and predecode of a response are those of a version of the line that the L2 has held, never older than a
write whose snoop was acknowledged before the request was taken. Before a write's acknowledge, responses of its
line may carry the older or the newer version, in any order (see Snoops).

Predecode bits
--------------

The block holds 16 parcels of 16 bits, parcel i in data bits [16i+15:16i]. Each parcel is decoded as if an
instruction of the RISC-V RV64GC encoding began there, so the bits do not depend on where the block's first
instruction starts. The front end chains instruction boundaries from its entry parcel.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bit
     - set when parcel i, read as the start of an instruction, is
   * - length, [i]
     - the low half of a 32-bit instruction: parcel bits [1:0] are 11
   * - branch, [16+i]
     - a 32-bit BRANCH (opcode 1100011), JAL (1101111) or JALR (1100111 with bits [14:12] equal to 000);
       or a 16-bit C.J (bits [15:13] = 101, [1:0] = 01), C.BEQZ (110, 01), C.BNEZ (111, 01), C.JR or C.JALR
       (bits [15:12] = 1000 or 1001, [11:7] not zero, [6:2] zero, [1:0] = 10)

Every field that decides a bit lies in parcel i itself, so a 32-bit instruction that begins in parcel 15 is
decoded from that parcel alone. C.JAL is not decoded, since RV64 gives its encoding to C.ADDIW. The reserved
encodings of 48 bits and more also have 11 in bits [1:0], and read as 32-bit.

Flush
-----

fetch_flush is sampled at a clk edge together with any request taken at that edge. Every request taken at an
earlier edge whose response has not yet appeared on the port is dropped and gets no response. The request
taken at the same edge as the flush is kept. A response shown in the flush cycle itself counts as delivered,
and fetch_rsp_valid is low in the cycle after the flush unless that response is kept. Misses that are already
allocated, also by an F2 in the flush cycle, are still sent and their fills still complete, and a later request
to the same line may join them.

Misses and refills
------------------

A lookup that misses sends at most one miss per line. A line never has two misses outstanding, and a lookup that
finds its line in an outstanding miss joins it. A miss takes the lower free miss_id. miss_valid, miss_addr and
miss_id hold until the cycle in which miss_ready is high. miss_addr[5] names the half that the request wanted, and the L2 returns that half first.

The L2 returns two beats for each miss, on refill_valid with the miss's refill_id, starting at the earliest in
the cycle after the miss was taken. The first beat is the half named by miss_addr[5] and the second is the other
half. Beats of the two miss-status entries may interleave. The block takes every beat, so refill has no ready.
A miss_id is not reused before both of its beats have arrived and its fill has ended. A miss is outstanding from
the cycle before it appears on miss_valid until its miss-status entry frees, in fill cycle 4 or, when it runs no
fill, as given under Fills against snoops. On the id of an outstanding miss the L2 sends no beat but
that miss's two. A beat whose refill_id has no outstanding miss in the cycle in which it is on the pins is
ignored.

The L2 must order a miss after every write to the line whose snoop it has sent to this block. A miss taken
after that snoop was sent returns the new data. This duty is the cluster's, and the block cannot detect a
breach of it.

Two misses may target one set. Their fills run one at a time. Each chooses its victim in its first fill cycle,
the first invalid way (lowest number first) or else the pseudo-LRU way, so the second fill never overwrites
the first's line while another way is invalid.

Pseudo-LRU
----------

Each set has three bits. Bit 0 points at the pair to replace (0 for ways 0 and 1, 1 for ways 2 and 3), bit 1 at
the way to replace within ways 0 and 1 (0 for way 0), and bit 2 at the way within ways 2 and 3 (0 for way 2).
When all four ways are valid, the victim is the way that bit 0 and then bit 1 or bit 2 point at. A hit or a fill
of way w sets bit 0 and the bit of w's pair to point away from w, and leaves the bit of the other pair as it
was. A lookup never hits two ways (see Cache enable), so the bits are updated from one way only. Every lookup
that hits updates them, even when its request is squashed in the same cycle, and a fill updates them in its
fourth cycle when it installs its line. The bits reset to zero, and invalidate-all, snoops and parity
errors leave them unchanged. For example, four fills of an empty set leave all three bits at zero, so way 0 is
the next victim, and a hit on way 0 then moves the victim to way 2.

Snoops
------

The cluster holds 16 snoop credits for this block after every core reset. It sends snoop_valid only while it
holds a credit and spends one with each snoop. The block returns one credit, as a single-cycle pulse on
snoop_credit, for each snoop that leaves its queue for the mirror lookup, and never more than one per cycle or
more than it has received.

Each snoop gets one snoop_ack pulse, in the order of the snoops. A snoop sent in cycle s without contention is
acknowledged in cycle s+3. The specification's bound is five cycles. Snoops queue behind older snoops, and a
lookup is held for one cycle by the fourth cycle of a fill, which writes the mirror memories.

A snoop whose acknowledge comes in cycle k resolves its mirror lookup in cycle k-1. In that cycle it clears the
valid bit of every way that holds its line, and squashes every in-flight entry on its line, whether the lookup
hit or missed. The lookup of a request squashed before or in its F2 allocates, joins and waits for nothing. For
a request taken in cycle a with its response in cycle r, this means the following.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - acknowledge cycle k of a snoop to the request's line
     - outcome
   * - k <= a+1
     - the request is not squashed; its lookup sees the line invalid and its data is from after the write
   * - a+2 <= k <= r
     - the request is squashed: its response has retry set
   * - k > r
     - the response left before the acknowledge and may carry either version

A miss-status entry that a snoop squashes stops taking joins and fills nothing, and its line is left invalid.
A request to a line whose miss-status entry is squashed waits, and is looked up again once that entry is free,
so it always misses again and gets the new data.

A core reset drops queued snoops without an acknowledge. The cluster must treat every snoop to this block that
is pending, or that it would send while rst_n is low, as acknowledged, because no line survives the reset.

Fills against snoops
--------------------

A fill takes four cycles once both beats are in and no taken request is due for its first lookup. A miss that
is squashed at any time before its first fill cycle, or that samples the cache disabled when its last beat is
stored, runs no fill and frees its entry once both beats are in.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - fill cycle
     - memory work
     - a snoop to the filled line that resolves in this cycle
   * - 1
     - victim valid bit cleared; data half 0 written; predecode and tag rows read
     - the fill is squashed and the victim stays invalid
   * - 2
     - data half 1 written; predecode row for half 1 read
     - the same
   * - 3
     - predecode row for half 0 written back
     - the same
   * - 4
     - predecode half 1, tag row and mirror row written; valid bit set unless squashed
     - the same; mirror lookups are held in this cycle
   * - after
     - none
     - the mirror lookup finds the line and clears its valid bit

The two tables below give the same meetings cycle by cycle at the ports, for one miss to line L with no other
fill waiting. Cycle c is the cycle in which the critical beat is on the refill pins (its R0), and cycle d, after
c, that of the second beat. Fill cycle 1 falls in cycle F. F is d+4 when no taken request is due for its first
lookup in cycle d+3, and later by one cycle for each request that is (a request taken in d+2 makes it d+5).
Without a snoop, fetch_req_ready is low from d+3 through F+3, which is fill cycle 4, and high again in F+4
unless the queue is full.

For a snoop to L sent in cycle s, with no older snoop queued, S2 falls in s+2, snoop_credit pulses in S2 and
snoop_ack in the cycle after it. Fill cycle 4 holds S1 for one cycle, so no S2 falls in F+4.

.. list-table::
   :header-rows: 1
   :widths: 14 15 13 16 42

   * - snoop_valid in
     - S2 in
     - snoop_ack in
     - fetch_req_ready low
     - fill
   * - s <= d-1
     - s+2, at the latest the second beat's R1
     - s+3
     - not for this miss
     - none; the squashed entry frees in d+2, once both beats are in
   * - d <= s <= F-3
     - s+2, from d+2 to F-1
     - s+3
     - d+3 to s+3
     - none; the entry frees in s+3
   * - F-2 <= s <= F+1
     - s+2, fill cycle 1 to 4
     - s+3
     - d+3 to F+3
     - runs all four cycles and writes every row, but leaves its victim way invalid
   * - s = F+2 (fill cycle 3)
     - F+5, S1 held
     - F+6 (s+4)
     - d+3 to F+3
     - installs L in F+3; the mirror lookup in F+5 finds L and clears its valid bit
   * - s >= F+3
     - s+2, at the earliest F+5
     - s+3
     - d+3 to F+3
     - the same

In every row a fetch of L taken after the acknowledge misses, sends a new miss and returns the data of the write,
as the L2's ordering duty requires (see Misses and refills). SQUASHES counts the snoop in the first three rows,
where the miss-status entry is still in flight, and not in the last two. The request that sent the miss has
left in c+3 if nothing older was outstanding, so only a snoop of the first row can squash it. Any request of L
that is still in flight at S2 is squashed as under Snoops. For example, a request taken in d+2 that joins the
miss (F is then d+5) gets retry in d+5 for an S2 in d+4, its F2, and in d+6 for an S2 in d+5, its copy cycle.
For an S2 in d+6, when its response is already on the port, that response keeps its data.

A fetch of L taken in cycle a, with no older request outstanding and no snoop, meets the fill as follows. Cycle w
is the R0 of the beat that it wants: c for the half named by miss_addr[5], d for the other half. Its F2 falls in
a+2. No snoop_credit or snoop_ack pulses, every response carries data with retry low, and a later fetch of L hits
and returns the refill's data.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - taken in
     - F2 in
     - outcome
     - fetch_rsp_valid in
   * - a <= w-3
     - before the wanted beat is on the pins
     - waits for the beat, which R1 writes into its entry
     - w+3
   * - a = w-2
     - the wanted beat's R0
     - the same
     - w+3, which is a+5
   * - a = w-1
     - the wanted beat's R1
     - joins, and copies the beat from the refill buffer in w+2
     - w+3, which is a+4
   * - w <= a <= d+2
     - after the wanted beat's R1
     - joins, and copies in a+3; for a = d+1 and a = d+2 the copy falls in fill cycle 1, the latest a copy
       can fall
     - a+4
   * - d+3 <= a <= F+3
     - none
     - not taken, since fetch_req_ready is low; a request offered then is taken in F+4
     -
   * - a >= F+4
     - a+2
     - hits the installed line
     - a+3

Responses keep request order, so a request behind an older one leaves at the earliest in the cycle after it. The
request that sent the miss, if it is still waiting, leaves in c+3, so a request of the same half taken up to c-1
then leaves in c+4.

Every cycle in both tables is fixed by the design for given c, d and requests due for lookup. What the design
leaves free belongs to the cluster: when the beats come (d > c, with beats of the other miss id between them),
and which version of L a refill carries when the write's snoop was sent after the miss was taken. A response that
leaves before a snoop's acknowledge may carry either version, as under Snoops.

Invalidate-all
--------------

A write of 1 to COMMAND.INVALIDATE_ALL clears every valid bit in one clk cycle, and squashes every request then
in flight and every miss-status entry, including a fill in progress, whose victim then stays invalid. It takes
effect in the clk domain within four clk cycles after the cycle in which the write is taken. Requests taken
after that get no retry from it, and find every line invalid.

Cache enable
------------

With CONTROL.CACHE_ENABLE low, every lookup misses, and a miss is served from its refill beats with no memory
write. The enable is sampled once, in the cycle that stores a miss's last beat, before any fill cycle. A miss
that samples it low runs no fill, so it clears no victim and leaves the pseudo-LRU bits alone. One that samples it
high runs the whole fill, whatever the enable does meanwhile. A lookup made while the cache is disabled misses and
leaves a valid copy of its line in place. When that miss's fill installs the line in another way, fill cycle 4
clears every other way of the set whose tag equals the line's, at the same edge that sets the new way. The parity
bit is not compared. No line is therefore valid in two ways of a set, and a lookup never hits two ways. A
change of the enable takes effect within four clk cycles after the write is taken.

A change of PARITY_ENABLE, by a write or by cfg_rst_n returning CONTROL to its reset value, also takes effect
within four clk cycles after the write is taken or after the cfg_clk edge that first samples cfg_rst_n low.

Parity
------

Each tag and mirror way holds 27 tag bits and a parity bit, the exclusive OR of the tag bits. With
CONTROL.PARITY_ENABLE high, a valid way whose tag parity is wrong in a fetch lookup misses and has its valid bit
cleared, and a valid way whose mirror parity is wrong in a snoop lookup has its valid bit cleared, since it might
hold the snooped line. Each lookup that finds at least one such way adds one to PARITY_ERRORS. Every lookup is
checked, including those of squashed requests and those made while the cache is disabled. With PARITY_ENABLE low,
parity is neither checked nor counted.

A fill writes the mirror row from the tag row it read in its first cycle, with its own way merged in. A wrong
parity bit in the other way of a tag row is therefore copied into the mirror row, and a wrong bit in the other way
of a mirror row is overwritten. An ERROR_INJECT bit clears when its row is written, also by a fill squashed during its four cycles,
which still writes the tag and mirror rows but leaves the way invalid.

Configuration registers
-----------------------

The AXI4-Lite slave has 8-bit addresses and 32-bit data, with no protection signals. axi_awready and axi_wready
rise together for one cycle in the cycle after the slave sees axi_awvalid and axi_wvalid both high with axi_bvalid
low, and the write is taken in that cycle. An address sent ahead of its data is therefore never taken alone. The
response follows in the next cycle. A new write is not taken while axi_bvalid is high, so writes are at least two
cfg_clk cycles apart. axi_arready is high whenever axi_rvalid is low. A read is taken when axi_arvalid and
axi_arready are high, and axi_rvalid rises in the next cycle with the data. A write takes effect only where
axi_wstrb[0] is set. An address outside the map, including one whose bits [1:0] are not 00, gets SLVERR (2'b10) and
has no effect. COMMAND and ERROR_INJECT act only in the clk domain, one clk edge after the cfg_clk edge that takes
the write. A write to either that is taken at a cfg_clk edge that samples rst_n low gets SLVERR and has no effect,
and this covers every such write while rst_n alone is held low. One taken at an edge that samples rst_n high acts
as usual, also at the first such edge after a core reset, and also when the next clk edge starts a core reset,
which then clears what the write set. Every other access to a mapped address gets OKAY. A read and a write taken in the
same cycle on one register return the value from before the write.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - offset
     - register
     - access
     - fields
   * - 0x00
     - CONTROL
     - RW
     - [0] CACHE_ENABLE, reset 1; [1] PARITY_ENABLE, reset 1; other bits read 0
   * - 0x04
     - COMMAND
     - W
     - [0] INVALIDATE_ALL, [1] CLEAR_PARITY_ERRORS, [2] CLEAR_SQUASHES; a 1 starts the action once; reads 0
   * - 0x08
     - PARITY_ERRORS
     - R
     - lookups that found a parity error since reset or the last clear, wrapping at 2^32
   * - 0x0C
     - SQUASHES
     - R
     - snoop lookups that squashed at least one in-flight entry not squashed before, wrapping at 2^32; a
       response already on the port is not in flight, and a request that a flush drops at the end of the same
       cycle is
   * - 0x10
     - ERROR_INJECT
     - RW
     - [0] TAG_PARITY, [1] MIRROR_PARITY; while set, the next tag (or mirror) row written by a fill gets the
       filled way's parity bit inverted, and the bit then clears itself; other bits read 0

   * - 0x14
     - PARITY_ERROR_LOG
     - R
     - [0] VALID, [1] SOURCE, [3:2] WAY, [10:4] SET of the first lookup counted in PARITY_ERRORS since reset or
       the last clear; other bits read 0. From release 1.1 on

The two counters run on clk and count every clk-cycle event. A read of a counter or of ERROR_INJECT returns a
value from no more than four clk cycles before the read was taken. A clear takes effect in the clk cycle in which
its write is taken or in one of the four after it.

PARITY_ERROR_LOG
----------------

The log tells a failing row from random upsets. It holds the first lookup that adds one to PARITY_ERRORS after
rst_n or after a CLEAR_PARITY_ERRORS takes effect, and keeps it until the next of those. SOURCE is 0 for the tag
row of a fetch lookup and 1 for the mirror row of a snoop lookup. WAY is the lowest-numbered valid way with wrong
parity in that lookup, so an invalid way with wrong parity below it is never logged. SET is the lookup's set
index, address bits [12:6]. SOURCE names the lookup that found the error, not the macro that went wrong: a fill
copies the other way of the tag row it read into the mirror row (see Parity), so a tag-row error of a valid way
can be found first by a snoop lookup and logged with SOURCE 1.

A lookup checks the ways whose valid bit is set at the start of its F2 (or S2) cycle, with PARITY_ENABLE as it
stands in that cycle. A valid bit cleared in an earlier cycle, by a snoop, a parity error or invalidate-all,
hides its way, and one cleared in the same cycle does not. A request dropped by a flush makes its lookup only if
its F2 falls in or before the flush cycle, and a lookup of a squashed request counts as any other.

Lookups are ordered by the cycle in which their row is checked, the F2 of a fetch lookup and the S2 of a snoop
lookup. When a fetch lookup and a snoop lookup both find an error in the cycle that is logged, the fetch lookup
is logged. For example, a fetch to set 5 and a snoop to set 9 that both meet a bad valid way in one cycle, with
VALID low, log VALID 1, SOURCE 0 and SET 5, and PARITY_ERRORS grows by two.

In every other respect the log follows PARITY_ERRORS. The lookups that count are the same, including those of
squashed requests and those made while the cache is disabled, and none counts with PARITY_ENABLE low. A read
returns the log from no more than four clk cycles before the read was taken. rst_n and a clear set every bit to
0, and a clear acts on the log in the same clk cycle as on the counter, so a lookup whose error falls in that
cycle is logged exactly when it is counted after the clear. A read taken five or more cfg_clk cycles after the
clear's write was taken returns a value from after the clear, so software waits that long before it reads the
log, or PARITY_ERRORS, after a clear. cfg_rst_n leaves the log as it is. A write to 0x14
gets OKAY and has no effect, as a write to PARITY_ERRORS does.

Release 1.0 has no PARITY_ERROR_LOG, and its slave answers 0x14 with SLVERR.

Resets
------

Both resets are synchronous and active low, and each may be asserted alone at any time. Either reset may be as
short as one cycle of its clock.

rst_n resets the core domain. From the cycle after an edge that samples rst_n low, fetch_req_ready,
fetch_rsp_valid, miss_valid, snoop_credit and snoop_ack are low, and refill beats and snoops are ignored until the
cycle after the first edge that samples rst_n high, in which the first request may be taken. Every line is invalid
afterwards, every queue is empty, and outstanding requests, misses and snoops are dropped without response, refill
or acknowledge. The front end must cancel its outstanding fetches, and the cluster must reset its miss, refill and
snoop endpoints for this block with rst_n and restart its snoop credit count at 16. CONTROL keeps its value. The
two counters, PARITY_ERROR_LOG and the ERROR_INJECT bits are core-domain state, kept beside the events they serve,
so they clear. A write to COMMAND or ERROR_INJECT taken at a cfg_clk edge that samples rst_n low gets SLVERR and has
no effect, as under Configuration registers, and writes to CONTROL and all reads are answered during a core reset
as at any other time. Reads of the counters, PARITY_ERROR_LOG and
ERROR_INJECT then return 0, but a read taken within four clk cycles after the first edge that samples rst_n low may
return the value from before the reset.

cfg_rst_n resets the configuration domain. From the cycle after a cfg_clk edge that samples it low, axi_awready,
axi_wready, axi_arready, axi_bvalid and axi_rvalid are low. CONTROL returns to its reset value, which the cache
then follows, and the cache keeps running. The counters, PARITY_ERROR_LOG and ERROR_INJECT, being core-domain state,
keep their values. A write taken at the cfg_clk edge that first samples cfg_rst_n low gets no response but takes
effect as any other write. A COMMAND or ERROR_INJECT write then acts when that edge samples rst_n high and has no
effect when it samples rst_n low, and a CONTROL write is undone by the reset at the next cfg_clk edge.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - fetch and snoop on one line, the snoop resolving before, during or after the fetch's lookup
     - as in the table under Snoops
   * - a fetch looked up while its line's beat is in the cycle after the pins, on its way to the refill buffer
     - the fetch joins as if the buffer held that beat, and takes it from the buffer one cycle later
   * - a fetch to a line whose miss is outstanding
     - joins the miss and returns with its critical or second beat
   * - a fetch to a line whose miss-status entry is squashed
     - waits until the entry is free, then misses again
   * - two misses to one set
     - both proceed; fills one at a time, victims as under Misses and refills
   * - flush while a response is in the response register
     - the response is dropped unless it is on the port in the flush cycle
   * - flush while a miss is outstanding
     - the miss and its fill complete; the waiting requests are dropped
   * - a snoop or a fetch to the line of a miss whose beats are arriving or whose fill is waiting or running
     - as under Fills against snoops, cycle by cycle
   * - invalidate-all during a fill
     - the fill is squashed; its victim stays invalid
   * - cache enable changed during a fill
     - the sample taken before fill cycle 1 decides the whole fill
   * - a fill of a line that a lookup made while the cache was disabled left valid in another way
     - as under Cache enable
   * - AXI read and write to one register in one cycle
     - the read returns the old value
   * - rst_n alone
     - as under Resets; CONTROL keeps its value, the counters and ERROR_INJECT clear, and writes to COMMAND and
       ERROR_INJECT taken at a cfg_clk edge that samples rst_n low get SLVERR
   * - cfg_rst_n alone
     - CONTROL returns to its reset value; fetch, miss and snoop traffic continue
   * - parity errors in a fetch lookup and a snoop lookup in one cycle
     - both are counted; with PARITY_ERROR_LOG.VALID low the fetch lookup is logged
   * - CLEAR_PARITY_ERRORS taking effect in the cycle in which a parity error is counted
     - the error is counted and logged after the clear
   * - CLEAR_SQUASHES taking effect in the cycle in which a squash is counted
     - the squash is counted after the clear
   * - an ERROR_INJECT write acting at the clk edge that ends a fill's cycle 4
     - the bits take the written value, and that fill's rows take the bits' earlier value
