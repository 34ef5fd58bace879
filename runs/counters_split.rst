COUNTERS and a frame split across its two lookups
=================================================

A COUNTERS response could hold part of one frame. A frame's destination lookup (L0) reaches SEL one cycle before
its source lookup (L1), and ``fdb_select`` registered the parity error of each lookup at its own SEL. The L0 error
therefore reached ``count_parity`` in ``fdb_host_cdc`` a cycle before the L1 error, the learn and the move. The
response is loaded from the count registers in the one ``STATE_RUN`` cycle of ``fdb_host_cdc``, and when that
cycle fell between the two, the response held the L0 error alone. The *FDB interface* (Where requests meet) allows
only the outcome of one of the two orders, so a response holds all of a frame's counts or none of them.

Fix
---

Commit cfcf9e0 holds the L0 error in ``perr_da_q`` and adds it in the L1 cycle, so ``cnt_parity`` carries 0 to 2
errors and every count of a frame reaches the counters in one cycle. The boundary of the ordering rule is
unchanged: a frame accepted before the ``clk_ring`` edge that samples the COMMAND packet's header is counted.

Test
----

Case counters-whole-frame of the bench run ``parity`` (commit 0cf6e32) writes a word with one flipped parity bit
into way 5 of a station's bucket in table A, learns the station, and then times COUNTERS commands against one
frame from the station to itself, from port 2 and port 1 in turn, so that each frame adds two parity errors and one
move. The frame is accepted at each ``clk_core`` edge from 12 before the header edge to 30 after it, with the
header edge 1.3 ns after a ``clk_core`` edge (the bench's phase) and again 6.7 ns after it. Each response must hold
both errors and the move or none of them, a frame accepted before the header edge must be counted, and one accepted
after STATUS shows the command done must not.

On the RTL before the fix (``rtl/`` of commit 9ef0903), ``make bench`` gave 15 of 16 items, the run ``parity``
failing at edge 0 on both phases::

    ERROR [core cycle 45104] parity: counters-whole-frame, edge 0 from the header edge (1.3 ns after clk_core):
      learns 46, moves 93 (005d) and parity errors 257 (0101), legal learns 46 with moves 94 and parity errors
      258, or 93 and 256
      header edge 1.3 ns after clk_core, edges -12 to 30 in the response (+), not (-), split (x):
      ++++++++++++x------------------------------

With the fix every offset gives a legal answer on both phases (``++++++++++++-------------------------------``),
and ``make bench`` passes 16 of 16 items.

======================================  ======================  ======================
``make``, bench of commit 0cf6e32       RTL of 9ef0903          RTL of cfcf9e0
======================================  ======================  ======================
bench                                   15 of 16 (parity)       16 of 16
Split responses, 86 trials              2 (edge 0, each phase)  0
Mutants, all / control                  not run                 29 of 30 / 18 of 20
Line / branch coverage                  not run                 99.651% / 98.594%
======================================  ======================  ======================

The mutant figures are from ``make mutants`` on the merged commit ca1db7e. The survivors are 16, 94 and 108, as
before the change, and no mutant of the draw lies in the changed counter logic, so the mutant check says nothing
about it.

Not checked
-----------

* The bench takes the design with its default parameters only. ``PENDING_DEPTH`` 32, ``RESULT_CREDITS`` 15 and
  ``NODE_ID`` 15 were run by hand in a copy of the bench, outside the repository: run ``parity`` passed on the fixed
  RTL and failed at edge 0 on the old one. In that copy the run ``credits`` failed, since its rate check assumes two
  credits.
* The bench simulates without delays, so the two phases differ only in where the header edge falls within the
  ``clk_core`` cycle. Gate-level simulation of the case runs only in sign-off's gatesim check.
* The case does not check the expiries count.
