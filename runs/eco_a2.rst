Revision B ECO on run signoff-a2's database
===========================================

Revision A's signed-off database of run signoff-a2 (``runs/signoff_a2.rst``), read in place. Revision B tightens
the hold uncertainty from 40 to 60 ps and the max transition on data nets from 1.2 to 0.8 ns.

Revision A's layout under revision B's constraints, in the stage's own timing (sign-off's extraction and corner
scale, the flow's Liberty, which reads setup about 0.1 ns worse than sign-off):

==========================================  ===============  ===============
Revision A's layout, revision B's SDC       func             shift
==========================================  ===============  ===============
Setup, slow                                 -0.057 ns (1)    +6.235 ns
Hold, slow / fast                           +0.155 / +0.003  
Pins over 0.8 ns, slow / fast               1,067 / 0        1,067 / 0
Pins over their load limits, slow           4                4
==========================================  ===============  ===============

Run eco-a5 (revision B's half of the closing run)
--------------------------------------------------

In ``make -j2 signoff`` of run signoff-a2, from the clone at commit 8a86887 (four rounds at most, driver buffers,
setup repair in each round, the setup guard on the last round), on cores 8 to 14 beside revision A's sign-off.

Round 1: ``repair_design`` found 420 slew and 5 fanout violations, resized 136 cells and inserted 275 buffers in
361 nets; 96 nets were still over the limit on their parasitics and got a driver buffer each; the setup repair
found 1 endpoint before routing (the new nets have no parasitics yet) and swapped pins on 1 cell;
``repair_timing -hold`` inserted 112 buffers. 619 cells added, resized or moved; 1,179 nets and the 497 trunk-rule
nets routed again, to 0 markers; one antenna round; no open net. After round 1, in the stage's own view: setup
func slow -0.262 ns (9 endpoints), hold fast -0.004 ns (1), 295 slew pins at slow and 29 at fast, 16 load pins.

Round 2: 121 slew violations, 77 cells resized and 42 buffers in 103 nets, 15 driver buffers, the setup repair
found 6 endpoints and sized 2 cells up, 29 hold buffers; 165 cells, 309 nets routed again. The antenna repair
(``repair_antennas -iterations 5``) inserted diodes, put a jumper on one net (GRT-0302), and in its next
iteration legalized all 49,879 cells; its global route then stopped with GRT-0183 (heap underflow during 3D maze
routing) on the clock net ``clknet_7_56__leaf_clk_core_regs``, whose wide rule it had just dropped (GRT-0273). The
stage failed, wrote no database, and revision B's sign-off in the same run found no files.

Run eco-a6
----------

``make own-checks-revb FLOW_CPUS=8-14`` in the same clone at commit d315878, with the antenna repair on diodes
only. Rounds 1 and 2 repeated eco-a5's figures exactly (the same repairs, cells and nets). In round 2 the antenna
repair inserted 7 diodes, found 2 violations left, legalized all 49,878 cells in its second iteration, inserted 2
more diodes, and its global route stopped with the same GRT-0183 on the same clock net. The jumper was not the
cause. The tool warns that the repair should run one iteration on a detailed route (GRT-0121, on every call of
these runs); the ECO now calls it with one iteration, and its own antenna rounds, each with a detailed route, take
the place of the further iterations (commit 8fd869b).

Run eco-a7
----------

``make own-checks-revb ECO_ROUNDS=2 FLOW_CPUS=8-14`` in the same clone at commit 8fd869b, two rounds at most so
that it could end within the time left. Rounds 1 and 2 repeated eco-a5's repairs. In round 2 the antenna repair, now
one iteration a call, found 5 violations and inserted 7 diodes with no further legalization, and no GRT-0183
followed: the stage went on to the detailed route of its antenna round. It was still in that detailed route
(about 51 minutes into the run) when it was stopped by hand, so that the work could land; it wrote no database, no
GDS and no sign-off. Whether the antenna rounds, the open-net search and fill complete on this database, and the
figures after round 2, are still open.
