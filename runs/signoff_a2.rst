Revision A closing run (signoff-a2)
===================================

``make -j2 signoff SIGNOFF_FLAGS=--record FLOW_CPUS=0-7 ECO_CPUS=8-14`` from a clean clone of commit 5dea6b9 (RTL
frozen at commit 3cf0fc4), with an empty build folder and 8 threads. No stage was stamped by hand. While the route
stage ran, the clone was moved forward to commit 20fc87e and, while the fix stage ran, to commit 8a86887; the changes
were to ``flow/slew_drivers.tcl`` (the driver buffers' instance and net names, before the fix stage started, which
reads it) and ``flow/eco.tcl`` (read only by the ECO, which had not started), and to documents. No stage that had
run or was running read a changed file, and each stage's inputs are those of commit 8a86887, at which the clone
stood when sign-off ran.

Stages
------

=========  ===========  ==================================================================
Stage      Run time     Setup at the slow corner in the flow's view
=========  ===========  ==================================================================
synth      30 s
place      316 s        0.00 ns
scan       55 s
cts        146 s        -0.43 ns before its repair, 0.00 ns after; 56 leaf buffers for far registers
route      3,515 s      global route overflow 0 after each of its routes; 0 markers
fix        4,125 s      repair round: 9 driver buffers, 315 cells, 880 nets routed again; 11 slew and load
                        misses after it; one slew round (9 cells, 24 nets) left 0; sizing round (55 cells,
                        141 nets); two antenna rounds; no open net; 0 markers; -0.06 ns at the end (1 endpoint)
finish     106 s        GDS of 347 cells
=========  ===========  ==================================================================

Sign-off of revision A
----------------------

SIGNOFF FAIL, 27 passed. slack and electrical failed only on the two pending rows of run signoff-a1, which this
run made stale:

::

    FAIL  electrical   19 of 20 items passed
          fail pending/slew/*: nothing fails under the pending row fdb:electrical:slew/*: remove the row
    FAIL  slack        39 of 40 items passed
          fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
          fdb:slack:setup/func/slow_1p08V_125C: remove the row

Every other item of both checks passed. The rows are removed in commit d315878, and ``make signoff-a`` on the same
build at that commit is the confirmation run (below).

=================================  ===============  ===============  ===============
Slack (ns)                         slow             typ              fast
=================================  ===============  ===============  ===============
Setup, func                        +0.050           +2.088           +2.972
Hold, func                         +0.196           +0.112           +0.049
Setup, shift                       +6.261           +6.975           +7.371
Hold, shift                        +0.301           +0.159           +0.071
=================================  ===============  ===============  ===============

- Electrical: 0 pins over the slew limit at any corner (worst 1.080 ns at ``_39092_/C1`` at slow, limit 1.2);
  0 over capacitance (worst 23.05 fF); 0 over fanout (antenna diodes count as capacitance, not as fanout).
- Clocks: 16 of 16; clock pin slew 81.8 ps at typical (``hsh_key[40]``); port skew 0.091 ns (``clk_core``) and
  0.167 ns (``clk_ring``) at slow.
- drc: the kit's deck (862 rules) on the GDS, 0 markers, 2,698 s. lvs 11 of 11 (228,744 instances, 48,285 nets,
  197 ports). antenna 0 nets. routing: 0 of 47,723 nets open, 0 violations, 4.88 m of wire.
- ir 0.056% (0.668 mV); power 86.4 mW at typical (23.9 mW in the macros, 25.9 mW in the clock).
- placement: utilization 52.56%; die 2,967.36 x 1,863.54 um, 5,529,794 um2, aspect 1.592 (goals).
- bench 16 of 16 (3,000 cycles per 1,000 frames, 7-cycle latency), coverage 99.65% lines and 98.59% branches,
  mutants 93.3% and 90.0%, gatesim 24 of 24, equiv, rtl, crossings, structure, macros, grid, corners, parasitics,
  sdc, constrained, exceptions, size: all passed. The record check wrote 17 figures to ``runs/signoff.csv``.

Own checks in the same run, all passing: clock insertion 2.238 ns at slow, skew 0.423 / 0.331 / 0.275 ns at slow /
typ / fast, worst clock pin slew 118 ps at slow and 84 ps at typ; hold buffers 1.19% of cell area (647 cells);
utilization 52.56%; scan shift through all 8 chains with no wrong bit (lengths one longer fail, as they must);
four-state reset, 684 cycles with no unknown control output.

What closed the two misses of signoff-a1
----------------------------------------

- Setup (-0.279 ns to +0.050 ns): the sizing-only routed round at the end of the fix stage, after a fresh
  extraction (55 cells, 141 nets routed again). The one-hot match pick path that failed in signoff-a1 is no longer
  the worst path.
- Slew (18 pins over 1.2 ns to none; worst 1.772 to 1.080 ns): the driver buffers of ``flow/slew_drivers.tcl``
  after ``repair_design`` (9 nets in the repair round), and slew rounds while misses remain (one was needed).

Revision B's half of the run
----------------------------

The ECO started once revision A's final database was written, on cores 8 to 14. Round 1 (275 slew buffers, 136
cells resized, 96 driver buffers, 112 hold buffers; 619 cells, 1,179 nets routed again, 0 markers) ended at
setup -0.262 ns (9 endpoints) and 295 slew pins in the stage's view. In round 2, the antenna repair put a jumper on
one net (GRT-0302), legalized all 49,879 cells, and the incremental global route after it stopped with GRT-0183
(heap underflow) on the clock net ``clknet_7_56__leaf_clk_core_regs``. The stage failed and revision B's sign-off
found no database (SIGNOFF FAIL, a missing file in each check). The antenna repair of the ECO now inserts diodes
only (commit d315878), and the ECO ran again on this database (``runs/eco_a2.rst``).

The incremental global routes of the ECO also wrote two congestion reports into the checkout's root under names of
unreadable bytes, in place of the file named by ``-congestion_report_file``; they were deleted.

Confirmation run (signoff-a2-confirm)
-------------------------------------

``make signoff-a SIGNOFF_FLAGS=--record FLOW_CPUS=0-7`` in the same clone, moved forward to commit d315878 (the
pending rows removed, the ECO's antenna repair changed): every stage and own check was up to date, so only
sign-off ran, on the same database.

SIGNOFF PASS fdb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record. The figures are those of the
closing run (setup +0.050 ns, hold +0.049 ns, 0 slew pins, 0 DRC markers in 2,584 s, lvs 11 of 11, ir 0.056%),
and the record check wrote its 17 figures to ``runs/signoff.csv``.
