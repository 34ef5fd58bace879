Closing run of both revisions (signoff-a3)
==========================================

``make -j2 signoff SIGNOFF_FLAGS=--record FLOW_CPUS=0-7 ECO_CPUS=8-14`` from a clean clone of commit b7e5ce1 (RTL
frozen at commit 3cf0fc4), with an empty build folder. No stage was stamped by hand. The clone was moved forward
three times, each time to a commit that changed no file that a stage which had run, or was running, had read:

- to commit dc8329c while the route stage ran: ``flow/eco.tcl`` (the placement estimate after the fillers are
  removed, ECO run eco-a8) and a run record;
- to commit 2f07929 while the fix stage ran: ``flow/eco.tcl`` (no congestion report from the incremental global
  routes, ECO run eco-a9) and run records;
- to commit 60b84fb while the ECO ran: ``signoff/pending`` (revision B's two rows removed), read only by
  revision B's sign-off, which had not started.

The ECO stage started at commit 2f07929, whose ``flow/eco.tcl`` is that of commit 60b84fb, and every stage's
inputs are those of commit 60b84fb. Revision A's stages ran on cores 0 to 7, revision B's on cores 8 to 14.

Revision A
----------

=========  ===========  ==================================================================
Stage      Run time     Result
=========  ===========  ==================================================================
synth      34 s
place      335 s
scan       67 s
cts        138 s
route      3,930 s      global route overflow 0 after each of its routes; 0 markers
fix        4,310 s      repair round: 9 driver buffers, 315 cells, 880 nets routed again; 11 slew and load
                        misses after it; one slew round (9 cells, 24 nets) left 0; sizing round (55 cells,
                        141 nets); two antenna rounds; no open net; 0 markers
finish     127 s        GDS of 347 cells
=========  ===========  ==================================================================

The routed database of the route stage and the final database of the finish stage are byte for byte those of run
signoff-a2 (the same MD5 sums), and every figure of revision A's sign-off equals that run's (94 figures of
``report.json`` compared; only a simulation's run time differs).

**SIGNOFF PASS fdb: 29 passed**; not applicable: frozen, rebuilt, levels, faults, record. The drc check took
3,098 s.

=================================  ===============  ===============  ===============
Slack (ns)                         slow             typ              fast
=================================  ===============  ===============  ===============
Setup, func                        +0.050           +2.088           +2.972
Hold, func                         +0.196           +0.112           +0.049
Setup, shift                       +6.261           +6.975           +7.371
Hold, shift                        +0.301           +0.159           +0.071
=================================  ===============  ===============  ===============

- Electrical: 0 pins over the slew limit (1.2 ns) at any corner, worst 1.080 ns at slow; 0 over capacitance; 0
  over fanout.
- drc (the kit's deck) 0 markers; lvs 11 of 11; antenna 0 nets; routing 0 of 47,723 nets open; ir 0.056%;
  power 86.4 mW at typical; utilization 52.56%; die 5,529,794 um2, aspect 1.592.
- Own checks, all passing: clock insertion 2.238 ns at slow, skew 0.423 ns, worst clock pin slew 118 ps at slow;
  hold buffers 1.19% of cell area (647 cells); utilization 52.56%; scan shift through all 8 chains (6,240 flops)
  with no wrong bit; four-state reset, 684 cycles with no unknown control output.

Revision B
----------

ECO run eco-a10, the ECO stage of this run (5,787 s on cores 8 to 14, beside revision A's sign-off), on revision
A's final database, which is that of signoff-a2, so it repeated ECO run eco-a9's rounds 1 and 2 figure for figure
(``runs/eco_a2.rst``) and then ran round 3 through. Figures in the stage's own view (the flow's Liberty on
sign-off's extraction and corner scale):

==========================================  ===============  ===============  ===============  ===============
After round                                 0 (A)            1                2                3
==========================================  ===============  ===============  ===============  ===============
Setup, func slow (failing endpoints)        -0.057 (1)       -0.133 (1)       -0.028 (1)       -0.058 (1)
Setup, shift slow                           +6.235           +6.115           +6.556           +6.556
Hold with 60 ps, func slow / fast           +0.155 / +0.003  +0.207 / +0.033  +0.207 / +0.042  +0.207 / +0.042
Hold with 60 ps, shift slow / fast          +0.233 / +0.023  +0.239 / +0.033  +0.247 / +0.043  +0.256 / +0.042
Pins over 0.8 ns, slow / fast               1,067 / 0        98 / 3           3 / 0            0 / 0
Pins over their load limits, slow           4                3                0                0
Slew and fanout violations repaired                          411 and 5        76 and 2         19
Buffers inserted by repair_design                            271              34               7
Cells resized by repair_design                               135              32               3
Driver buffers (buf_8)                                       5                8                3
Hold buffers                                                 44 (1 resize)    12               12
Antenna diodes                                               19               2                0
Cells added, resized or moved                                527              91               25
Nets routed again (and 497 trunk-rule nets)                  1,083            185              52
Detailed route markers                                       0                0                0
==========================================  ===============  ===============  ===============  ===============

The setup repair before routing found no violation in rounds 1 and 2; in round 3 it found one endpoint
(``u_pending.key_same_q[15]``, -0.028 ns) and swapped pins on one cell, to +0.052 ns before routing, and the
round's routing took the worst slack back to -0.058 ns in the stage's view. The stage's setup guard judged the last round
"no worse than revision A's in either mode" (-0.058 against -0.057 ns, within the 5 ps it allows). Against
revision A's database, ``scripts/eco_moved.py`` counts 499 cells added, 158 resized, 94 moved (0.191% of 49,297,
limit 3%) and none removed; sign-off's ``frozen`` group counts 478 added (``cells_added``), 158 resized and 94
moved. The router: each round's incremental global route (10 congestion iterations, congestion allowed) and
detailed route over the changed nets and the trunk-rule nets ended at 0 markers, with one antenna round in rounds
1 and 2 and no open net to route again.

Before the ECO, revision A's sign-off hold slack with 60 ps in place of 40 ps is A's figure less 20 ps, since the
uncertainty moves every hold check by the same amount: func +0.176 / +0.092 / +0.029 ns and shift +0.281 /
+0.139 / +0.051 ns at slow / typ / fast. Pins over 0.8 ns before the ECO: 1,067 at slow in the stage's view.

Revision B's own checks in the same run, all passing: clock insertion 2.224 ns at slow, skew 0.400 ns, worst clock
pin slew 119 ps at slow; hold buffers 1.45% of cell area (797 cells); utilization 52.69%; scan shift through all
8 chains (6,240 flops) with no wrong bit; four-state reset, 684 cycles with no unknown control output; moved cells
0.191% (limit 3%).

**SIGNOFF PASS fdb_revb: 30 passed**; not applicable: rebuilt, levels, faults, record. The drc check (the kit's deck,
862 rules) took 2,758 s. The record check wrote revision B's figures to ``runs/signoff.csv``, committed in 64b7d71.

=================================  ===============  ===============  ===============
Slack with 60 ps hold (ns)         slow             typ              fast
=================================  ===============  ===============  ===============
Setup, func                        +0.093           +2.089           +2.975
Hold, func                         +0.229           +0.126           +0.057
Setup, shift                       +6.576           +7.154           +7.466
Hold, shift                        +0.301           +0.159           +0.074
=================================  ===============  ===============  ===============

- Electrical at revision B's 0.8 ns: 0 pins over at any corner, worst 0.785 ns at slow
  (``u_table_a.cmp_key[19]/D``); 0 over capacitance (worst 23.37 fF); 0 over fanout.
- frozen 6 of 6: logic, ports, pins, pin order, outline and clock tree unchanged; cells added 478, resized 158,
  moved 94 (0.191%), removed 0 as sign-off counts them.
- Clocks 16 of 16: clock pin slew 83.2 ps at typical; ``clk_core`` mean arrival 1.881 ns at slow; port skew
  0.088 ns (``clk_core``) and 0.166 ns (``clk_ring``).
- drc 0 markers; lvs 11 of 11 (228,853 instances, 48,763 nets, 197 ports); antenna 0 nets; routing 0 of 48,201
  nets open, 0 violations; ir 0.056%; power 86.6 mW at typical; utilization 52.69%.
- equiv (revision B's netlist against revision A's final netlist) and rtl (against the frozen RTL) passed, each
  "compared only with scan_en = 0".

Against revision A under revision B's constraints, the ECO moved setup at the slow corner from +0.050 ns (A with
its own constraints; the setup uncertainty is the same) to +0.093 ns, hold at the fast corner from +0.029 ns
(A's +0.049 ns less the 20 ps) to +0.057 ns, and the pins over 0.8 ns from 1,067 (the stage's view) to 0.

Views (run views-a3)
--------------------

``make views FLOW_CPUS=8-14`` in the same clone at commit 64b7d71 (revision B's record added; no stage ran again):
for each revision the GDS, abstract LEF, Liberty at slow, typical and fast (each corner in a session of its own),
netlist, SPEF of each corner and the SDC of each mode, into ``build/fdb/views`` and ``build/fdb_revb/views``. The
two abstracts are the same file.

Release runs (release-a, release-b)
-----------------------------------

On the same build, at commit 64b7d71, side by side (cores 0 to 6 and 7 to 13):

- ``signoff run signoff/fdb.toml --release -D build=build/fdb --out build/fdb/release``: **SIGNOFF PASS fdb: 30
  passed**; not applicable: frozen, rebuilt, levels, faults. record 19 of 19 against ``runs/signoff.csv``; drc
  739 s.
- ``signoff run signoff/fdb_revb.toml --release -D build=build/fdb -D eco_build=build/fdb_revb --out
  build/fdb_revb/release``: **SIGNOFF PASS fdb_revb: 31 passed**; not applicable: rebuilt, levels, faults. record 20
  of 20; goals 8 of 8; drc 825 s.

Every figure of both reports equals the closing run's (only a simulation's run time differs). In the release runs
the drc check ran 590 of the deck's rules, leaving out the kit's extra rules ("a release of over 10,000 cells"),
where the closing run ran 862; neither checked density. Earlier, at commit 60b84fb, revision A's release run had
also passed (30 passed) and revision B's had failed only on its record check, since ``runs/signoff.csv`` then had
no row for ``fdb_revb``; the closing run's record, committed in 64b7d71, closed that.
