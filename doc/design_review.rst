=============
Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. They worked concrete
cases through it and recomputed its budgets. It was reviewed a second time for the hazards of the pipeline and the
host crossing, and again after the Murphi models had run. Each finding below has its failing case, the fix now in
the *FDB block specification* and the *FDB interface*, and what covers it: a bench run and its case, a Murphi run
(see Models in the *FDB block specification*) or a check. In the cases, an operation at HSH in cycle h samples the
macros at the end of h+1 and reaches SEL in h+4.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Station X moves from port 3 to 5. Frames N and N+1 come from X on port 5 and frame N+2 is addressed to X.
       The source lookup of N+1 is released against the move entry, and the destination lookup of N+2 carries
       the released entry and reads the table before the move lands, so it returns port 3. Three frames from a
       new station get it learned twice in the same way
     - High
     - A released entry keeps its answer and mirrors the pending write it came from until that write issues. An
       entry stops matching when its write issues and is freed four cycles later
     - Bench ``hazards`` (also with seed 3), case DR-1. Murphi ``pipeline_traffic`` and
       ``pipeline_host_three_frames``
   * - DR-2
     - New stations X, Y and Z in three consecutive frames, all in one bucket of table A. Z carries only Y's
       entry, leaves out only Y's way and learns into X's way before X is written, so X is lost
     - High
     - A learn removes every way targeted by a write in its bucket-match vectors, in both tables, before it
       chooses the emptier bucket
     - Bench ``hazards`` (also with seed 3), case DR-2. Murphi ``pipeline_traffic``
   * - DR-3
     - X has age 11. The sweep forms an expiry for X's way while X's source lookup is already past HSH, and the
       expiry takes the next W slot before that lookup reaches SEL. X is deleted right after it sent a frame
     - Medium
     - SEL compares every hit with every live expiry. Such a hit is a miss and the source is learned again. No
       expiry is cancelled. The expiry mask leaves out ways written on port B since the sweep's read
     - Bench ``aging``, case DR-3. Murphi ``pipeline_aging``
   * - DR-4
     - X is being learned on port 3 while the host inserts X as static on port 7. The host write goes first by
       priority and the older learn then overwrites it with a dynamic entry. A delete behind a pending move
       leaves X present
     - Medium
     - A host entry that matched an older pending write of the same key or way waits until that write has
       issued. Host priority holds only over unrelated learns
     - Bench ``host``, cases DR-4 and model-host-delete-ahead-of-learn. Murphi ``pipeline_host``
   * - DR-5
     - The sweep reads bucket b on port A of an age macro in the cycle a refresh writes b on port B. The kit
       gives no conflict handling, so the word read is undefined, while its model returns the old word
     - Medium
     - The port-A read waits a cycle when port B writes the same address. The age wrapper asserts that the two
       never meet
     - The age wrapper's assertion in every bench run. Bench ``aging``, case DR-5
   * - DR-6
     - The intake commits a source entry a cycle before acceptance and the sweep allocates two entries at any
       time. With the queue full under learning, three entries are owed when one is free, and a live entry is
       overwritten
     - High
     - One free count with reservations by the intake, the sweep and the host where each commits. Three entries
       are kept for the host and the sweep
     - Bench ``queue``, case DR-6. Murphi ``pipeline_aging_host``
   * - DR-7
     - A ring reset in mid-flush clears the ring's operands, so the rest of the flush acts on port 0. The next
       command's request is then taken as the old one's, acknowledged and never run
     - High
     - The core copies command and operands when it first sees the synchronized request. A core busy level,
       synchronized into ``clk_ring`` and reset to busy, gates every new request together with the acknowledge
     - Bench ``handshake``, case DR-7. Murphi ``ring``
   * - DR-8
     - Learn enables and aging settings held on ``clk_ring`` are read every cycle in ``clk_core``. A change
       lands in one flop and not in another, and a dynamic entry is left with age 00 and never ages
     - High
     - The settings are core registers, written by a settings command through the handshake and read back over
       the ring. A ring reset leaves them and a core reset sets their defaults
     - Bench ``host``, case DR-8. Sign-off ``crossings``
   * - DR-9
     - Gated capture registers put a gate and a buffer in front of their leaves. Hanging the macro clock pins
       above them gives a lead of 0.37 to 0.66 ns, so the skew over all sinks is 0.77 to 1.06 ns against 0.6 ns,
       and revision B freezes the tree
     - High
     - The macro clock pins are balanced with their capture flops and the capture registers are not gated. The
       read path keeps 0.54 ns without a lead
     - The clock script on the routed layout (insertion delay and skew over every sink, macro clock pins
       included), then sign-off ``slack`` and ``clocks``. The clock tree and the routed layout are not built yet,
       so this finding is not yet checked

The lesser findings of the same review:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - Clearing 512 buckets in 512 cycles needs every slot, and a command run again after a core reset could
       write ahead of the walk
     - Low
     - The init walk uses every slot and the core takes no command until it ends
     - Bench ``resets``, case A5-core-first-cycle. Bench ``handshake``, case review-5
   * - L-2
     - The credit loop has no margin at two credits
     - Low
     - The round trip is counted edge by edge, and ``RESULT_CREDITS`` is the round trip divided by three, rounded
       up. Counted so, it is 5 cycles, and two credits leave one cycle of margin
     - Bench ``workload`` against a queue manager that returns each credit in v+4, a cycle later than planned
       (round trip 6), 3,000 cycles per 1,000 frames. Bench ``credits`` with one credit held back, 6,000 cycles
       per 1,000 frames
   * - L-3
     - The macro read budget was given as 0.66 ns. With 5% derate on 6.59 ns it is 0.54 ns, and 0.39 ns at 0.6 ns
       clock slew
     - Low
     - Budget corrected
     - Placed timing at the slow corner
   * - L-4
     - A strip is 502.7 um tall, and the rows left only 6.6 um at the east edge
     - Low
     - The west column is 350 um wide, which leaves 36.6 um
     - Floorplan check in CI
   * - L-5
     - ``VDD!`` of the SRAMs runs only within 38.8 um of the pin edge, so one strap pitch over four mirrored rows
       misses it
     - Low
     - The Metal5 ``VDD`` straps are placed per row inside that band
     - Sign-off ``macros`` and ``grid``
   * - L-6
     - The channel mouth registers and the macros share only the trunk, so about 0.22 ns of OCV adds to every
       macro input hold check
     - Low
     - Each bus root is sized for about 1.0 ns of delay at the slow corner
     - Hold-buffer share check
   * - L-7
     - Host reads and lookups could be held off by sustained traffic
     - Low
     - Host operations take W slots with top priority, so host commands never wait for traffic to stop
     - Bench ``host``, every case at the full rate

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Way 2 of a bucket holds dynamic K1 with age 11. The sweep reads the bucket, a raw write of static K2 to way
       2 passes HSH a cycle later and finds no expiry, and the expiry formed next still holds way 2. The host
       write goes first and the expiry then clears K2
     - High
     - When an expiry is formed, every way targeted by a live or in-flight host write is left out of its mask.
       Host entries stay visible to this compare until their age write is done
     - Bench ``aging``, cases review-1 and model-expiry-against-host-write. Murphi ``pipeline_aging_host``
   * - R2-2
     - Way 2 holds K1 on port 1 and a raw write of static K2 to that way is queued. A frame from K1 on port 5
       reads the table before the write, sees K1 and queues a move, which then writes K1 over K2
     - High
     - A hit on a way held by an older host write of another key is a miss. A raw write waits for older
       unresolved source entries of its bucket
     - Bench ``host``, case review-2. Murphi ``pipeline_host``
   * - R2-3
     - A ring reset just before the core copies a command clears the ring's registers unevenly, and the core
       copies an intact opcode with a partly cleared key
     - High
     - A ring reset clears only the request. The command and operand registers have no reset and stay locked
     - Bench ``handshake``, case review-3. Murphi ``ring``
   * - R2-4
     - A learn on port 3 is queued when the host flushes port 3. The flush step reads the bucket before the
       learn is written and leaves the way out, and the learn then writes the flushed port back
     - Medium
     - A flush step waits until every older entry of its bucket has resolved and its write has issued, and only
       then reads
     - Bench ``host``, cases review-4 and model-flush-against-unresolved-source. Murphi ``pipeline_host``
   * - R2-5
     - After a core reset the core copies a command again while the host is staging the next command's key, and
       inserts a key that is part of each
     - High
     - The operands are locked from the request until the acknowledge is seen low. Writes to them in that time
       are dropped and set STATUS[4]
     - Bench ``handshake``, case review-5. Murphi ``ring``
   * - R2-6
     - With a fixed L0, L1, W grid, a request presented one or two cycles off the grid waits for the next L0 and
       returns in 8 or 9 cycles
     - Medium
     - An idle block starts an accepted request at once in any phase. Host, aging and learn writes take the
       cycles that frames do not use
     - Bench ``smoke``, case review-6. Bench ``workload``, latency from the presenting cycle

Findings of the models
======================

The Murphi models found the cases below after both reviews. In the pipeline cases key 1 is a dynamic entry on
port 0 in table A, bucket 0, way 0, and key 4 is a static entry written by the host. The models also fail on the
cases of DR-4, R2-1 and R2-4 when those rules are removed, and the rows above list the bench cases for them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - A raw write of key 4 to way 0 passes HSH just ahead of a frame from key 1, whose lookups read key 1. The
       write issues before the frame's source lookup reaches SEL, so that lookup no longer sees a pending host
       write and refreshes key 4's way (from another port it moves key 1 over key 4)
     - High
     - A hit on a way targeted by an older host write of another key is a miss until the host entry is freed,
       not only until its write issues. The RTL already kept this
     - Bench ``host``, case model-host-hold-until-freed. Murphi ``pipeline_host``
   * - M-2
     - Two frames from key 1 arrive with a raw write of key 4 to way 0 between them. The second frame carries the
       first frame's entry, whose answer puts key 1 in way 0, and refreshes or moves over key 4
     - High
     - The miss rule of M-1 also applies to answers carried from an older entry. The RTL was changed so that a
       raw write at SEL clears the present bit of every older entry whose answer lies in the way it writes
     - Bench ``host``, case model-host-hold-carried. Murphi ``pipeline_host``
   * - M-3
     - A frame from key 1 on port 1 is followed by a raw write of key 4 to way 0. The frame resolves into a move
       of way 0 after the write passed HSH, the write issues first and the move writes key 1 over key 4. A later
       frame from key 1 learns it again in table B, so key 1 is stored twice
     - High
     - A raw write waits until every older source entry of its bucket has resolved and any write of its way that
       one resolved into has issued. The RTL already kept this, and waits for every pending write in its table
       and bucket
     - Bench ``host``, case model-raw-write-waits-resolution. Murphi ``pipeline_host``
   * - M-4
     - Key 1 has age 11 and is inserted as static while the sweep forms an expiry of its way. The insert's hit is
       a miss, so it places key 1 in table B and issues first, and key 1 is in both tables until the expiry's
       write lands
     - Medium
     - A key is in at most one way that no pending clear targets, and SEL compares each table's hit with the live
       clears before it merges the two tables. The RTL already kept this
     - Bench ``aging``, case model-insert-over-live-expiry. The case reaches the meeting, but no broken design
       was shown to fail it, so it checks ownership only. Murphi ``pipeline_aging_host``
   * - M-5
     - With the clocks at any ratio, a ring reset clears a request that the core's synchronizer has already
       taken. The node turns idle, the host stages a new key, and the core copies the old command with part of
       the new key
     - Low
     - The ring reset's minimum length plus the busy synchronizer must outlast the core's request synchronizer
       plus one core cycle. This holds at the design's clocks
     - Bench ``handshake``, case model-ring-reset-during-request. The case reaches the meeting, but no broken
       design was shown to fail it. Murphi ``ring``
   * - M-6
     - A core reset falls while the acknowledge is high. If the init walk ends before the core's request
       synchronizer has seen the request fall, the core takes the old request again and the node sees busy with
       no request of its own
     - Low
     - The init walk must outlast the node's acknowledge synchronizer and the core's request synchronizer. It
       does, with a large margin
     - Bench ``handshake``, case model-core-reset-ack-high. Murphi ``ring``
   * - M-7
     - In the case of M-6 the node captures the response after the core reset. Response registers cleared by
       that reset would report zeros for a command that ran
     - Medium
     - The response registers have no reset
     - Bench ``handshake``, case model-response-no-reset. Murphi ``ring``

Review of the SEL-stage depth cuts
==================================

The merge of the SEL-stage depth cuts (commit 3cf0fc4) changes the timing of the hazard check and the host offer,
but none of the rules above. It was reviewed against the *FDB block specification*, the *FDB interface* and the RTL
of commit d646b4e. Cases S-1 to S-5 were worked cycle by cycle through the new RTL and then simulated, and S-6 and
S-7 were read only. In these rows h is the HSH cycle of the host operation and F the cycle in which an expiry entry
is allocated. The bench runs are those of ``make bench`` (sign-off groups lock, design and bench) on commit 35437d9,
whose RTL is that of commit 3cf0fc4, and all 16 items passed. The directed runs used a copy of the bench with a
trace of the HSH, ADR, SEL and issue events of the keys under test. That copy is not part of the bench. No case of
the change failed. The bench runs with other seeds found one failure, S-8, which is older than the change and lies
in the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - A raw WRITE of a way and the learn of a new station in the same bucket, with the learn's L1 at every slot that a
       frame can take (h-4 to h-1 and h+2 to h+8, since h and h+1 belong to the host and the frame's L0). With the learn
       at h-1 the raw write's key compare in h-1 is made against the entry that HSH is filling (``next_same``), the
       registered hit gives ``match_valid`` 1 and ``wait_q`` 00002 in h+1, and the raw write issues only after the
       learn. With the learn at h+2 or later, SEL of the learn has ``held_a`` 01 for the written way, so a learn of
       another key goes to table B and a learn of the written key carries the raw write's answer and writes nothing. The
       raw write issues first (h+7, learn h+9 at h+2). Every case leaves the station stored once or, when the older
       learn's way is overwritten by the raw write of another key, not at all, which is the sequential order. It holds
     - None
     - None needed
     - Bench ``host``, cases raw-write-new-station and model-raw-write-waits-resolution (frames at the full rate, so the
       learn is only at h-1 modulo 3). The single-frame slots were run only as a directed simulation
   * - S-2
     - A flush step for bucket 0 behind a queued learn and a queued move whose bucket A or B is 0. The step is allocated
       at h with no wait vector yet, and in h+1 its ``wait_q`` is loaded with entries 7 and 11, masked by the entries
       still live then. The learn and the move issue at h+23 and h+26, and the step's read issues at h+29, after both
       writes have reached the macros. Its SEL at h+34 clears way 0 of table A, which holds the station moved to the
       flushed port. It holds
     - None
     - None needed
     - Bench ``host``, cases review-4 and model-flush-against-unresolved-source, with the trace over four leads of
       one-port flushes and two of flush-all
   * - S-3
     - A raw write of static K2 to the way of K1 (age 11) while the sweep forms the expiry of that way. With h < F (1 to
       3 cycles earlier) the sweep's own mask already leaves the way out, because ``host_target_a`` is set one cycle
       after the take, and no expiry is formed. With h = F the expiry is allocated with an empty mask (``late_hit`` 01).
       With h = F+1 to F+8 the expiry keeps the way, lies in the raw write's bucket-match vector and issues first (at
       h+3 or earlier, the raw write at h+9), so K2 survives. ``expiry_a`` and ``expiry_b`` in SEL are formed from the
       same registers as the sweep's ``expiry_mask`` and equal it. An insert of K1 at h = F-4 sees the expiry in SEL at
       F, places K1 in another way and writes at h+9, before the expiry at h+12. It holds
     - None
     - None needed
     - Bench ``aging``, cases review-1, model-expiry-against-host-write and model-insert-over-live-expiry (write offsets
       from the expiring read -8 to 1 on the data word, h-F from -3 to 8 in the trace)
   * - S-4
     - A frame lookup whose key matches an entry allocated in the cycle before. A frame's L0 can follow only a host
       entry (an L1 and the next L0 are at least two cycles apart), so an INSERT of X at h is followed by full-rate
       frames to X with their L0 at h+1. In h the next-key register holds X, and the compare against the entry being
       filled gives a registered hit, so ADR in h+2 shows ``match_valid`` 1 for entry 0. SEL in h+5 takes the insert's
       resolution, applied in the same cycle, and returns port 7. The L0 after the insert's write (h+10) matches nothing
       and hits in the table. A raw write behind a learn allocated at h-1 is the same compare (S-1). It holds
     - None
     - None needed
     - Bench ``host``, cases carried-host-answer and model-host-delete-ahead-of-learn. The insert against full-rate
       lookups of its key was run only as a directed simulation
   * - S-5
     - Keyed host commands against a station's moves with 6 free entries and 3 reserved in 19. A DELETE, LOOKUP or WRITE
       is offered two cycles after the copy, its reservation is granted from the entries kept back, and it is taken 1 to
       3 cycles after the offer. A READ and the first flush step are offered one cycle after the copy. The 24 deletes
       and 8 raw writes gave the expected responses and words. It holds
     - None
     - None needed
     - Bench ``queue``, case crowded-queue, and the same case in the directed run with the take of every host operation
       traced
   * - S-6
     - The invariants that the change relies on, read against the RTL. A mirroring entry is never pending, because the
       release that sets ``mirror_q`` clears ``pend_q`` and only an allocation clears ``mirror_q``. An entry leaves
       ``retiring_q`` only at count 3, and an allocation lands in a busy entry only with every entry busy, which the
       reservations exclude, so the freed count formed two cycles ahead equals the old one. A period written by a
       settings command reaches ``last_q`` one cycle later, which moves one sweep step by one cycle. An entry in
       ``other_q`` that is freed leaves ``other_q`` before it can be allocated again, so ``place_a_q`` and ``place_b_q``
       compare the right buckets at the raw write's SEL. The registered ``host_target_a`` and ``host_target_b`` load on
       the same edges as the old ``host_raw_swept``, ``host_table`` and ``host_way_bit``. They hold
     - None
     - None needed
     - Reading only, and the bench runs above
   * - S-7
     - The Murphi model ``pipeline.m`` picks the youngest match and sets a host entry's waits at HSH, and starts a host
       operation in the first W slot after its reservation. The RTL now picks the match and loads the wait vector in h+1
       and offers keyed commands a cycle later. Only entries allocated at HSH change their order in h+1 and they hold no
       hit, so the pick is the same, and the later offer is a delay that the model's free command timing already covers.
       The model therefore needs no change for this merge. Three differences are older than it. The RTL issues W-slot
       writes at most every other cycle, because it chooses a cycle ahead and makes no choice in a cycle that issues
       (writes 2 cycles apart in idle trials), while the model can issue in back-to-back W slots. The model holds a
       flush step before its HSH until no entry of bucket i is reserved or holds an unissued write, while the RTL
       allocates the step and delays its read. The RTL makes a raw write wait for every pending entry of its bucket,
       which is stricter than the model's rule
     - None
     - None needed for correctness. Adding the W-slot spacing would make the model state the RTL's stalls
     - Reading of ``pipeline.m`` against the RTL. The Murphi runs were not repeated
   * - S-8
     - The bench run ``hazards`` with seed 3 fails in case deep-queue-reset, with the RTL of commit d646b4e and with
       that of commit 3cf0fc4 alike (frames accepted in cycles 94,363 and 94,406 miss station X, expected on port 4). A
       core reset falls in the second trial while a FLUSH of port 4 runs. The ring's request is still high, so after the
       init walk the core runs the FLUSH again on the cleared table, as Resets in the *FDB block specification*
       requires. A frame from X on port 4 that was still presented across the reset is accepted just after the init walk
       and learned into way 0 of bucket 452 of table A (SEL in cycle 86,131). The repeated flush reaches bucket 452 in
       cycle 93,361 and clears X. The frame was accepted while the command ran, so either order is allowed, and the
       design is correct. The bench did not model the repeated flush (its model is off for that command) and still
       expected X on port 4
     - Low
     - None in the RTL. The bench now opens a window at a core reset that falls while a FLUSH is in flight, and
       closes it when STATUS shows the repeated command done. A station that a frame accepted in the window learns
       or moves onto a port that the flush clears is held as possibly cleared, so that its lookups accept a hit on
       its port or a miss. Every other station is compared as before, and each run reports how many stations it
       accepted either way
     - Bench ``hazards`` with ``+seed=3`` passes, with one station accepted either way. Seeds 1 to 200 of every run
       pass in the seed regression (``make regress``). Seed 3 fails again with the window on port 5, and a copy of
       the RTL whose repeated flush clears every port fails 18 of 20 seeds. Seed 3 is not among the listed runs,
       since sign-off takes at most 12 runs. A trace of X's bucket shows the learn and the clear
