=============
FDB interface
=============

This page gives what you see at the ports and registers of ``fdb``. The function behind it is in the *FDB block
specification*.

Parameters
==========

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Range
     - Meaning
   * - ``PENDING_DEPTH``
     - 19
     - 16 to 32
     - Entries of the pending-key queue
   * - ``RESULT_CREDITS``
     - 2
     - 1 to 15
     - Reset value of the result credit counter
   * - ``NODE_ID``
     - ``4'h1``
     - 4 bits
     - Ring node ID

Ports
=====

Every output is driven from a flop, except ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 125 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``req_valid``
     - in
     - 1
     - ``clk_core``
     - Request offered
   * - ``req_ready``
     - out
     - 1
     - ``clk_core``
     - Request accepted at a rising edge where ``req_valid`` and ``req_ready`` are both high
   * - ``req_src_port``
     - in
     - 4
     - ``clk_core``
     - Ingress port, 0 to 9
   * - ``req_fid``
     - in
     - 6
     - ``clk_core``
     - Filtering ID
   * - ``req_da``
     - in
     - 48
     - ``clk_core``
     - Destination MAC
   * - ``req_sa``
     - in
     - 48
     - ``clk_core``
     - Source MAC
   * - ``req_tag``
     - in
     - 12
     - ``clk_core``
     - Frame tag, returned with the result
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - One result, high for one cycle, sent only against a credit
   * - ``res_tag``
     - out
     - 12
     - ``clk_core``
     - Tag of the request
   * - ``res_hit``
     - out
     - 1
     - ``clk_core``
     - Destination known. Low means flood within the filtering ID
   * - ``res_port``
     - out
     - 4
     - ``clk_core``
     - Destination port when ``res_hit`` is high, 0 when it is low
   * - ``res_credit``
     - in
     - 1
     - ``clk_core``
     - One credit returned in each cycle it is high
   * - ``clk_ring``
     - in
     - 1
     -
     - Ring clock, 25 MHz
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - Word valid, from the previous ring node
   * - ``ring_in_data``
     - in
     - 16
     - ``clk_ring``
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - Word valid, to the next ring node
   * - ``ring_out_data``
     - out
     - 16
     - ``clk_ring``
     - Ring word, 0 when ``ring_out_valid`` is low
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs. Chains 0 to 6 on ``clk_core``, chain 7 on ``clk_ring``
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, tied low in the RTL and stitched by the flow

Hold ``scan_mode`` and ``scan_en`` low in functional operation.

Requests and results
====================

A request is accepted at a rising edge of ``clk_core`` where ``req_valid`` and ``req_ready`` are both high, and its
fields are sampled at that edge. You may change or withdraw a request that has not been accepted. Requests with
``req_src_port`` 10 to 15 are accepted and treated as coming from ports with learning disabled.

``req_ready`` is low:

* while ``rst_core_n`` is low and until the init walk after it has ended,
* in the two cycles after an acceptance,
* while 4 accepted results are unsent,
* while the pending-key queue is short of free entries.

With init done, a free queue and no result waiting for a credit, ``req_ready`` is high in every cycle except the two
after an acceptance.

Each accepted request gives exactly one result, and results come in acceptance order. ``res_tag``, ``res_hit`` and
``res_port`` have meaning only in a cycle with ``res_valid`` high.

.. list-table:: Timing without contention
   :header-rows: 1

   * - Event
     - Cycle
   * - Request presented and accepted
     - 0
   * - ``req_ready`` low
     - 1 and 2
   * - Next request can be accepted
     - 3
   * - Result on the ``res_`` ports, when a credit is held and no older result waits
     - 7

Credits
-------

The credit counter resets to ``RESULT_CREDITS`` with ``rst_core_n``. A result is sent only while the counter is
non-zero, and sending takes one credit. Each cycle with ``res_credit`` high returns one credit. The queue manager
must never hold more than ``RESULT_CREDITS`` results that it has not yet returned a credit for, and must keep
``res_credit`` low while ``rst_core_n`` is low.

A credit returned with ``res_credit`` high in cycle c can carry a result on the ``res_`` ports in cycle c+2 at the
earliest. With the turnaround of the planned queue manager, which raises ``res_credit`` in cycle v+3 for a result
in cycle v, the round trip is 5 cycles and 2 credits keep one result every 3 cycles. The round trip is counted in
the *FDB block specification*, and the *FDB integration* notes say how to set ``RESULT_CREDITS`` for a longer loop.

Host ring
=========

Packets
-------

A packet is two 16-bit words on consecutive ``clk_ring`` cycles with the valid bit high, a header and then a data
word.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - [15:12]
     - Node ID
   * - [11]
     - Write (1) or read (0)
   * - [10]
     - Served flag. Sent as 0
   * - [9:8]
     - Sent as 0. Not checked, forwarded as received
   * - [7:0]
     - Register address

Every word is forwarded with exactly one ``clk_ring`` cycle of latency. A packet whose header has node ID equal to
``NODE_ID`` and served flag 0 is served by this node:

* a write stores the data word in the addressed register, if the register is writable and not locked, and forwards
  the data word unchanged,
* a read forwards the register's value in place of the data word.

In both cases the forwarded header has the served flag set. Packets for other nodes, and packets already served,
are forwarded unchanged. After reset the node expects a header. A valid word that follows a header is its data
word. A cycle with ``ring_in_valid`` low between header and data abandons the packet. Its header has already been
forwarded, nothing is stored, and the next valid word is taken as a header. Packets may follow each other with no
gap.

Registers
---------

Registers are 16 bits. Unlisted bits read 0, and unlisted addresses read 0. A write to a read-only or unlisted
address is ignored, even while the node is busy, and never sets STATUS[4]. Its packet is still forwarded as served.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Bits
     - Reset (``rst_ring_n``)
   * - 0x00
     - ID
     - R
     - ``16'hFDB0 | NODE_ID``
     - constant
   * - 0x01
     - COMMAND
     - RW
     - [3:0] opcode. A write accepted while idle starts the command. Reads give the last accepted opcode
     - none
   * - 0x02
     - STATUS
     - R
     - See below
     - See below
   * - 0x04
     - KEY0
     - RW
     - [15:0] key MAC[15:0]
     - none
   * - 0x05
     - KEY1
     - RW
     - [15:0] key MAC[31:16]
     - none
   * - 0x06
     - KEY2
     - RW
     - [15:0] key MAC[47:32]
     - none
   * - 0x07
     - KEY3
     - RW
     - [5:0] key FID
     - none
   * - 0x08
     - INDEX
     - RW
     - [8:0] bucket, [11:9] way (0 to 5), [12] table (0 is A, 1 is B)
     - none
   * - 0x09
     - ENTRY
     - RW
     - [3:0] port, [4] static, [5] flush all
     - none
   * - 0x0C to 0x0F
     - DATA0 to DATA3
     - RW
     - Entry bits [15:0], [31:16], [47:32], [63:48]. A write sets the operand of a raw write. A read gives the last
       command's response
     - Read-back 0
   * - 0x10
     - LEARN_EN
     - RW
     - [9:0] learn enable per port (staged)
     - none
   * - 0x11
     - AGE_CTRL
     - RW
     - [0] aging enable (staged)
     - none
   * - 0x12
     - AGE_PERIOD0
     - RW
     - Period [15:0] (staged)
     - none
   * - 0x13
     - AGE_PERIOD1
     - RW
     - Period [31:16] (staged)
     - none
   * - 0x14
     - RESULT
     - R
     - [8:0] bucket, [11:9] way, [12] table of the last command's response
     - 0

.. list-table:: STATUS (0x02)
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
     - After ``rst_ring_n``
   * - [0]
     - busy
     - Request raised, acknowledge seen or core busy seen. The node is idle when this bit is 0
     - 1 until the core's busy level has crossed
   * - [1]
     - done
     - The last command completed. Cleared by an accepted COMMAND write
     - 0
   * - [2]
     - found
     - Key found by the last INSERT, DELETE or LOOKUP
     - 0
   * - [3]
     - full
     - The last INSERT could not place its key
     - 0
   * - [4]
     - locked write
     - A write to a locked register, COMMAND included, was dropped. Sticky, cleared by the next accepted COMMAND
       write
     - 0
   * - [5]
     - core ready
     - A response has been captured since the last ring reset. Set when a response is captured and cleared only
       by ``rst_ring_n``. It does not follow the core's init state
     - 0

COMMAND, KEY0 to KEY3, INDEX, ENTRY, DATA0 to DATA3 (operand side), LEARN_EN, AGE_CTRL and AGE_PERIOD0/1 have no
reset. They hold their values across ``rst_ring_n`` and read unknown until first written. LEARN_EN, AGE_CTRL and the
period registers read back the staged values. DATA0 to DATA3 and RESULT read back the last response captured. The
writable registers from COMMAND to AGE_PERIOD1 are locked while the node is not idle (STATUS[0] high). A write to a
locked register is dropped and sets STATUS[4].

Commands
--------

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Operands
     - Effect
     - Response
   * - 1
     - READ
     - INDEX
     - None
     - DATA is the stored word, parity as stored. RESULT is the place read. found 0
   * - 2
     - WRITE
     - INDEX, DATA
     - Writes DATA as given, parity included. Age 01 if the word is valid, not static and has good parity, else 00
     - found 0
   * - 3
     - INSERT
     - KEY, ENTRY port and static
     - A present key is rewritten in place with the port and static bit. An absent key is placed as a learn would
       place it. With both buckets full nothing is written. Age 00 if static, else 01
     - found when the key was present, full when it could not be placed, RESULT is its place
   * - 4
     - DELETE
     - KEY
     - A present key's way is cleared to zero, age 00
     - found, RESULT is the place cleared
   * - 5
     - LOOKUP
     - KEY
     - None
     - found. When found, DATA is the word and RESULT its place. When not found, DATA is 0
   * - 6
     - FLUSH
     - ENTRY port and flush all
     - Clears every dynamic entry on that port, or every dynamic entry. Static entries stay, and ways that hold no
       entry (valid 0 or bad parity) are left as they are
     - found 0
   * - 7
     - SETTINGS_WRITE
     - LEARN_EN, AGE_CTRL, AGE_PERIOD0/1
     - Copies the staged values into the core settings
     - DATA 0
   * - 8
     - SETTINGS_READ
     - None
     - None
     - DATA[9:0] learn enables, DATA[16] aging enable, DATA[63:32] period as written, other bits 0
   * - 9
     - COUNTERS
     - None
     - None
     - DATA[15:0] learns, [31:16] moves, [47:32] expiries, [63:48] parity errors
   * - 0, 10 to 15
     -
     -
     - None. Completes at once
     - DATA 0

SETTINGS_WRITE, SETTINGS_READ, COUNTERS and the unused codes return found, full and RESULT as 0, so RESULT reads 0
after them. found is 1 only for an INSERT, DELETE or LOOKUP that found its key, and full is 1 only for an INSERT
that could not place its key. Response fields not named here are not defined and should not be checked. A READ or
WRITE with way 6 or 7 has no defined effect. LOOKUP, INSERT and DELETE treat a key with the group bit (MAC bit 40)
like any other key, so LOOKUP and DELETE find a group key that INSERT has placed.

.. list-table:: Core settings after ``rst_core_n``
   :header-rows: 1

   * - Setting
     - Default
   * - Learn enables
     - ``10'h3FF``
   * - Aging enable
     - 1
   * - Age period
     - 29,296,875 ``clk_core`` cycles per bucket step. Values below 8 act as 8. The steps follow a free-running
       timer, so a step that starts late does not delay the ones after it

The four counters are 16 bits, wrap, and are cleared by ``rst_core_n``. Learns counts new entries made by frames,
moves counts moves by frames, expiries counts ways cleared by aging, and parity errors adds 1 for each frame lookup
(destination or source) that reads one or more ways with bad parity in its two buckets. The words are judged as
read from the macros, so a lookup can count a way that a pending learn or raw write is about to replace. A lookup
of a group address is not made and is not counted. Host commands change none of the counters, and learns dropped
for want of a free way are not counted. A frame's counts (both parity errors, a learn or a move) are taken in one
cycle, so a COUNTERS response holds all of them or none.

Command sequence
----------------

1. Read STATUS until bit 0 is 0.
2. Write the operands the command needs.
3. Write COMMAND. The request is raised, and STATUS bits 1 to 4 are cleared.
4. The core sees the synchronized request, copies the command and operands into its own registers and raises busy.
5. The core runs the command, loads its response registers and raises the acknowledge.
6. The node sees the synchronized acknowledge high, captures the response into DATA0 to DATA3, RESULT and STATUS
   bits 1 to 3, and drops the request.
7. The core sees the request low and drops the acknowledge and busy together.
8. The node sees both low and becomes idle (STATUS[0] is 0).

Read STATUS until bit 0 is 0, then read bit 1. If it is 0 the command was cut short by a ring reset and you may
issue it again. The request, acknowledge and busy levels each pass a two-flop synchronizer, so a command without a
table access keeps the node busy for several ``clk_ring`` cycles. From the COMMAND packet to STATUS idle, a FLUSH
takes about 8,200 ``clk_core`` cycles when it finds nothing to clear and 12,300 when it clears ways at every bucket
index (66 to 98 µs). Frames at the full rate raise this to 9,250 to 13,850 cycles, and frames that each learn a new
station to as much as 14,800 (118 µs). The *FDB block specification* (Flush) counts the cycles of each step.
LOOKUP, INSERT, DELETE and WRITE enter the core's pipeline one ``clk_core`` cycle after READ and FLUSH would, so
their acknowledge rises one ``clk_core`` cycle later for the same traffic.

Reset behaviour
===============

A port never accepts a transfer while the logic behind it is in reset. Each reset ends when its synchronizer
releases, two rising edges of its own clock after the pin rises.

.. list-table::
   :header-rows: 1

   * - Port
     - While its reset is low
     - After release
   * - ``req_ready``
     - Low
     - Low during the init walk. It rises with the 522nd rising edge after the one that ends the reset, so a
       request can first be accepted at the 523rd
   * - ``req_*`` inputs
     - Ignored
     - Ignored while ``req_ready`` is low
   * - ``res_valid``
     - Low
     - First result only for a request accepted after the reset
   * - ``res_credit``
     - Ignored, the counter is held at ``RESULT_CREDITS``
     - Counted
   * - ``ring_in_valid``, ``ring_in_data``
     - Ignored
     - Ignored and not forwarded until the reset has ended. A packet whose header arrives in the first ``clk_ring``
       cycle after that is served. When the pin rises just after an edge, this is the word sampled at the third
       rising edge after the pin rises
   * - ``ring_out_valid``, ``ring_out_data``
     - Low and 0
     - Low and 0 until the first word after the reset is forwarded
   * - ``scan_out``
     - 0
     - 0

After a ring reset, reads are served at once. Writes to COMMAND and the operand and staged registers are dropped
and set STATUS[4] until the core's busy level has been seen low. With the core idle and the pin rising just after
an edge, a write whose data word is sampled at the fourth rising edge after the pin rises is dropped, and one
sampled at the fifth is taken. STATUS[0] reads 1 until then, so a host that follows the command sequence never
writes in that window.

Where requests meet
===================

The block acts on frames and host commands as if one at a time. A frame accepted before the ``clk_ring`` edge that
samples the COMMAND packet's header is ordered before the command, and a frame accepted after STATUS[1] reads 1 is
ordered after it. READ is an exception, because it reads by index without the hazard check, and so is FLUSH, whose
steps act on one bucket index at a time (see the table).

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Same key
     - Destination of frame N+1 after the source learn of frame N
     - The destination lookup sees the learn and gives a hit with N's port, however close the frames are. A frame's
       own source learn is not seen by its own destination lookup
   * - Same key
     - Two frames from one new station
     - The first learns and the second refreshes (same port) or moves (other port, learning enabled). The key is
       stored once
   * - Same key
     - A move, then more frames
     - Every later destination lookup gives the new port. Later frames from the new port refresh the entry
   * - Same bucket
     - Three or more new keys into one bucket back to back
     - Each takes its own way, chosen as if every earlier learn were already written. None is lost
   * - Same bucket
     - A learn into buckets where a delete, flush, expiry or raw write is still pending
     - The learn counts the way being cleared or written as held (rule 4 in Rules at HSH and SEL of the *FDB block
       specification*). Its placement is free, and in rare cases it is dropped
   * - Same way
     - Raw write waiting. Raw WRITE against an older frame whose learn or move into that way is not yet decided
       or not yet written
     - The raw write waits until the frame has decided and its write has landed, then replaces it. The key is
       stored once
   * - Same way
     - Host write hold. Raw WRITE of another key against a later frame that read the way's old key before the
       write landed
     - The raw write stays. For such a frame the old key counts as a miss in that way, even when the frame
       decides after the write has landed. A destination floods, and a source is learned again in another way
       when learning is enabled. A raw write that keeps the way's key (new port or static bit) is ordered with
       the frames like any command, and the key is stored once
   * - Same way
     - Carried answers under a raw write. Raw WRITE of a way against frames from its old key back to back, the
       later ones taking their answer from an earlier one
     - Every such frame counts the old key as a miss in that way. The raw write stays
   * - Same way
     - READ against queued writes
     - The order is free. READ returns the word in the table when it reads it
   * - Host against learn or move
     - INSERT of static X against a pending learn of X
     - The learn is written first, then the insert rewrites X as static with its port
   * - Host against learn or move
     - DELETE of X behind a pending move of X
     - The move is written first, then the delete clears X
   * - Host against learn or move
     - LOOKUP, INSERT or DELETE of X against pending learns or moves of X
     - The command sees them as if written
   * - Expiry
     - Expiry against a hit
     - A hit on a way under a live expiry is a miss. A destination floods and a source is learned again in another
       way. The expiry is never cancelled. A sweep visit can fall between a frame's destination and source
       lookups, so one frame can hit a key and then learn it again
   * - Expiry
     - Expiry against a host write of the same way
     - The host write stays, whichever comes first
   * - Expiry
     - Expiry against a source hit after the sweep read the age word
     - The station stays in the table, refreshed in its way or learned again in another way
   * - Expiry
     - Insert over a live expiry. INSERT of X while an expiry of X's way is pending
     - The expiry clears the old way and X is stored once, as inserted. The insert may place X in another way, and
       then reports found 0. When it rewrites X in its own way it reports found 1, and the expiry leaves that way
       out
   * - Expiry
     - Delete under a live expiry. DELETE of X while an expiry of X's way is pending
     - The delete's hit on that way counts as a miss, and the expiry clears and counts the way. The delete reports
       found 0, or found 1 when a frame has already learned X again in another way, which it clears. A delete that
       finds X before the sweep forms the expiry clears X itself and reports found 1, and the expiry leaves the way
       out and does not count it
   * - Flush
     - FLUSH against a learn or move queued by an earlier frame
     - The learn or move is written before the flush reads its bucket, and is cleared when it is on the flushed port
   * - Age macro
     - Both ports of an age macro at one address
     - The sweep's port-A read waits a cycle. Not visible at the ports beyond the aging bounds
   * - Frame and command
     - A frame accepted after the ``clk_ring`` edge that samples the COMMAND packet's header and before STATUS[1]
       reads 1
     - The order is free. The frame sees the command's effect or not, and the outcome is that of one of the two
       orders. A FLUSH acts on each bucket index at its own point, so such a frame can find some keys flushed and
       others not
   * - Command and reset
     - ``rst_ring_n`` during a command
     - The command runs once with its operands intact, or not at all. Its response is not captured, STATUS[1] stays
       0, and STATUS[0] stays high until the core is idle
   * - Command and reset
     - ``rst_core_n`` during a command whose response the node has not yet captured
     - The core runs the command again after the init walk, with the same operands, on the cleared table. The
       response is that of this run
   * - Command and reset
     - Both resets together
     - The command is lost. STATUS[1] is 0
   * - Ring registers
     - Write to a locked register (COMMAND and operands while busy)
     - Dropped. STATUS[4] is set
   * - Settings
     - SETTINGS_WRITE under traffic
     - Frames accepted before the ``clk_ring`` edge that samples the COMMAND packet's header use the old values,
       and frames accepted after the command completes use the new ones. In between, the values change once,
       between two frames in acceptance order. The sweep step in progress may use either period

The queue manager shares ``rst_core_n``, so results and credits in flight are dropped together at a core reset.

Known limitations
=================

A raw write is not checked against the rest of the table. If it stores a key that is present in another way,
lookups of that key may find either way.

A raw write of a valid word with good parity is treated as a write of the key it holds for as long as its queue
entry lives, even when that key does not hash to the written bucket. A lookup of that key in those cycles can act
on the same way number in the key's own bucket. To avoid it, write by index only empty words or words whose key
hashes to the written bucket.
