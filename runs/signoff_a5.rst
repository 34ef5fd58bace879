Closing run signoff-a5: the layout of the RTL of commit cfcf9e0
==============================================================

Commit cfcf9e0 changes the RTL (``runs/counters_split.rst``), so revision A is laid out again and revision B is
the ECO of the new database. The run is ``make -j2 signoff SIGNOFF_FLAGS=--record FLOW_CPUS=0-11 ECO_CPUS=3-14``
in a clean clone beside the project's lock, with an empty build folder and the flow on 12 pinned threads. It was
started six times, each time from the first stage whose script had changed. The stages before that were kept,
since their inputs were unchanged.

=====  =========  ================  ==========================================================================
Start  Commit     First stage run   Ended
=====  =========  ================  ==========================================================================
1      cfcf9e0    synth             stopped by hand in the route stage, after its repairs at global route
2      96ffe3d    cts               the fix stage stopped with RSZ-0074 in its sizing round
3      69b3552    fix               the same stop, after a full global route before the round
4      be9fb37    fix               the same stop on a second net, after the first was left alone
5      69e2a3f    fix               the same stop on ``_29578_``, with the ECO's parasitics
6      b5a0f50    fix               see below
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

Not run
-------

The record ends while the ``sram_clocks`` stage of start 6 was routing the two moved pins. Its result, the finish
stage, revision A's sign-off, revision B's ECO and sign-off, and every hand-off step of the new layout did not run.
The endpoints behind the fix stage's -0.20 ns were not read. Sign-off reads about 0.1 ns better than the flow's
view on the same database (``runs/rebuild_r10.rst``), but no sign-off figure of this layout exists.
