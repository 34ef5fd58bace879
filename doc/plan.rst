=======================
FDB block specification
=======================

The design
==========

The FDB is the MAC address learning and forwarding table of an industrial managed Ethernet switch with eight
1 GbE ports and two 2.5 GbE ports. For every frame the ingress parser hands you the source port, a 6-bit filtering
ID, the destination and source MAC and a frame tag. The block looks up the destination, learns or refreshes the
source, and returns one forwarding result per frame to the queue manager in the order the frames were accepted.
A host reaches the table over a register ring on its own clock.

The block is one flat level, top module ``fdb``, in IHP SG13G2. It runs on ``clk_core`` at 125 MHz (8.0 ns) and
``clk_ring`` at 25 MHz (40.0 ns), which are asynchronous to each other. It holds 6,144 entries in two hash tables
(A and B) of 512 buckets by 6 ways. Each way is one single-port macro ``RM_IHPSG13_1P_512x64_c2_bm_bist``
addressed by the bucket, 12 in all. The ages are kept in two two-port macros ``RM_IHPSG13_2P_512x16_c2_bm_bist``,
one per table. Ports, registers and commands are specified in the *FDB interface*.

Keys, hashes and entries
------------------------

A key is ``{fid[5:0], mac[47:0]}``, 54 bits. A frame's destination key is ``{req_fid, req_da}`` and its source key
``{req_fid, req_sa}``. A key is stored in at most one way of one table, both tables taken together.

Both hashes use an MSB-first (non-reflected) 32-bit CRC shift register that starts at ``0xFFFF_FFFF``. The key bits
are shifted in from ``key[53]`` down to ``key[0]``. For each bit ``b``, ``fb = crc[31] ^ b`` and then
``crc = (crc << 1) ^ (fb ? POLY : 0)``. There is no final XOR.

.. list-table::
   :header-rows: 1

   * - Hash
     - Polynomial
     - Bucket
   * - A (IEEE 802.3 CRC-32)
     - ``0x04C1_1DB7``
     - ``crc[8:0]``
   * - B (CRC-32C)
     - ``0x1EDC_6F41``
     - ``crc[8:0]``

.. list-table:: Table entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [47:0]
     - MAC
   * - [53:48]
     - FID
   * - [57:54]
     - Port
   * - [58]
     - Static
   * - [59]
     - Valid
   * - [63:60]
     - Parity. ``entry[60+i] = ^entry[15*i+14 : 15*i]`` for i = 0 to 3, which is even parity over each 15-bit
       group including its parity bit

A way whose stored parity is wrong is treated as empty, whatever its valid bit. It gives no hit and is free for a
learn. An all-zero word is an empty way with correct parity.

The age word of a bucket holds way w in bits ``[2w+1:2w]``. Bits ``[15:12]`` are never written (bit mask low).

.. list-table:: Age codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 00
     - Empty or static. The way does not age
   * - 01
     - Fresh (set by a learn, move, refresh or dynamic host write)
   * - 10
     - One sweep visit since fresh
   * - 11
     - Two sweep visits since fresh. The next visit expires the way

Function per frame
------------------

The block behaves as if it processed frames one at a time in acceptance order. The hardware must match this
sequential behaviour at the ports, with aging as the only timing-dependent part.

1. The destination is looked up first. If ``da[40]`` (the group bit) is 1, the result is a miss. Otherwise the
   result is a hit with the stored port when the key is present. The lookup sees every earlier frame's learn and
   move and every host command that completed before the frame was accepted. It does not see its own frame's
   source learn.
2. The source is processed next, unless ``sa[40]`` is 1, in which case it is neither learned nor refreshed.

   .. list-table::
      :header-rows: 1

      * - Source key
        - Learning enabled on ``req_src_port``
        - Learning disabled
      * - Present, static
        - Nothing
        - Nothing
      * - Present, dynamic, same port
        - Refresh (age 01)
        - Refresh
      * - Present, dynamic, other port
        - Move. The entry is rewritten in place with the new port, age 01
        - Refresh only
      * - Absent
        - Learn into the emptier bucket
        - Nothing

   Source ports 10 to 15 are treated as ports with learning disabled.
3. A learn counts the valid ways with good parity in bucket ``hashA(key)`` of table A and in bucket ``hashB(key)``
   of table B, and picks the bucket with fewer. A tie goes to table A. The new entry takes the lowest-numbered free
   way (not valid, or bad parity) with valid 1, static 0, the source port and age 01. When both buckets are full
   the learn is dropped.

Aging removes dynamic entries that had no source hit, learn or move for long enough (see `Aging`_).

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``fdb_intake``
     - Request register, frame slot sequencer, ``req_ready``
   * - ``fdb_hash``
     - Both CRC hashes of one key per cycle
   * - ``fdb_pending``
     - Pending-key queue, one-cycle hazard check with priority select, write ordering
   * - ``fdb_table`` (2)
     - Address, control and write data drive, capture registers at ``A_DOUT``, parity, 6-way compare, hit summary
   * - ``fdb_way_ram`` (12), ``fdb_age_ram`` (2)
     - Macro wrappers
   * - ``fdb_select``
     - Bypass merge, hit, learn, move and refresh decisions, way choice, result
   * - ``fdb_aging``
     - Sweep timer, age read and write-back, expiries, age writes
   * - ``fdb_result``
     - Output queue, credit counter, ``res_`` registers
   * - ``fdb_host``, ``fdb_host_cdc``
     - Ring node and registers on ``clk_ring``, command handshake into ``clk_core``, init and flush walker,
       settings and counters
   * - ``fdb_sync``, ``fdb_reset_sync``, ``fdb_clock_gate``
     - Synchronizer, reset synchronizer, and the wrapper of the kit's ``sg13g2_slgcp_1``

The macro instances are ``u_table_a.u_way[0..5].u_ram``, ``u_table_b.u_way[0..5].u_ram``, ``u_age_a.u_ram`` and
``u_age_b.u_ram``.

Schedule and pipeline
=====================

One in-order pipeline on ``clk_core`` carries every table access. Each stage holds exactly one operation per cycle.
The stage cycles below are counted from the cycle h in which an operation is at HSH.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
     - Place
   * - IN
     - before HSH
     - Request register, slot assignment, next-key register. Both hashes and the key check against every pending
       entry are made from the next-key register in h-1
     - West column
   * - HSH
     - h
     - Bucket check against every pending entry, key hits registered, entry allocation
     - West column beside the queue
   * - ADR
     - h+1
     - Address, control, key and write data registered at each channel mouth. The macros sample them at the end of
       the cycle. In the queue, youngest-match select from the registered hits and the host wait vector
     - Channel mouths
   * - RD
     - h+2
     - SRAM access. ``A_DOUT`` is captured by a register at each pin with no logic in between
     - Channels
   * - CMP
     - h+3
     - Parity, 6-way compare per table, hit summary (hit, way, port, static, valid, parity error)
     - Channels
   * - SEL
     - h+4
     - Bypass merge, decisions, way choice, result, age writes on port B
     - West end of the middle band
   * - OUT
     - h+5
     - Result register, head of the output queue
     - East end of the middle band

Frame slots
-----------

A frame uses two HSH cycles. Slot L0 looks up the destination and slot L1 the source. They are the two HSH
cycles after the frame's IN cycle. For a request accepted in cycle 0 the schedule is:

.. list-table::
   :header-rows: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Request
     - accepted
     - IN
     -
     -
     -
     -
     -
     -
   * - L0 (destination)
     -
     -
     - HSH
     - ADR
     - RD
     - CMP
     - SEL
     - OUT, ``res_valid``
   * - L1 (source)
     -
     -
     -
     - HSH
     - ADR
     - RD
     - CMP
     - SEL

The result depends only on L0, so it is on the ``res_`` ports in cycle 7 when a credit is held and no older result
waits. After an acceptance in cycle c, ``req_ready`` is low in c+1 and c+2, so at most one request is accepted
every 3 cycles. That gives 41.7 M frames/s against the ports' 19.4 M at minimum frame size. When no frame is in
progress, an accepted request starts at once whatever the phase. There is no fixed three-cycle grid, so the
latency of 7 cycles holds for a request presented in any cycle without contention.

Every HSH cycle not taken by an L0 or L1 slot is a W slot. In order of priority a W slot carries a host operation
(read, lookup, write, insert, delete, flush step, init step), then an aging expiry write, then the oldest pending
learn or move. At the full rate every third cycle is a W slot (frames accepted in cycles 0, 3 and 6 use HSH in
cycles 2, 3, 5, 6, 8 and 9, and leave 4, 7 and 10). Idle cycles are all W slots.

Writes and reads
----------------

A write in a W slot at HSH in cycle w writes the macros at the end of w+1. A read at HSH in cycle h samples them at
the end of h+1. A read at HSH w-1 or earlier therefore misses the write, and a read at HSH w+1 or later sees it.
Age writes on port B for learns, moves, refreshes, host writes and expiries are made when the operation that
makes the change is at SEL. For a refresh that is the source lookup. For a learn, move, host write or expiry it
is the write itself, in cycle w+4. At most one such write is made per cycle. The sweep write-back uses port B only
in cycles with no SEL age write.

Hazards
=======

A lookup reads the table three cycles before it decides, and a learn or move may wait for a W slot, so an
operation can read a way that an older operation is about to change. The pending-key queue (``fdb_pending``,
``PENDING_DEPTH`` entries) holds every such change until it reaches the table.

Entries
-------

An entry holds its state, its kind (source, host, expiry or flush-clear), the key, bucket A and bucket B, an answer
(present, table, way, port, static), a write target (table, way mask, data), a mirror pointer and its allocation
order.

.. list-table:: Reservation and allocation
   :header-rows: 1

   * - Client
     - Reserves
     - Allocates
   * - Intake
     - One entry when it raises ``req_ready``
     - At the frame's L1 HSH, in state reserved
   * - Host
     - One entry before it takes a command, and one per step of a flush
     - At the HSH of a write-type operation (raw write, insert, delete, flush step)
   * - Sweep
     - Two entries before its port-A read
     - When an expiry is formed. Unused reservations are returned

The queue keeps one free count. Three entries are kept back for the host and the sweep, so ``req_ready`` falls
when the free count would drop below 3 plus the entries already reserved. Learns at the full rate therefore
cannot shut out host and aging writes.

Rules at HSH and SEL
--------------------

1. At HSH the operation's key, if it has one, is compared with the key of every live matching entry. The youngest
   match is selected and its index travels to SEL. Two bucket-match vectors travel with it, one of the live entries
   whose bucket A equals the operation's, and one for bucket B. The hits are registered at HSH and the youngest is
   selected from them in h+1. Only entries allocated at HSH change their order in that cycle, and they hold no hit,
   so the selection is that of HSH.
2. At SEL a source entry resolves. The carried entry's answer, if any, overrides the table's. The source entry
   becomes a write (learn or move) or is released, and in both cases it keeps its answer.
3. A released entry whose answer came from an older pending write mirrors that write, and stops matching when
   that write issues. Any other released entry stops matching at once. Every entry stops matching when its own
   write issues.
4. A learn, and a host insert of an absent key, first removes from each bucket's free ways every way targeted by a
   write of an entry in its bucket-match vectors (still pending, or issued after the operation's own HSH), in both
   tables. Only then does it pick the emptier bucket.
5. SEL compares every table hit directly with every live expiry and flush-clear entry of the same table, bucket
   and way. Such a hit counts as a miss. A destination floods, and a source is learned again in another way. An
   expiry is never cancelled. This compare is needed because a lookup already past HSH when the expiry was formed
   never matched it. SEL makes the compare for each table before it merges the two tables' answers, so a copy
   under a live clear gives way to a copy in the other table. A key is held in at most one way that no pending
   clear (expiry, flush clear or delete) targets.
6. A host entry that matched an older pending write of the same key or the same way waits until that write has
   issued. Otherwise it goes first, ahead of unrelated learns. A raw write by index also waits until every older
   source entry of its bucket has resolved and, where one resolved into a write of the same table, bucket and way,
   until that write has issued. The RTL is stricter and makes a raw write wait for every pending write in its
   table and bucket.
7. At SEL a hit on a way targeted by an older host write entry of another key counts as a miss for as long as
   that host entry lives, which is until it is freed and not only until its write issues. Otherwise a lookup
   that read the table before the host write would refresh the new static entry or move the old key over it.
   The rule covers table hits and answers carried from an older pending entry, when the host write is younger
   than that entry. For carried answers the raw write, when it reaches SEL, clears the present bit of every older
   entry whose answer lies in the way it writes.
8. When an expiry is formed, every way targeted by a live or in-flight host write of the same table, bucket and way
   is left out of its mask. A host entry stays visible to this compare until its age write is done, and a flush
   clear counts as a host write here.
9. W slots issue writes in the order host, expiry, then learns and moves by allocation order.

Cycle arithmetic
----------------

An operation at HSH in cycle h writes or samples the macros at the end of h+1 and reaches SEL in h+4. An entry
that stops matching in cycle s was last matched by an operation at HSH in s-1, which passes SEL in s+3. The entry is
therefore freed in s+4, four cycles after it stops matching, and its fields stay valid until then. A source entry
allocated at HSH h resolves at SEL h+4. If it is released it stops matching in h+5 and is freed in h+9. If it
becomes a learn, the earliest W slot it can use is the one after its SEL. At the full rate that is h+7, so the
entry stops matching in h+7 and is freed in h+11.

The sequence below shows rules 1 to 3 at the full rate. Frames N and N+1 come from a new station X on one port,
and frame N+2 is addressed to X.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 3
     - L1 of frame N at HSH. No match. Entry E1 is allocated (reserved)
   * - 6
     - L1 of frame N+1 at HSH. It matches E1. Entry E2 is allocated
   * - 7
     - SEL of frame N. X is absent, so E1 becomes a learn into table T, way w
   * - 8
     - L0 of frame N+2 at HSH. The youngest match is E2
   * - 10
     - E1 issues in the W slot and stops matching. SEL of frame N+1 takes E1's answer (present, same port), makes a
       refresh and releases E2 with that answer
   * - 11
     - The macros are written with X
   * - 12
     - SEL of frame N+2. Its read at the end of cycle 9 missed X, but E2's answer overrides it, so the result is a
       hit with X's port
   * - 14
     - E1 is freed
   * - 15
     - E2 is freed

Learning and moves
==================

A learn and a move are pending writes made at the SEL of the frame's L1. A learn writes the new entry into the way
chosen under rule 4. A move rewrites the way found at L1 with the new port. Both write age 01 at their own SEL. A
learn that finds no free way in either bucket is dropped and writes nothing. The counters count learns (new entries
by learning) and moves. A source hit under a live expiry is learned again, and that counts as a learn. The L0
lookup's parity error is held for a cycle and counted with the L1's error, learn and move, so that the counters
take each frame in one cycle and a COUNTERS response, loaded in any cycle, holds all of a frame or none of it.

Aging
=====

The sweep is controlled by the aging enable and ``AGE_PERIOD`` (in ``clk_core`` cycles per bucket step). Values of
``AGE_PERIOD`` below 8 act as 8. While aging is enabled, a free-running timer calls for a step every
max(``AGE_PERIOD``, 8) cycles, and each step moves to the next bucket index i (0 to 511, wrapping). At each step the
sweep:

1. reserves two entries and reads both age macros at i on port A. The read waits a cycle if port B writes address
   i of that macro in that cycle, and the age wrapper asserts that the two never meet.
2. two cycles later writes back the stepped codes on port B, when port B is free. Ways written on port B since its
   read are left out.
3. turns each code 11 into part of an expiry entry for its table and bucket i. The way mask leaves out the ways
   written on port B since the read and the ways of live host writes (rule 8). One W slot then clears every way in
   the mask (all-zero words) and writes age 00 for them. Unused reserved entries are returned.

A step takes at least 6 cycles. A step whose port-A read waits starts a few cycles late, but the timer keeps
counting the steps owed and does not drift. Bucket i is therefore visited once every sweep period
P = 512 x max(``AGE_PERIOD``, 8) cycles, within 4 cycles.

A refresh at time t sets code 01. The following visits of the bucket step it to 10 and 11, and the third visit
expires it. The first visit comes within P of t, so the third comes between t + 2P and t + 3P. An entry last
refreshed at t is therefore still present at t + 2P and is gone by t + 3P + 200 cycles, where the 200 cycles cover
the expiry's wait for its W slot. The default period gives P = 15.0 x 10^9 cycles, which is 120 s, so an idle
station is removed 240 to 360 s after its last frame. The expiry counter counts cleared ways.

Host commands
=============

The host writes operands into ring registers and then a command code. The command crosses into ``clk_core`` by a
four-phase handshake on levels (see the *FDB interface*). The core copies the command and its operands into its own
registers in the first cycle it sees the synchronized request while idle and initialized, raises busy, and never
reads the ring's registers after that. The ring holds the operand registers unchanged from the request until it
sees the acknowledge low again, so a command re-run after a core reset uses the same operands.

The core turns each command into host operations, one at a time, that enter the pipeline in W slots with top
priority. A command is complete when its result is known and every write and age write it makes has issued.

The first operation of READ and FLUSH is offered to the intake in the first cycle after the copy. LOOKUP, INSERT,
DELETE and WRITE are offered from the second cycle, because the intake registers the key that HSH will hash and
compare a cycle ahead, from the copy. Each further flush step is offered in the cycle after the previous one
completes. A host entry allocated at HSH in cycle h gets its wait vector in h+1, masked by the entries still live
then. It cannot be ready to issue before its SEL in h+4, so the later vector delays no write.

.. list-table::
   :header-rows: 1

   * - Command
     - Core operations
   * - READ, LOOKUP
     - One read. LOOKUP compares the key like a frame lookup, under rules 1 and 5 of `Rules at HSH and SEL`_. A
       key with the group bit set is looked up like any other
   * - WRITE
     - One raw write by index, under rule 6
   * - INSERT, DELETE
     - One read by key, compared as for LOOKUP, and, if needed, one write under rules 4 and 6
   * - FLUSH
     - 512 steps, one per bucket index
   * - SETTINGS_WRITE, SETTINGS_READ, COUNTERS
     - None. The core registers are written or read directly

Flush
-----

A flush step for bucket index i first waits until no older entry that matches bucket i in table A or B is still
reserved or holds an unissued write. Then it reads bucket i of both tables. At SEL it forms a clear of the dynamic,
valid, good-parity ways on the flush port (or of every such way for flush-all). Ways that hold no entry (valid 0 or
bad parity) are left as they are. A non-empty clear becomes a flush-clear write with age 00. Because of the wait,
a learn or move queued by an older frame is in the table before the step reads it, and is cleared when it is on the
flushed port.

A step that clears nothing takes 16 cycles from its offer to the next step's offer. It reserves an entry and
passes HSH in 2 cycles, its read passes HSH 8 cycles later and SEL 4 cycles after that, and the next step is
offered 2 cycles later. A clear passes HSH and SEL once more and adds 8 cycles. The 512 steps therefore take
8,192 to 12,288 cycles, and the handshake adds about 25. Frames at the full rate leave one W slot in three, which
stretches a step to 18 or 27 cycles. A learn can also take the slot while the step reserves its entry, and a step
waits for a learn queued in its buckets, so under learning at the full rate a step takes 28 to 29 cycles on
average.

Init walk
---------

After ``rst_core_n`` is released through its two-flop synchronizer, the core writes zero into every bucket of the
12 ways and both age macros, one bucket per cycle, in 512 cycles. It then waits 8 cycles for the last writes to
leave the pipeline and raises ``init_done``. ``req_ready`` stays low and no command is taken until then.

Results and credits
===================

Results leave in acceptance order through an output queue of 4 entries (``OUTQ_DEPTH``) whose head is the OUT
register at the east edge. The intake accepts a request only while fewer than 4 accepted results are unsent, so the
queue holds every result still in the pipeline when intake stops. At the full rate at most 3 are unsent, because
the latency is 7 cycles and requests arrive 3 cycles apart.

A result is loaded into the OUT register only while the credit counter is non-zero, and loading it decrements the
counter. ``res_credit`` is registered once, and the send decision adds the registered credit to the counter in the
same cycle, with no further stage. The counter is 4 bits wide and resets to ``RESULT_CREDITS`` (default 2).

The credit window is the peak result rate times the round trip, as in Queue and Flow Control Architectures for
Interconnection Switches, section 4.3 (Credit-Based Flow Control). The round trip counted edge by edge, for a
result on the ports in cycle v, is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - v
     - OUT register launches the result and the counter is decremented
   * - v+1
     - Queue manager input register (crossing to the queue manager)
   * - v+2, v+3
     - Queue manager turnaround of two cycles. Its output register drives ``res_credit`` high in cycle v+3
   * - v+4
     - ``res_credit`` register (crossing back)
   * - v+5
     - OUT register launches the next result against the same credit

The round trip is 5 cycles and the peak rate is one result every 3 cycles, so ``RESULT_CREDITS`` =
ceil(5 / 3) = 2 keeps the full rate with one cycle of margin. Two more registers anywhere in the loop make the
round trip 7 cycles and need a third credit.

Resets
======

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain. A reset ends
when its synchronizer releases, two rising edges of its own clock after the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_core_n``
     - 2 ``clk_core`` cycles, and no shorter than the queue manager's own reset, which shares the pin
     - Pipeline, pending queue, output queue, credit counter (to ``RESULT_CREDITS``), settings (to their defaults),
       counters, core side of the handshake. The init walk then clears both tables and all ages
     - Command response registers (no reset, reloaded by the next command)
   * - ``rst_ring_n``
     - 2 ``clk_ring`` cycles
     - Ring framing and output registers, the request flop, STATUS bits, read-back registers (to 0), both
       handshake synchronizers (busy to 1, acknowledge to 0)
     - COMMAND and operand registers and the staged settings (no reset)

After a ring reset the node serves a packet whose header arrives in the first ``clk_ring`` cycle after the reset
has ended. When the pin rises just after an edge, that header is the word sampled at the third rising edge after
the pin rises. Words that arrive earlier are ignored and not forwarded. The busy synchronizer resets to busy, so
writes to the staged registers are dropped and set STATUS[4] until the core's busy level has been seen low. With
the core idle, the first write taken is one whose data word is sampled at the fifth rising edge after the pin
rises. Reads are served at once. After a core reset, ``req_ready`` stays low and no command is taken until the init
walk has ended.

Two timing rules keep the handshake safe across resets, and both hold at 25 and 125 MHz:

* The ring reset's minimum length plus the busy synchronizer must outlast the core's request synchronizer plus
  one core cycle (at least 160 ns against 24 ns). Otherwise a node made idle by a ring reset can stage a new key
  that the core copies with the old request.
* After a core reset with the acknowledge high, the init walk must outlast the node's acknowledge synchronizer and
  the core's request synchronizer (it needs 12 core edges, far fewer than the walk takes). Otherwise the core
  takes the old request again.

The command response registers have no reset, so a response that the node captures during a core reset is the
response of the command that ran.

A core reset alone leaves the ring node forwarding packets. Results of frames accepted before the reset are never
sent. The core drops busy and acknowledge, and if the ring's request is still high it takes that command again
after the init walk, with the same locked operands, and runs it on the cleared table. Commands are idempotent, so
the host sees the outcome of one complete run.

A ring reset alone leaves traffic, the table and the settings as they were. It clears only the request, so the
operand registers stay whole and locked. If the core has already taken the command, or its synchronizer still
delivers the request, the command runs once with intact operands. Otherwise it does not run. Its response is not
captured, and STATUS reads busy until the core's busy and acknowledge are seen low.

Test mode
=========

Every flop is a scan flop in one of 8 chains. Chains 0 to 6 hold the ``clk_core`` domain and chain 7 the
``clk_ring`` domain, so no chain crosses clocks. No chain ends on the first stage of a synchronizer. In the RTL,
``scan_en`` and ``scan_in`` are unused and ``scan_out`` is tied low. The flow stitches the chains. While
``scan_mode`` is high it:

* opens every clock gate through its test enable (``SCE``),
* bypasses the reset synchronizers, so each synchronized reset is the raw pin,
* holds ``MEN`` of every macro low.

In the ``shift`` mode both clocks run at 40.0 ns. Clock gates (``fdb_clock_gate``) guard the pending entries and
the host and settings registers. The capture registers at ``A_DOUT`` are not gated, because they load in two of
every three cycles and a gate would put their clock later than the macros' clock.

Floorplan
=========

The outline was first sized from an estimate, 2,820 x 1,760 um: 1.98 mm2 of macros (12 ways of 784.48 x 191.34 um
make 1.80 mm2, and 2 age macros of 402.61 x 219.77 um make 0.18 mm2) and about 0.60 mm2 of cells, at 52%
utilization and 1.6:1. It is now derived from the measured cell area of the RTL at freeze, after the clock trees
and their repair (run cts-d19 in ``runs/runs.csv``, commit 01f1e21 RTL, the last layout before the outline
changed):

.. list-table:: Outline from the measured cell area
   :header-rows: 1

   * - Step
     - Figure
   * - Cell area after the trees and repair (47,630 cells, without the 14 macros)
     - 2,823,151 - 1,978,192 = 844,959 um2 = 0.845 mm2
   * - Macro area
     - 1.978 mm2
   * - Core area at 52% utilization
     - (0.845 + 1.978) / 0.52 = 5.429 mm2
   * - Width and height at 1.6:1
     - sqrt(5.429 x 1.6) = 2.947 mm by 5.429 / 2.947 = 1.842 mm
   * - As built, on whole sites (0.48 um) and rows (3.78 um)
     - 2,947.2 um (6,140 sites) x 1,840.86 um (487 rows), 5.425 mm2, 1.60:1

Coordinates are from the core's southwest corner; macros are snapped to rows and sites.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West column
     - 0 to 300
     - 0 to 1,840.9
     - Request pins and the host node; the channel mouths open here. Clock entry at the south
   * - Strip A
     - 300 to 2,894.1
     - 1,334.3 to 1,839.4
     - Upper row of 3 ways of table A at R0 (pins down), channel A (122.4 um), lower row of 3 ways at MX (pins up)
   * - Middle band
     - 300 to 2,947.2
     - 505.1 to 1,334.3
     - Pending queue, HSH and SEL, output queue and OUT. Both age macros at the east end (x 2,520 to 2,922.6):
       table A's below strip A with its pins down, table B's above strip B with its pins up
   * - Strip B
     - 300 to 2,894.1
     - 0 to 505.1
     - The same arrangement for table B

Each age macro stands at least 1.8 um from the way beside it, the kit's NW.b1 rule (minimum PWell width between
NWell regions), because the NWell of both macros reaches their edges. Snapped to the nearest row alone, table B's
stood 1.44 um above way 2 of strip B, and the kit's deck found 67 NW.b1 markers inside the way along that edge (runs
signoff-f4 and signoff-f5). With the clearance and the row snap, table B's stands 5.22 um above its way and table
A's 3.25 um below its way. The floorplan check holds every pair of macros to the clearance
(``MACRO_WELL_CLEARANCE``).

A strip is 2 x 191.34 + 122.4 = 505.1 um tall. A row of 3 ways 120.3 um apart is 3 x 784.48 + 2 x 120.3 = 2,594.1
um long, which leaves 53.1 um at the east edge. The gaps and the strips east of the last way keep no cell rows:
they carry the routes between the middle band and the channels. The channels also open into the west column. Each
table's compare sits in its own channel beside its capture registers, so only a hit summary of about 50 bits
leaves the channel instead of 384 read bits.

The first floorplan had 40 um gaps, a 350 um west column and the age macros near the middle of the band (x 1,000).
Global routing overflowed there (21,007 at one round on the tree database of commit 01f1e21): wires between the
band and the channels crossed the inner rows of ways, over macros that block Metal1 to Metal4, and wires along
the band crossed the age macros on Metal5 alone. With the gaps at 120 um and the age macros at the east end the
placed database routes globally with no overflow. ``runs/floorplan_routing.rst`` has the maps and the variants.

Request pins are on the west edge at the height of the middle band and result pins on the east edge. Ring, scan and
reset pins are on the south edge within the west column, and the ``clk_core`` pin is at the southwest corner.
Macros are placed by query on the manufacturing grid, with halos and soft blockages over the channel mouths.

Clocking
========

A buffered ``clk_core`` trunk on Metal4 and Metal5, with double width and double spacing, runs from the pin to the
middle band and along it. An H-tree from its midpoint reaches four taps, one in each half of each channel, through
the 120 um gaps between ways. Further taps serve the west column, the queue and the east edge. The tree builder
makes the leaves below the taps with a fanout of 8.

.. list-table:: Clock budgets at the slow corner
   :header-rows: 1

   * - Part
     - Budget (ns)
   * - Trunk and H-tree
     - 1.6
   * - Leaves and gates
     - 1.2
   * - Insertion, pin to any sink
     - 3.0
   * - Skew over every sink, macro clock pins included
     - 0.6

The two parts take 2.8 ns and leave 0.2 ns of the insertion budget. The macro clock pins are balanced with their
capture flops and are not led, because the read path closes without a lead. ``clk_ring`` has a small tree of its
own at the south.

Routing can lead a clock net from the middle band round a row of ways, because vertical wires cross a row only in
the 120 um gaps. The ``sram_clocks`` stage mends such nets on the routed database after the fix stage. An SRAM
clock pin that is clocked more than 0.3 ns after the earliest leaf of its read registers moves to that leaf. A leaf
buffer that is clocked more than 0.3 ns after the median leaf buffer moves to the nearest trunk net that has room
under the fanout limit and earlier loads, and a trunk buffer left without loads is removed. Only the changed nets
and the nets of the wide rule are routed again.

Power
=====

The grid uses Metal1 rails, Metal5 straps across the whole block crossing the SRAMs' Metal4 supply pins, and
TopMetal1 straps, which are the block's supply pins. Nothing is drawn on TopMetal2, which belongs to the chip.
Signals route on Metal1 to Metal5.

The SRAMs' ``VDD!`` runs only within 38.8 um of their pin edge. The rows are mirrored in pairs, so the pin edges of
the two rows of a strip face each other across the channel and a single strap pitch would miss some of the bands.
Over each row the Metal5 ``VDD`` straps are therefore placed inside that band.

.. list-table:: Rows of ways and their VDD! bands
   :header-rows: 1

   * - Row
     - Orientation
     - ``VDD!`` band
   * - Strip A upper, strip B upper
     - R0, pins down
     - From the row's lower edge up 38.8 um
   * - Strip A lower, strip B lower
     - MX, pins up
     - From the row's upper edge down 38.8 um

The static drop is at most 3% on each rail, fed where the chip's TopMetal2 straps cross the block's TopMetal1 straps
(see the *FDB integration* notes).

Timing budgets
==============

Budgets are at the slow corner with 0.24 ns setup uncertainty and 5% OCV.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Arithmetic and means
   * - Macro read
     - 0.54 ns for wire and clock OCV
     - 8.0 - 0.24 - 6.92 - 0.3. The kit gives 6.42 to 6.59 ns from clock to ``A_DOUT``, 6.92 ns with 5% derate,
       and the scan flop setup is 0.3 ns. At 0.6 ns clock slew the access is 6.73 ns (7.07 ns derated) and the
       margin falls to 0.39 ns, so the clock slew at the macro pins must stay well below that. A register sits at
       each ``A_DOUT`` pin
   * - HSH
     - 7.2 ns
     - Key and bucket compares against ``PENDING_DEPTH`` entries and the youngest-match select. The compare array is
       placed as one cluster and the key register is duplicated
   * - Request inputs
     - 4.56 ns to the IN register
     - 8.0 - 3.2 - 0.24. Registered at the edge
   * - Results and ``res_credit``
     - 3.76 ns
     - 8.0 - 4.0 - 0.24. Registers at the east edge
   * - Ring ports
     - 21.76 ns
     - 40.0 - 18.0 - 0.24. Registered at the south edge
   * - Macro input hold
     - 1.32 ns
     - The kit's hold time of up to 1.06 ns at 0.2 to 0.35 ns clock slew, plus 0.04 ns hold uncertainty, plus 0.22 ns
       of OCV (5% early and late on 2.2 ns of clock latency not shared with the channel mouth registers). About
       1.0 ns of delay (two delay cells) is placed at the root of each shared bus rather than at each pin, and hold
       buffers stay under 10% of cell area

Slew targets of the repairs
---------------------------

Revision A's limit on data nets is 1.2 ns and revision B's is 0.8 ns, with the same routed database under both.
Revision A's repairs therefore work to tighter slews than its own limit. The repair at global route works to 0.72
ns (a 40% margin), because detailed routing lengthens the wires between the middle band and the channels and the
routed repair can add only a few buffers. The routed repair works to 1.0 ns (17%) with sign-off's corner
capacitance. Nets that end above 0.8 ns are left to revision B's ECO, which adds and sizes buffers beside the long
buses and the SRAM input pins. repair_design plans its buffers on the placement's wire estimates, so a net that the
router takes round a way keeps its slew round after round (three nand2_2 gates in the channel between table B's
ways 1 and 4 drove 0.26 pF through three ECO rounds of run eco-a2). After each repair_design, the routed repair and
the ECO therefore put a sg13g2_buf_8 beside the driver of every net that is still over the limit on its extracted
parasitics (``flow/slew_drivers.tcl``). The channel mouths stay under soft blockages and the placement density stays at
0.55, so there is room for those buffers there.

The flow's estimates and extractions scale capacitance by 1.12 at the slow corner and 0.88 at the fast corner, and
take the kit's via resistance, as sign-off does (``runs/correlation_f5.rst``).

Revision B
----------

Revision B is the same block for the next stepping. It is made by the ECO stage (``flow/eco.tcl``, ``make eco``)
on revision A's final database, under constraints of its own (``constraints/fdb_revb_func.sdc`` and
``fdb_revb_shift.sdc``): revision A's files with the hold uncertainty raised to 60 ps and the max transition on
data nets lowered to 0.8 ns. RTL, macros, pins, flops and the clock tree are frozen. The stage adds and sizes
buffers only, in rounds on the routed database: extraction as sign-off does it, slew and load repair, hold
repair at both corners with the scan enable free, legalization of the new and resized cells alone, routing of the
nets whose pins changed, antenna repair, a search for open nets and fill. It stops with an error on any change to
a frozen cell or pin, and on setup worse than revision A's. ``scripts/eco_moved.py`` holds the share of revision
A's instances that moved to 3%, and ``signoff/fdb_revb.toml`` signs revision B off against the same locked limits,
with revision A's final netlist as its synthesized netlist and a ``[frozen]`` table on revision A's database.
``make -j2 signoff`` with ``ECO_CPUS`` apart from ``FLOW_CPUS`` runs the ECO and revision B's checks beside
revision A's own checks and sign-off, once revision A's final database is written.

Sizes
=====

``PENDING_DEPTH`` is 19 (16 to 32 accepted). At the full rate with every frame learning, a source entry lives from
HSH h to h+11 and a new one is allocated every 3 cycles, so 4 entries are live. With the intake's reservation and
the 3 entries kept back for host and sweep, 8 entries keep the full rate while the host and sweep are quiet. The
other 11 absorb learns delayed behind host and expiry writes. During a flush the steps take the W slots, learns
wait, and ``req_ready`` falls once the queue is full.

The depth was set from synthesis to come nearest 30,000 logic cells, counted without ABC's buffers and without tie
cells. The queue costs about 1,000 cells an entry in the RTL as built, nearly three times the planned 350, because
each entry carries its own bypass and precomputed match terms for the one-cycle hazard check.

.. list-table::
   :header-rows: 1

   * - ``PENDING_DEPTH``
     - Logic cells
   * - 18
     - 28,822
   * - 19
     - 29,875
   * - 20
     - 30,908
   * - 24
     - 34,760

Models
======

Two Murphi models check the orders of events that a bench rarely reaches. A Python model of the sequential behaviour
writes the hash vectors and the 600-frame trace that the bench replays. ``make -C model`` runs them all, and
``make -C model murphi-mutants`` runs 13 variants of the Murphi models, each with one rule removed, which must all
fail.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Model
     - Checks
     - Leaves out
   * - ``pipeline.m``
     - The pipeline cycle by cycle from IN to SEL with the slot rules, reservations and hazard rules 1 to 9, beside a
       sequential model that takes operations in SEL order. A key is in at most one way that no pending clear
       targets. Every destination answer, source decision, host lookup and learn placement equals the sequential
       model, and so do the table and the age codes when the pipeline is idle. Results leave in order, no entry is
       allocated without a free one, and every operation can complete
     - More than 3 frames, 1 host command and 1 sweep step per run. Each run keeps back 0 to 3 entries instead of
       3. Buckets come from a fixed table instead of the CRCs. No parity, group addresses, learn enables,
       settings, READ, init walk, output queue or credits. DR-5 and DR-6 of the *Design review* hold only by
       construction
   * - ``ring.m``
     - The node's command state, the core's copy and acknowledge, the request, busy and acknowledge
       synchronizers, both resets at any point, and the credit link. It fails on a copy with another command's
       operands, a response of another command, busy or acknowledge seen by an idle node, a second request seen
       by a busy core, a result sent without a credit and credits not conserved. Every command and every credit
       can complete
     - Clock ratios other than 4 to 6 core edges per ring edge, an init walk longer than 16 core edges, more than
       2 resets per domain per run, packet framing and register read-back

The sequential rules left four points open, and the models settle them as follows:

* A frame accepted while a host command runs may see the command's effect or not. The order is free.
* While a clear (delete, flush or expiry) is live in a key's buckets, a learn counts the way under the clear as
  held. Its placement may then differ from the sequential order, and in rare cases the learn is dropped.
* A flush clear counts as a host write for the expiry mask, as rule 8 now states.
* A way that an expiry leaves out because of a host write keeps its age code until the host's own age write.

.. list-table:: Murphi runs, four threads each
   :header-rows: 1

   * - Run
     - States
     - Time (s)
   * - ``ring``
     - 3,382,692
     - 88
   * - ``pipeline_traffic``
     - 636,320
     - 24
   * - ``pipeline_host``
     - 2,543,120
     - 85
   * - ``pipeline_host_three_frames``
     - 2,149,395
     - 71
   * - ``pipeline_aging``
     - 453,570
     - 15
   * - ``pipeline_aging_host``
     - 1,295,351
     - 35

Every counterexample the models found became a bench case. The first four led to the added parts of rules 5, 6
and 7, and the last three to the rules under `Resets`_.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Variant
     - Bench run
     - Case
   * - Host write released when it issues
     - ``pipeline_host_hold_until_issue``
     - ``host``
     - model-host-hold-until-freed
   * - Answer carried onto a host-written way
     - ``pipeline_host_hold_table_only``
     - ``host``
     - model-host-hold-carried
   * - Raw write ahead of a source that resolves into its way
     - ``pipeline_raw_write_waits_resolve_only``
     - ``host``
     - model-raw-write-waits-resolution
   * - Insert over a live expiry
     - ``pipeline_strict_ownership``
     - ``aging``
     - model-insert-over-live-expiry
   * - Delete ahead of a pending learn
     - ``pipeline_host_does_not_wait``
     - ``host``
     - model-host-delete-ahead-of-learn
   * - Expiry against a raw write
     - ``pipeline_expiry_ignores_host``
     - ``aging``
     - review-1, model-expiry-against-host-write
   * - Flush against an unresolved source
     - ``pipeline_flush_does_not_wait``
     - ``host``
     - review-4, model-flush-against-unresolved-source
   * - Ring reset against a stale request
     - ``ring_free_clocks``
     - ``handshake``
     - model-ring-reset-during-request
   * - Core reset against a stale acknowledge
     - ``ring_short_init``
     - ``handshake``
     - model-core-reset-ack-high
   * - Response registers cleared by a core reset
     - ``ring_response_reset``
     - ``handshake``
     - model-response-no-reset

RTL freeze
==========

The RTL is frozen at commit cfcf9e0, after freezes at commits d646b4e and 3cf0fc4. The layout, the sign-off runs
and every later commit use the files under ``rtl/`` as they are there. The changes that the full passes and later
checks called for, each with the report behind it:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 5209ce1, cd2cec5
     - The next write-slot operation chosen a cycle ahead; the expiry, clear and hash paths precomputed a cycle
       early; SEL's resolution applied a cycle later
     - Placed setup at the slow corner, -14.61 ns at the first placement (``runs/place_timing.rst``)
   * - 01f1e21
     - ``PENDING_DEPTH`` 19
     - The depth nearest 30,000 logic cells (``runs/size_pending_depth.rst``)
   * - e7bcb4d
     - Free queue entries picked one-hot from prefixes of the busy bits
     - After the clock tree, the serial priority chain to the entries' clock-gate enables missed setup by
       0.96 ns (run cts-d19 in ``runs/runs.csv``); -0.08 ns after the change (run cts-f2)
   * - d646b4e
     - One age code register serves both tables
     - Both copies always held the same code. Synthesis merged them, and sign-off's comparison of the layout
       with the RTL (``rtl``) found no partner for the copy and left 6 registers that it feeds unproved
   * - 3cf0fc4
     - The SEL resolution, the pending queue's entry updates, host wait vector and free-entry picks, and the
       next lookup key formed a cycle earlier from registers; one-hot selects in place of index muxes; keyed host
       commands offered one cycle later
     - Setup at the slow corner, -1.228 ns over 154 endpoints in run signoff-f5, the worst from ``host_table``
       through the raw-write target compare and the SEL answer to ``u_pending.rq_release`` (about 48 levels).
       Before layout the SEL families became 30 to 36% shorter (``make prelayout``). After placement and after the
       tree no endpoint fails (builds f8, ``runs/route_f7.rst``), against -1.65 and -0.69 ns on the first freeze
   * - cfcf9e0
     - The L0 lookup's parity error held a cycle and counted with the L1's counts (Learn and move)
     - A COUNTERS response loaded between a frame's two SEL cycles held its L0 parity error without its L1 error
       and move (``runs/counters_split.rst``)

At the freeze the bench passes all 12 runs, covers 99.65% of lines and 98.59% of branches, and catches 29 of 30
mutants over all modules and 18 of 20 in control logic (``make mutants``, which runs ``signoff run
signoff/fdb.toml --only lock,design,bench,coverage,mutants``, on commit ca1db7e). The survivors and their reasons
are in ``runs/mutants.rst``.
