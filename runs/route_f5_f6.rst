Routing without delay lines (f5), and the age macro clearance (f6)
==================================================================

Two builds of the frozen RTL (commit d646b4e) after run signoff-f4.

Build f5
--------

Flow of commit 79e7344 (the current flow is the same): rebuffer delay lines removed after each buffering repair,
a 40% slew and 20% capacitance margin in the repair at global route, and a routed repair that routes every
clock net with the trunk rule from scratch and looks for open nets in a separate extraction.

========================================  ===============  ===============
Setup at the slow corner                  f4 (77bfaa2)     f5 (79e7344)
========================================  ===============  ===============
After the tree and repair                 -1.430 ns        -0.570 ns
At global route, before repair            -2.07 ns         -1.28 ns
At global route, after repair             -1.71 ns         -1.00 ns
Routed and extracted, before the fix      -1.53 ns         -0.99 ns
========================================  ===============  ===============

Delay line cells removed: 102 after the repair that follows the tree, 78 at global route. Global route overflow
0; detailed route 0 markers in 62 minutes (8 threads).

The route stage then stopped with ``invalid command name "kers"`` at line 161 of ``flow/route.tcl``, after its
last command had run: its database had been written (17:14:26), the antenna report too, and the marker count
printed. The script had been edited on disk while the stage ran (the lines of commit 06f6815), OpenROAD reads
a script as it runs, and the edit had made the file 214 bytes longer, so the stage read the tail of the edited
file's last line. The commands that ran were those of commit 79e7344, whose ``flow/route.tcl`` is byte for
byte the one the stage started with; the stage's stamp was set from its own ``inputs.sha``, and the later
stages ran from a separate checkout of commit 79e7344, so that no later edit could reach them.

Build f6
--------

Commit 06f6815: the flow of f5 with each age macro one halo (5 um) clear of the ways, against the NW.b1 markers
of signoff-f4. Table B's age macro moved from y 517.86 to 521.64 um and table A's from 1,122.66 to 1,118.88 um.
After the tree: -1.25 ns (the same path family as f5, from ``host_table``; placement differs with the
macros).

The repair at global route stopped in the first ``repair_timing -setup``:

::

    [ERROR GRT-0267] Net net15979 has disconnected segments.
    [WARNING EST-0165] Exception during parasitic update: GRT-0267.
    Error: route.tcl, 125 GRT-0267

It stopped the same way with ``-skip_buffer_removal`` (0 buffers removed), so buffer removal is not the cause.
The flow's repairs at global route run between a finished global route and ``global_route -start_incremental``;
in a trial on the f6 tree database with each repair placed between ``-start_incremental`` and
``-end_incremental`` (the order that OpenROAD's incremental routing expects), the repair ran through, and the
incremental global route then ended with GRT-0116 (congestion) at the first ``-end_incremental``, which the
trial did not allow. Neither change is in the flow: the clearance and the NW.b1 markers stay open.
