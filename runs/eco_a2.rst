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

Probe of eco-a7's round 1 database
----------------------------------

``round_1.odb`` of eco-a7 with its own extraction (sign-off's corner scale), revision B's SDC. The worst setup path
(-0.262 ns, ``u_table_a.rdata[231]`` to ``cmp_hit_a[3]``) ran through ``wire16532``, a ``sg13g2_buf_1`` that round
1's ``repair_design`` put on the register's net, driving 0.577 pF at a 3.63 ns slew (2.58 ns of delay) to three
loads up to 586 um away along the channel under table A. The 14 pins over their load limits at the slow corner
were all new cells of round 1 (``wire16526`` to ``wire16600``, ``load_slew16593``, all ``buf_1``, and the hold
cell ``hold16719``, a ``dlygate4sd3_1`` driving two ``buf_8`` 340 um apart), and so were the worst slew pins.

Cause: the ECO read the extracted parasitics alone, so the resizer had no estimate for a net it made or changed
(EST-0027, "no estimated parasitics. Using wire load models") and sized each new buffer for its pins' load only.
With ``estimate_parasitics -placement`` ahead of ``read_spef``, the same ``repair_design`` on that database gave no
EST-0027 and chose ``buf_8`` for the wire buffers that it had sized ``buf_1`` (the unchanged nets kept their
extracted parasitics: the worst slack before the repair was -0.262 ns in both sessions). The ECO now does so in
each round (commit b7e5ce1).

Run eco-a8 (stopped at once)
----------------------------

``make signoff-b FLOW_CPUS=8-14 ECO_CPUS=8-14`` in the same clone at commit b7e5ce1. The estimate ran before the
fillers were removed, and round 1's ``repair_design`` stopped at once with EST-0104 (inconsistent parasitics
state): the estimator had recorded the nets changed by the removal and refuses to repair over them. The estimate
now follows the removal and the start of the incremental global route. A trial of that order in a scratch folder
(ECO_ROUNDS=1, stopped by hand once its repairs were done) passed the repairs: ``repair_design`` found 411 slew
and 5 fanout violations, resized 135 cells and inserted 271 buffers; 5 nets were still over the limit on their
estimates (96 in eco-a5); the setup repair found no violation; the hold repair found 176 endpoints (worst -0.409
ns with the margin, at ``u_table_b.u_way[4].u_ram.u_ram/A_DIN[33]``) and met them with 44 buffers and 1 resize
(112 buffers in eco-a5).

Run eco-a9
----------

``make signoff-b FLOW_CPUS=8-14 ECO_CPUS=8-14`` in the same clone at commit dc8329c (estimate after the fillers
are removed), four rounds at most. Figures in the stage's own view:

==========================================  ==============  ==============  ==============
After round                                 0 (A)           1               2
==========================================  ==============  ==============  ==============
Setup, func slow                            -0.057 (1)      -0.133 (1)      -0.028 (1)
Setup, shift slow                           +6.235          +6.115          +6.556
Hold, func slow / fast                      +0.155 / +0.003 +0.207 / +0.033 +0.207 / +0.042
Hold, shift fast                            +0.023          +0.033          +0.043
Pins over 0.8 ns, slow / fast               1,067 / 0       98 / 3          3 / 0
Pins over their load limits, slow           4               3               0
Cells added, resized or moved in the round                  527             91
Nets routed again (and 497 trunk-rule nets)                 1,083           185
Detailed route markers                                      0               0
==========================================  ==============  ==============  ==============

Round 1: 411 slew and 5 fanout violations, 135 cells resized and 271 buffers inserted, 5 driver buffers, no setup
violation before routing, 44 hold buffers and 1 resize. Round 2: 76 slew violations, 32 resized and 34 buffers,
8 driver buffers, no setup violation before routing, 12 hold buffers. The worst setup path after round 1
(``u_table_b.adr_way[3]`` to ``cmp_word_b[0]``, -0.133 ns) ran through two of round 1's wire buffers, ``buf_2``
cells 118 um and 164 um from their loads whose routed nets were 2,120 and 2,013 um long (0.46 pF each before the
corner scale), 18 and 12 times the distance between their pins. Where those routes ran was not looked at.

Round 3 (3 slew pins; 3 driver buffers, 12 hold buffers, 25 cells, 52 nets) stopped in its incremental global
route with ODB-0269: the router was unable to open ``EXTRACT_SPEF=build/fdb_revb/eco/round_2.spef`` "to write
markers". That string is an environment setting of the stage, not the congestion report's name that the call
gave; the run's first two rounds had already left two files with names of unreadable bytes in the checkout's root,
as the closing run signoff-a2 had. The incremental global route holds the report's name after it is freed. The
ECO no longer asks for congestion reports. No database; revision B's sign-off in the same make found no files.
