Bench cases and formal runs for the mutants of the full queue
=============================================================

Four mutants of ``rtl/fdb_pending.sv`` survived the bench of the RTL freeze (``runs/mutants.rst``). Two of them,
20 and 108, change what an entry near the top of the pending queue does when a raw write takes away the answers
that lie in its way. The other two, 16 and 94, were argued to change no output. This record covers the bench cases
written for 20 and 108, the runs of the bench on hand-mutated copies of the RTL, sign-off's mutant run on the new
bench, and the formal runs on 16 and 94. The RTL and the mutant draw are unchanged.

Bench cases
-----------

Entries are taken lowest first, and the intake holds at most 16 entries with its reservations, so entry 14 holds a
frame's entry only when the intake keeps 15 entries and no host or sweep entry sits below it. A flush and steady
traffic leave the queue a little below that, with frames rotating over entries 0 to 13. Right after a raw write
that waited for every pending write of its bucket, the rotation runs over entries 0 to 14 for about two rounds, and
a raw write that follows after a whole number of rounds meets the frame in entry 14 as the station's youngest.

============================  ========  ================================================================================
Case                          Run       How it shapes the queue and what it checks
============================  ========  ================================================================================
rotation-write                hazards   One station moves on every frame at the full rate, after a flush of an unused
                                        port has filled the queue. 32 raw writes of an empty word over the station's
                                        way follow one another with no other command between, each data word 170 to
                                        245 cycles after the last in steps of a ring cycle. The first frame after each
                                        write learns the station again into the other table, because the write still
                                        holds its way, so the writes alternate between way 0 of its two buckets. The
                                        learn counter must rise by one for each write, learns and moves must add up to
                                        the frames, and the station must end stored once, in the expected way
expiry-write                  queue     The same writes, 16 of them, while the sweep at period 8 expires two stations
                                        at every step: 1,020 stations learned into every bucket index but the
                                        station's own, one in each table. The expiries take write slots with priority
                                        over the moves and entries from the top of the queue, and every second write
                                        is in table B
============================  ========  ================================================================================

Both cases check only registers (COUNTERS and READ) and the frames' results, which may hit or miss while a write
runs. They end with a core reset, as crowded-queue does, because the model does not follow the moves. A scratch copy
of the bench with a trace of the queue's allocations, not part of the bench, showed the youngest entry of the
station at the write in entry 14 for 2 of the 16 spacings, at 185 and 230 cycles. In expiry-write the frames' entries
reached entry 12 only. Over all 12 runs the same trace found no frame's entry above entry 15.

Reach of entry 18
-----------------

``place_b_q`` of entry 18 is read only by ``overwritten`` (``rtl/fdb_pending.sv`` lines 742 to 745). It decides a
cycle only when a raw write resolves, entry 18 was kept in ``other_q`` when that write was allocated, and entry 18's
stored or applied answer is present in table B at the written way. The mutant then leaves that answer present, so
``stored_present[18]`` and ``ent_present[18]`` differ and a younger frame of the station would take the written way as
its place instead of learning it again. Only matching entries reach ``other_q``, and those are frame entries and keyed
host entries (line 763). An expiry never matches (line 772). A frame or host command takes the lowest free entry and
an expiry the highest (lines 187 to 203), so entry 18 matters only after a frame or host command has taken it, with
entries 0 to 17 all busy in the cycle before.

Neither can happen from the block's ports. This is argued from the RTL with the cases worked by hand, and not proved.
The intake is granted a reservation only while at most 15 entries of any kind are busy or reserved (lines 965 to 970),
and it holds one reservation at a time (``rtl/fdb_intake.sv`` lines 149 to 162). Every frame below entry 18 at the
allocation was counted at the last frame reservation, so at least three of entries 0 to 17 must hold host or expiry
entries when a frame takes entry 18, and at least two when a host command does. Each other entry held at that
reservation, and each frame that frees before the allocation, adds one. Host commands run one at a time
(``host_busy_q`` until ``hdone``), so at most two host entries are busy at once, a flush step's entry beside the
retiring entry of the step before. Until a frame or host command first takes entry 18, only expiries hold it. Waiting
expiries issue lowest first (lines 603 to 608) and an entry frees five cycles after it issues, so when the last expiry
in entry 18 frees, the only expiries still busy below it are those allocated in the six cycles from its last choice. A
sweep step takes at least six cycles from one FORM_A to the next, so at most two expiries lie below a free entry 18.
At most four of entries 0 to 17 then hold host or expiry entries, or three beside a host command taking entry 18,
which leaves a margin of one entry in both cases for other entries held at the reservation and frames that free before
the allocation. With nothing but frames held, the expiry for entry 18 is reserved after the frame, a sweep step needs
five cycles from its grant to its first expiry, and in those cycles at least two queued learns issue and free their
frames before the allocation. With one expiry held, in entry 18 or still reserved, it issues within three cycles,
since only one host operation, or in the host case the last frame's acceptance, can take the slot before it. The next
step's two expiries then fit its six-cycle window only in its last cycles, and a learn issues in the gap, so either
that frame frees before the allocation or the allocation comes too soon for the second host entry that the count
needs. With one host entry or reservation held, the expiry for entry 18 is again reserved after the frame and two
learns issue as before. Withheld result credits only stop the intake's reservations.

A scratch copy of the bench, built with Verilator as ``make regress`` builds it, traced every allocation and every
cycle in which a ``place_b_q`` decides ``overwritten``. The 12 runs of ``design.json``, 20 seeds of runs hazards,
host, aging, queue, credits and workload, and 108 scratch runs of expiry-write that add the flush, sweep periods of 8,
10 and 13, a random half of the expiring stations and random pauses in the frames gave the figures below.
``free_count`` equalled the free entries in every cycle. The same runs on a copy with mutant 108 applied by hand gave
logs identical to the RTL's, apart from Verilator's timing lines. The same change on entry 12 fails hazards, ``hazards
+seed=3`` and queue (``rotation write: 30 learns after 32 raw writes`` and ``expiry write: 12 learns after 16 raw
writes``), so the comparison sees a live ``place_b_q``.

==========================  ==========  ===========  ==============  ==================  =====================
Runs                        Frame, top  Host, top    Expiry, lowest  Busy below a free   Top entry whose
                                                                     entry 18, most      ``place_b_q`` decides
==========================  ==========  ===========  ==============  ==================  =====================
12 runs of ``design.json``  15          15           15              16                  14
120 seeded runs             15          15           15              16                  14
108 scratch runs            14          15           15              17                  14
==========================  ==========  ===========  ==============  ==================  =====================

In the closest approach entries 15 and 18 were free, with frames and one or two host entries in entries 0 to 14 and
expiries in 16 and 17. No more than two host entries were busy at once, and no more than two expiries lay below a free
entry 18. Runs queue with seeds 13 and 18 failed in expiry-write on the unchanged RTL and bench (``expiry write: 17
learns after 16 raw writes``), a fault of the case that commit 2c4bced fixes (``runs/regress_seeds.rst``). No bench
case was added, since by the argument above none can reach entry 18.

Mutants applied by hand
-----------------------

Each mutant was applied to a copy of ``rtl/`` in the build folder, and the 12 runs of ``design.json`` were built
with Verilator as sign-off builds them (``+verilator+seed+1``, ``+period_ns=8``).

=======  ========================================================  ===========  ===================================
Copy     Change                                                    Passing      Failing line
=======  ========================================================  ===========  ===================================
RTL      none                                                      12 of 12     none
20       ``other_q <= matching_eff & ~(key_hit ^ (1 << 14));``     10 of 12     ``ERROR [core cycle 146805]
                                                                                hazards: rotation write: 28 learns
                                                                                after 32 raw writes of the
                                                                                station's way``, and the same at
                                                                                cycle 146675 with ``+seed=7``
108      ``place_b_q`` of entry 18 held at 0                       12 of 12     none
=======  ========================================================  ===========  ===================================

The 12 runs on the RTL take 7.0 s together. On the RTL the case gives 32 learns and 4,727 moves from 4,759 frames
in both hazards runs. The hazards run grows by about 16,000 cycles and stays under its watchdog of 200,000, taking
0.75 s, and the queue run takes 0.29 s. The longest run, host, takes 2.1 s against the budget of 20 s.

Sign-off's mutant run
---------------------

``signoff run signoff/fdb.toml --only lock,design,bench,coverage,mutants --out build/signoff-mutants`` on commit
e328294, cores 12 to 14, 7 minutes:

::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  bench        16 of 16 items passed, 67 s
  PASS  coverage     3 of 3 items passed, 68 s
  PASS  mutants      2 of 2 items passed, 276 s
          note: survivor 16 (all): rtl/fdb_pending.sv:953: u_pending.freed_part_q is never reset
          note: survivor 94 (control): rtl/fdb_pending.sv:869: u_pending.apply_load[1] stuck at 1 as the condition ...
          note: survivor 108 (control): rtl/fdb_pending.sv:835: u_pending.g_entry[18].place_b_q stuck at 0

=========================  ======================  ======================
Figure                     Before (CI of 3329317)  Run signoff-mutants
=========================  ======================  ======================
Mutants caught, all        28 of 30                29 of 30
Mutants caught, control    18 of 20                18 of 20
Line coverage              99.65%                  99.651%
Branch coverage            98.59%                  98.594%
=========================  ======================  ======================

Mutant 20 is recorded as caught by run ``hazards +seed=7``. The lock check had nothing to compare, because no lock
folder stood beside the checkout that ran it.

Formal runs
-----------

``make formal-mutants FLOW_CPUS=12,14`` runs ``formal/mutants.sh``, which writes the miters and the mutated copies
into ``build/formal`` at run time and applies each mutation as a text replacement (``formal/mutate.py``). All runs
are at the ports of ``fdb_pending`` (``PENDING_DEPTH`` 19), because the top holds 14 macros and a 520-cycle init walk
before the first frame. In the miters the reset pin enters the block's reset synchronizer, which drives both copies,
and is held low for at least two rising edges from the start and each time it falls. ``scan_mode`` and every other
input are free. The induction leaves every input free, the reset among them, and its check from the reset holds the
unit's reset low for the first two cycles. Registers start at zero in both copies, as sign-off's own proof starts, except a register whose reset the
mutant removes, which starts free. In both copies the two clock gates of each entry become load enables of the
registers they clock, the same transformation on both. That is exact for this gate, which latches its enable while
the clock is low, when the enables come from registers and from inputs that change only at the edge.

=====================  ==========================================  ====================  =================================
Task                   Check                                       Tools                 Result
=====================  ==========================================  ====================  =================================
miter, stuck           every output of both copies in every        sby, abc bmc3         FAIL at step 4 (20 s), as it
                       cycle; ``learn_ready`` register held at 0                         must: the check's bad input
miter, m94             the same check on mutant 94                 sby, abc pdr          FAIL at step 2 (70 s): with
                                                                                         ``scan_mode`` high in the reset
                                                                                         the answer gate of entry 1 is
                                                                                         open, and ``ent_static[1]`` and
                                                                                         ``stored_static[1]`` differ
induction, 16          4,067 signals matched by name, all but      yosys                 PASS: all 4,067 proven (14 s)
                       ``freed_part_q`` and ``freed_sum``; no      ``equiv_simple`` and
                       point diverges after two cycles in which    ``equiv_induct``,
                       all agree                                   ``-seq 2``
from reset, 16         every point equal in the first 8 cycles     sby, abc bmc3         PASS, depth 8 (12 s)
                       from the reset
induction, stuck       the same two checks on the stuck mutant     yosys, sby            FAIL: 1 point unproven; from
                                                                                         reset FAIL at step 4, as they
                                                                                         must
miter, m16 (by hand)   the output miter on mutant 16               sby, abc pdr          undecided: stopped by hand
                                                                                         after 27 minutes at frame 17
=====================  ==========================================  ====================  =================================

Mutant 16 is proved at the unit's ports: from the reset, every point of the two copies agrees for two cycles, and
the induction shows that they then agree in every later cycle, whatever the inputs, the reset included. A reset pulse with no clock edge, which the *FDB block specification* (Resets)
rules out by the minimum length, is not modelled, since the miter takes its inputs once per cycle.

Mutant 94 is not proved. Its miter fails at the unit's ports, because entry 1's static bit is itself an output of
the unit, so no proof at those ports exists. The argument that the bit never reaches the top's ports goes through
``fdb_select`` and the tables and stays as written in ``runs/mutants.rst``. An eqy run of mutant 16 with the
``sat`` strategy was also tried and left the partitions of ``freed_part_q`` unknown, since that register reads 0 in
one copy and its old value in the other while a reset is asserted. It is not kept.

What went unchecked
-------------------

- Mutant 108 is argued to change no output, since no frame or host command reaches entry 18 (Reach of entry 18).
  The argument rests on pipeline latencies read from the RTL, and no proof covers it.
- The formal runs stop at the unit's ports and do not reach mutant 94's masking in ``fdb_select`` and the tables.
- The new cases run in the existing runs ``hazards`` and ``queue``. The bench has twelve runs, the most that
  sign-off accepts, so ``design.json`` is unchanged.
