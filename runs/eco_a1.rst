Revision B ECO on run signoff-a1's database
===========================================

Revision A's final database of run signoff-a1 (``runs/signoff_a1.rst``), read in place. Revision B tightens the
hold uncertainty from 40 to 60 ps and the max transition on data nets from 1.2 to 0.8 ns.

Run eco-a1
----------

``make eco BUILD=/var/cache/fdb-close1/fdb ECO_BUILD=/var/cache/fdb-close1/fdb_revb FLOW_CPUS=8-14
FLOW_THREADS=7`` from commit ccd0963 (two rounds at most, 5% slew margin, detailed routing ends after 24
iterations and reroutes the nets of its markers).

Revision A's layout under revision B's constraints, in the stage's own timing (sign-off's extraction and corner
scale, the flow's Liberty):

==========================================  ===============  ===============
Revision A's layout, revision B's SDC       func             shift
==========================================  ===============  ===============
Setup, slow                                 -0.388 ns (4)    +6.234 ns
Hold, slow / fast                           +0.155 / +0.012  +0.206 / +0.011
Pins over 0.8 ns, slow / fast               1,091 / 2        1,091 / 2
Pins over their load limits, slow           4                4
==========================================  ===============  ===============

Round 1: repair_design found 418 slew violations (5% margin) and 5 fanout violations, resized 131 cells and
inserted 278 buffers in 364 nets; repair_timing -hold inserted 119 buffers. Registers, clock gates, macros,
clock-net cells and pins were unchanged after legalization. 528 cells were added, resized or moved and 1,080 nets
and the 497 trunk-rule nets were routed again, to 0 markers; one antenna round; no open net.

After round 1, in the stage's own timing: setup func slow -0.358 ns (7 endpoints), hold slow / fast +0.122 /
+0.004 ns, 349 pins over 0.8 ns at slow and 27 at fast, 11 over their load limits. The stage's setup guard then
stopped the rounds, because 7 endpoints failed where revision A's database had 4, although the worst slack had
improved. The database was written; the GDS was not.

Sign-off's timing groups on that database (``signoff run signoff/fdb_revb.toml -D build=... -D eco_build=...
--only timing``, run signoff-revb-a1-timing):

::

    FAIL  electrical   7 of 19 items passed
          fail slew/func/slow_1p08V_125C: 330 pins over; worst _50556_/B 3.401 ns (at most 0.8)
          fail capacitance/func/slow_1p08V_125C: 10 pins over; worst wire16521/X 526.5 fF (at most 300)
          fail slew/func/typ_1p20V_25C: 98 pins over
          fail slew/func/fast_1p32V_m40C: 27 pins over
    FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.25234 ns (at least 0),
          hash_key[2]$_DFF_P_/Q to u_pending.key_same_q[15]$_DFF_P_/D; 1 of 13542 endpoints miss
    figures: setup_slack_ns=-0.25234 hold_slack_ns=0.038189

Hold is met at every corner with 60 ps. The worst slews and loads are on buffers that the round added
(``wire16521``, ``load_slew16501``): the round's new nets have no parasitics until the next extraction (EST-0027),
so the buffers were sized for bare pins, which is what the next round is for. The setup guard now holds the worst
slack and revision A's passing endpoints instead of the failing count (commit 55c4d89), and the rounds go to three.

Run eco-a2
----------

The same command into a folder of its own (``ECO_BUILD=/var/cache/fdb-close1/fdb_revb2``) from commit 55c4d89:
three rounds at most and the setup guard on the worst slack. The stage ran through and streamed the GDS.

================  ============  ================  ============  =======================================
Round             Cells         Nets routed again  Markers       Stage's own view after the round
================  ============  ================  ============  =======================================
1                 528           1,080 and 497      0             setup -0.358 ns (7), 349 slew pins
                                trunk-rule nets
2                 157           307 and 497        0             setup -0.046 ns (6), 55 slew pins,
                                                                  fast hold -0.050 ns (2)
3                 26            51 and 497         0             setup -0.175 ns (10), 90 misses left
================  ============  ================  ============  =======================================

Repairs by round: 278, 45 and 7 slew buffers; 131, 83 and 14 cells resized; 119, 29 and 5 hold buffers.
``scripts/eco_moved.py`` against revision A's database: 511 cells added, 151 resized, 86 moved (0.175% of 49,281,
limit 3%), none removed. Hold buffers 1.43% of cell area.

Sign-off on the result (run signoff-revb-a2, ``--only timing,frozen``):

::

    PASS  frozen       6 of 6 items passed
    FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 40 pins over; worst _54608_/A 1.312 ns (at most 0.8),
          u_pending.g_entry[14].u_key_gate.u_cell/GATE 1.312 ns
    FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.030885 ns (at least 0), hsh_alloc$_DFF_PN0_/Q to
          u_pending.g_entry[14].mirror_index_q[4]$_DFFE_PN0P_/D; 4 of 13542 endpoints miss, by 0.078 ns in all
    PASS  clocks, corners, parasitics, constrained, exceptions, sdc
    figures: setup_slack_ns=-0.030885 hold_slack_ns=0.067789

Hold is met at every corner with 60 ps, capacitance and clock slew are met, and setup at the slow corner is
better than revision A's (-0.279 ns on 2 endpoints), since the rounds also size gates on slow paths. 40 pins stay
over 0.8 ns, worst 1.312 ns. The stage's own timing read 0.14 ns more setup miss than sign-off. drc, lvs,
routing, antenna, equiv, rtl and the other groups did not run on revision B; the whole sign-off of revision B is
the next step, after revision A's next closing run.

Probe of run eco-a2's database
------------------------------

The 40 pins that sign-off found over 0.8 ns lie on 11 nets. On the stage's own extraction of round 3, one more
``repair_design`` at the same margin repaired 23 of 26 nets and left three unchanged: ``_59864_``, ``_59980_`` and
``_59857_``, nand2_2 gates at about (1,598, 290) um in the channel between table B's ways 1 and 4, each driving one
buffer at about (1,600, 533) um, on the far side of way 1. The router takes those nets round the way: 0.26 pF of
wire on 240 um of half-perimeter, 1.30, 1.17 and 0.92 ns at the slow corner. ``repair_design`` plans its buffers on
the placement's estimate, so it sees no need. ``flow/slew_drivers.tcl`` now puts a buf_8 beside the driver of each
net that is still over the limit on its extracted parasitics after ``repair_design``, in the routed repair and in
the ECO. In a probe on the same database, ``insert_buffer`` placed them as intended.

Run eco-a3
----------

``make eco BUILD=/var/cache/fdb-close1/fdb ECO_BUILD=/var/cache/fdb-close1/fdb_revb3 FLOW_CPUS=8-14`` from commit
e095759: four rounds at most, driver buffers after ``repair_design``, the setup guard after each round.

Round 1: ``repair_design`` as in eco-a1 (418 slew and 5 fanout violations, 131 cells resized, 278 buffers in 364
nets); 102 nets were still over the limit on their parasitics and got a driver buffer each; ``repair_timing -hold``
inserted 119 buffers. 630 cells added, resized or moved, 1,191 nets and the 497 trunk-rule nets routed again, to 0
markers; one antenna round (11 violations, then 0); no open net.

After round 1, in the stage's own timing: setup func slow -0.492 ns (12 endpoints), hold slow / fast +0.129 /
+0.005 ns, 334 slew pins at slow and 29 at fast, 14 load pins. The setup guard stopped the rounds. The worst path
(``u_table_b.cmp_key[33]`` to ``cmp_hit_b[4]``) runs through ``load_slew16501``, a buf_1 that the round's
``repair_design`` added, driving 0.563 pF at 3.527 ns (2.574 ns of delay): a slew miss, sized for bare pins
(EST-0027), that the next round repairs. The driver buffer on the same path (``eco_1_slew16688``) took 0.205 ns.

Two faults of the commit showed here, and are fixed in commit 20fc87e: the driver buffers took the same names as
their nets, so that reading the SPEF took the nets' nodes for pins of those instances (STA-1652 on about 130 lines,
and those nets' parasitics were not read); and the guard after each round stopped the rounds on a miss that the
next round repairs. The guard now judges the last round only and writes its finding to ``setup_guard.txt`` and the
log, and sign-off's slack check judges revision B's setup. eco-a3 wrote its database after one round; no GDS and no
sign-off were made from it.

Run eco-a4
----------

The same command into ``ECO_BUILD=/var/cache/fdb-close1/fdb_revb4`` from commit 20fc87e: four rounds at most,
driver buffers named apart from their nets, the setup guard on the last round only. The stage ran through and
streamed the GDS.

================  ============  ================  ==============================================================
Round             Cells         Nets routed again  Stage's own view after the round (func, slow unless named)
================  ============  ================  ==============================================================
1                 630           1,191 and 497      setup -0.492 ns (12), 334 slew pins, fast hold +0.005 ns
2                 175           326 and 497        setup -0.597 ns (12), 38 slew pins, fast hold +0.034 ns
3                 28            60 and 497         setup -0.597 ns (12), 18 slew pins, fast hold +0.048 ns
4                 7             13 and 497         setup -0.585 ns (12), 7 slew pins, 0 load pins, fast hold +0.051 ns
================  ============  ================  ==============================================================

Driver buffers by round: 102, 16, 1 and 0 (in rounds 3 and 4 the one net left, ``net16511``, was already driven by
a buf_8 of round 2). ``repair_design``: 278, 45, 9 and 1 buffers; 131, 87, 12 and 3 cells resized. Hold buffers:
119, 27, 6 and 3. Every round routed to 0 markers. The setup guard wrote: setup in mode func at the slow corner
went from -0.388 ns (4 failing) to -0.585 ns (12 failing).

Slew now falls round by round (7 pins left in the stage's view, against 45 after three rounds of eco-a2), but
setup fell. After round 3 the worst path (``hash_key[47]`` to ``u_pending.key_same_q[15]``, -0.597 ns) ran
through ``fanout16838``, ``load_slew16840`` and ``load_slew16839``, buffers that rounds 1 and 2 of
``repair_design`` put in a row on a fanout tree of revision A, with no setup repair after them. A probe on that
database (the round's repairs, then ``repair_timing -setup``) sized 7 gates and swapped pins on 3 in 10 s, to
+0.013 ns before routing. Each ECO round now repairs setup in the functional mode after the slew repair
(``-skip_buffer_removal``, since revision B only adds and resizes), from commit f985a29. eco-a4 was not signed
off.
