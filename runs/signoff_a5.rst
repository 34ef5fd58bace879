Closing run signoff-a5: the layout of the RTL of commit cfcf9e0
===============================================================

Commit cfcf9e0 changes the RTL (``runs/counters_split.rst``), so revision A is laid out again and revision B is
the ECO of the new database. The run is ``make -j2 signoff SIGNOFF_FLAGS=--record FLOW_CPUS=0-11 ECO_CPUS=3-14``
in a clean clone beside the project's lock, with an empty build folder and the flow on 12 pinned threads. It was
started eight times, each time from the first stage whose script had changed. The stages before that were kept,
since their inputs were unchanged.

=====  =========  ================  ==========================================================================
Start  Commit     First stage run   Ended
=====  =========  ================  ==========================================================================
1      cfcf9e0    synth             stopped by hand in the route stage, after its repairs at global route
2      96ffe3d    cts               the fix stage stopped with RSZ-0074 in its sizing round
3      69b3552    fix               the same stop, after a full global route before the round
4      be9fb37    fix               the same stop on a second net, after the first was left alone
5      69e2a3f    fix               the same stop on ``_29578_``, with the ECO's parasitics
6      b5a0f50    fix               stopped in the ``sram_clocks`` stage with every run on the machine
7      d7a6213    sram_clocks       stopped by hand after revision A's own ``clock_tree`` check failed
8      adc4420    sram_clocks       both revisions signed off (see below)
=====  =========  ================  ==========================================================================

Start 1: a branch net with a register
-------------------------------------

After the tree, setup read -0.26 ns in the flow's view (8 endpoints, the known families from ``expiry_alloc``).
After the repairs at global route it read -1.076 ns, on 139 endpoints of ``u_table_b.rdata``. The clock of the SRAM
``u_table_b.u_way[4]`` came 1.1 ns late::

    0.334    0.062    0.135    1.919 ^ clkbuf_7_17__f_clk_core_regs/X (sg13g2_buf_16)
             1.310    0.690    2.608 ^ clkbuf_leaf_427_clk_core_regs/A (sg13g2_buf_16)
    0.047    0.091    0.419    3.027 ^ clkbuf_leaf_427_clk_core_regs/X (sg13g2_buf_16)
             0.121    0.008    3.035 ^ u_table_b.u_way[4].u_ram.u_ram/A_CLK

The tree builder had left one register (``cmp_word_b[47]``) on ``clknet_7_17__leaf_clk_core_regs``, a level-7 net
that drives four leaf buffers. A net with a register is not a trunk net, so it got neither the wide rule nor
Metal4 and Metal5. From its driver in the middle band it went east to the gap between two ways and back along the
channel on Metal1 to Metal3, 2.0 mm at global route with 0.26 pF of wire. Four nets were of this kind (1.4 to 2.0 mm,
nearly all on the lower layers), while no net with the wide rule had more than 194 um there. The register sat 253 um
from its driver, inside the 300 um reach at which the far-register pass gives a register its own leaf buffer.

Fix (commit 96ffe3d): every register on a branch net gets a leaf buffer of its own, however near, so every branch
net is a trunk net. The tree stage then added 84 far-register buffers (46 before) and gave 500 nets the wide rule
(473).

Start 2: a trunk round a row of ways
------------------------------------

Setup read -0.43 ns after the tree, -0.14 ns after the repairs at global route and -0.129 ns after the fix
stage's repair round, now on ``u_table_a.rdata`` of ways 1 and 4. The SRAMs' leaf nets hang from trunk nets in the
middle band, and a vertical wire crosses a row of ways only in the 120 um gaps, since the ways block Metal1 to
Metal4 and Metal5 runs east to west. The trunk ``clknet_7_59__leaf_clk_core_regs`` ran 3.6 mm at global route
(0.41 pF), and the SRAM on its leaf was clocked 0.6 ns after the leaf of most of its read registers in the
extracted layout. The clock tree stage chooses an SRAM's leaf by placement, before any wire is known.

Fix (commit b19cecb): a new stage, ``sram_clocks``, between the fix and finish stages, moves each SRAM clock pin
that the extracted layout clocks more than 0.3 ns after the earliest leaf of its read registers to that leaf, and
routes the two leaf nets again. On this start's route database (outside make) it moved the pins of
``u_table_a.u_way[1]`` (2.619 to 2.106 ns) and ``u_way[4]`` (2.623 to 2.009 ns).

The fix stage of this start stopped in its sizing round::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_30989_/Y' and net '_29578_' at grid
    (2156400, 824400): found route to 1 pins, expected 2

Net ``_29578_`` has three pins within two routing cells, and the repair and slew rounds had not touched it. A full
global route before the round (commit 69b3552, start 3) did not mend it, and the round stopped on the same net.
With that net and its cells set dont_touch and the repair run again (commit be9fb37, start 4), it stopped on
``_29573_`` and then on ``_29573_`` again once that was left alone. The round took its parasitics from the
incremental global route, which builds a route tree for each net that a move changes. The ECO's rounds take
placement estimates under the extraction instead (``flow/eco.tcl``), and have never stopped so. With the same
parasitics in the sizing round (commit 69e2a3f, start 5) it stopped again on ``_29578_``, which joins the buffers
``rebuffer13712`` and ``load_slew7968`` to their driver. The round's only moves that change connectivity are buffer
removal and gate cloning, and the ECO's setup repair already runs without buffer removal. Fix (commit b5a0f50,
start 6): the sizing round sizes gates and swaps pins only, on the ECO's parasitics.

A trial of the other cure, choosing the SRAM's leaf in the tree stage by the clock wire from the leaf buffer's
parent as well, ran from start 2's scan database on three cores and was stopped in its route stage, before its
repairs at global route, to free the cores. Its first global route read -0.78 ns against -2.12 ns for start 2 at
the same point, where both still carry unrepaired slews. That change is not in the flow.

Start 6: through the fix stage
------------------------------

The sizing round sized 21 gates and swapped pins on 21, from -0.211 to -0.164 ns in its own view, and added 11 hold
buffers. The fix stage ended in 4,434 s with 0 markers, no open net and three antenna rounds::

    FLOW sizing round on the routed layout: 64 cells added, resized or moved, 0 removed, 163 nets routed again
    FLOW antenna repair rounds on the routed wires: 3
    FLOW open nets routed again in 0 rounds, open at the end: 0
    FLOW detailed route markers after the repair: 0

    wns max -0.20
    tns max -5.66
    wns min 0.00
    tns min 0.00

The ``sram_clocks`` stage then found the same two late pins as on start 2's database::

    FLOW u_table_a.u_way\[1\].u_ram.u_ram/A_CLK on clknet_leaf_130_clk_core_regs at 2.694 ns, moves to clknet_leaf_242_clk_core_regs at 2.119 ns
    FLOW u_table_a.u_way\[4\].u_ram.u_ram/A_CLK on clknet_leaf_133_clk_core_regs at 2.711 ns, moves to clknet_leaf_240_clk_core_regs at 2.025 ns

=========================================  ============  =================================================
Point, flow's view (slow corner)           Setup (ns)    Worst endpoints
=========================================  ============  =================================================
Start 1, after repairs at global route     -1.076        ``u_table_b.rdata``, 139 endpoints
Start 2, after repairs at global route     -0.14         ``u_table_a.rdata`` of ways 1 and 4
Start 2, after the fix stage's repair      -0.129        ``u_table_a.rdata[317]``
Start 6, after the sizing round's repair   -0.164        ``u_table_a.rdata[317]``
Start 6, after the fix stage               -0.20         not read
=========================================  ============  =================================================

Start 7: a trunk round a row of ways, again
-------------------------------------------

Commits after b5a0f50 up to d7a6213 change documents and run records only, so start 7 took the fix stage of start
6 and ran the ``sram_clocks`` stage again. It moved the same two SRAM pins, and setup rose to -0.09 ns in the
flow's view, on two families from ``expiry_alloc`` (``hdone_data[63]`` and ``u_pending.rq_port[3]``). The own
``clock_tree`` check then failed on skew::

    mode   corner  clock       sinks  macros  insertion_ns  skew_ns  register_skew_ns
    func   slow    clk_core     5957      16         2.716    0.808             0.808
    MISS func/slow/clk_core skew 0.808 ns

The latest 27 registers (``u_table_a.rdata`` bits 84 to 95 and 279 to 287, ``cmp_word_a[29]``) were clocked at
2.65 to 2.72 ns against 1.91 ns for the earliest. All hang on the five leaf buffers of the trunk
``clknet_7_59__leaf_clk_core_regs``, the trunk of start 2 that runs round the row of ways. Its wire took 0.48 ns
from its driver to its leaf buffers, against 0.15 ns or less on every other trunk net. Moving the SRAM pins off
this trunk mended their read paths but left these registers late.

Fix (commit adc4420): the ``sram_clocks`` stage also moves each leaf buffer whose input is clocked more than 0.3 ns
(``SRAM_CLOCK_LATE``) after the median leaf buffer to the nearest trunk net with room under the fanout limit, whose
leaf buffers are all clocked at least that much earlier. A trunk buffer left without loads is removed, and its
input net is routed again.

This start also asked ``make signoff`` for ``--record`` and ``--release`` at once, which signoff refuses
("CI and releases compare figures with the record; write it in a run of your own"), so start 8 records and the
release runs come after it.

Start 8: the stages from ``sram_clocks``
----------------------------------------

::

    FLOW leaf buffers: 599, median clock arrival at their inputs 1.892 ns
    FLOW clkbuf_leaf_129_clk_core_regs/A on clknet_7_59__leaf_clk_core_regs at 2.355 ns, moves to clknet_7_58__leaf_clk_core_regs, 51 um off
    FLOW clkbuf_leaf_130_clk_core_regs/A on clknet_7_59__leaf_clk_core_regs at 2.341 ns, moves to clknet_7_107__leaf_clk_core_regs, 110 um off
    FLOW clkbuf_leaf_131_clk_core_regs/A on clknet_7_59__leaf_clk_core_regs at 2.355 ns, moves to clknet_7_58__leaf_clk_core_regs, 59 um off
    FLOW clkbuf_leaf_132_clk_core_regs/A on clknet_7_59__leaf_clk_core_regs at 2.356 ns, moves to clknet_7_58__leaf_clk_core_regs, 70 um off
    FLOW clkbuf_leaf_133_clk_core_regs/A on clknet_7_59__leaf_clk_core_regs at 2.356 ns, moves to clknet_7_107__leaf_clk_core_regs, 101 um off
    FLOW clkbuf_7_59__f_clk_core_regs removed, its input net clknet_6_29_0_clk_core_regs routed again
    FLOW detailed route markers after the move: 0
    FLOW clkbuf_leaf_129_clk_core_regs/A now at 2.015 ns

The moved leaf buffers are now clocked at 2.015 to 2.067 ns. Setup stays at -0.09 ns in the flow's view (the two
``expiry_alloc`` families) and hold at 0.00 ns. The own checks of revision A pass.

=============================================  ============  ============  ================
Point (slow corner)                            Setup (ns)    Skew (ns)     Insertion (ns)
=============================================  ============  ============  ================
Start 7, flow's view after ``sram_clocks``     -0.09         0.808         2.716
Start 8, flow's view after ``sram_clocks``     -0.09         0.452         2.359
=============================================  ============  ============  ================

Revision A's sign-off on that database::

    PASS  slack        39 of 39 items passed, 186 s
    PASS  lvs          11 of 11 items passed, 1065 s
    PASS  drc          3 of 3 items passed, 3827 s
    SIGNOFF PASS fdb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at the slow corner is +0.047 ns on ``expiry_alloc`` to ``hdone_data[63]``, the endpoint that the flow's view
put at -0.09 ns, and hold at the fast corner +0.063 ns. The lock check compared the limits with the project's
lock (2 of 2 items). ``--record`` wrote revision A's figures to ``runs/signoff.csv`` (commit 7fdea33).

Revision B's ECO took three rounds on this database (5,721 s). Its own view of setup at the slow corner was -0.433
ns after round 1, -0.191 ns after round 2 (``u_pending.rq_port[3]``, on buffers that round 1's slew repair had
added) and -0.009 ns after round 3, against -0.089 ns for revision A's database under revision B's constraints.
It left no slew or load pin and no hold miss in its view. The own checks of revision B passed::

    added       363   0.734% of 49471 cells before the ECO
    resized     213   0.431% of 49471 cells before the ECO
    moved       104   0.210% of 49471 cells before the ECO
    CHECK eco_moved PASS (limit 3.0% moved, fill left out)
    FIGURE clock_skew_ns 0.433

Revision B's sign-off::

    PASS  frozen       6 of 6 items passed, 352 s
    PASS  drc          3 of 3 items passed, 3432 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS fdb_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Setup at the slow corner is +0.071 ns (``u_pending.cand_pick_q[18]`` to ``hsh_bucket_b[5]``) and hold at the fast
corner +0.069 ns with 60 ps of uncertainty. ``--record`` wrote revision B's figures (commit 055266d).

===============================  ============================  ============================
Figure                           Revision A                    Revision B
===============================  ============================  ============================
Setup WNS, ``func`` slow         +0.047 ns                     +0.071 ns
Hold WNS, ``func`` fast          +0.063 ns (40 ps)             +0.069 ns (60 ps)
Worst data slew, slow            1.113 ns (limit 1.2)          0.791 ns (limit 0.8)
Insertion and skew, slow         2.359 ns, 0.452 ns            2.353 ns, 0.433 ns
DRC (862 rules), LVS             0 markers, 11 of 11           0 markers, 11 of 11
Cell area, power                 879,556 um2, 87.5 mW          885,313 um2, 87.7 mW
===============================  ============================  ============================

Release runs and hand-off
-------------------------

The release runs ran in clean checkouts beside the lock, with the closing run's build linked in. Revision A's
(``signoff run signoff/fdb.toml --release``, run release-a5, checkout of commit 7fdea33, cores 0 to 2 beside
revision B's ECO and sign-off) gave **SIGNOFF PASS fdb, 30 passed**, with the record compared (19 of 19) and the
lock compared. Its drc check ran 590 rules, since the kit's extra rules are left out of a release of over 10,000
cells. Revision B's (``signoff run signoff/fdb_revb.toml --release``, run
release-b5, checkout of commit 055266d, which adds revision B's record to that of 7fdea33, cores 0 to 6) gave
**SIGNOFF PASS fdb_revb, 31 passed**, with the record compared (20 of 20), the lock compared and 590 drc rules.

``make views`` (run views-a5), ``make md5`` (run md5-a5), ``make density`` (runs density-a5a and density-a5b) and
``make excerpts EXCERPTS_RUN=signoff-a5`` ran on the closing run's build. The final database of revision A has MD5
``455f2652bb80ae9b3ea8d0229c30dabe``, the same as the ``sram_clocks`` stage's, and revision B's
``1507dd5b05a6942e5ecaf4cba4cde6a9``. The integration notes list every hand-off sum.

Not run
-------

The layout was not rebuilt from an empty build folder in one start, nor on another machine. The stages before
``sram_clocks`` come from start 6 (commit b5a0f50), whose scripts for them equal those of commit adc4420, and the
stages before the fix stage from starts 1 and 2.
