Revision B ECO on build f5
==========================

Run eco-f5: ``make eco BUILD=/var/cache/fdb-build/f5 ECO_BUILD=build/f5_revb FLOW_CPUS=8-11 FLOW_THREADS=4
ECO_ROUNDS=1`` from commit 333b32b, on revision A's final database of build f5 (frozen RTL d646b4e, flow of
commit 79e7344), read in place and not written. Revision B tightens the hold uncertainty from 40 to 60 ps in
both modes and the max transition on data nets from 1.2 to 0.8 ns. One round was run (the stage's default is
two). The repair and legalization passed their checks, but detailed routing stayed at 29 markers from its
twelfth to its seventeenth iteration, and the run was stopped there, 83 minutes in, before it wrote a database.
There is therefore no revision B layout yet, and no figure after the ECO.

Before the ECO
--------------

The stage's own extraction of build f5 (technology LEF cut resistances, capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast one) is byte for byte sign-off's SPEF of run signoff-f5 at each corner, the date
line aside. Timed in the stage's own sessions under revision B's constraints, revision A's layout has:

==========================================  ==============  ==============
Revision A's layout, revision B's SDC       func            shift
==========================================  ==============  ==============
Setup, slow                                 -1.435 ns (281) +6.535 ns
Setup, fast                                 +2.876 ns       +7.464 ns
Hold, slow                                  +0.199 ns       +0.223 ns
Hold, fast                                  -0.021 ns (5)   -0.013 ns (4)
Pins over 0.8 ns, slow                      3,112           3,112
Pins over 0.8 ns, fast                      0               0
Capacitance or fanout misses, slow          4               4
==========================================  ==============  ==============

Sign-off itself, on the same layout under revision B's configuration (run signoff-revb-before: the ECO folder
linked to build f5's final database, ``signoff run signoff/fdb_revb.toml -D build=/var/cache/fdb-build/f5
-D eco_build=build/revb_before --only timing``), reads:

==========================================  ===============  ===============
Sign-off, revision A's layout, revision B   func             shift
==========================================  ===============  ===============
Hold, slow                                  +0.222 ns        +0.271 ns
Hold, typical                               +0.086 ns        +0.118 ns
Hold, fast                                  -0.001 ns (1)    +0.016 ns
Setup, slow                                 -1.228 ns (154)  +6.544 ns
Pins over 0.8 ns, slow                      2,730            2,730
Pins over 0.8 ns, typical                   17               17
Pins over 300 fF, slow                      1                1
==========================================  ===============  ===============

The only hold miss is ``u_table_a.adr_data[7]`` to ``u_table_a.u_way[0].u_ram.u_ram/A_DIN[7]``. The flow
reads setup 0.21 ns worse than sign-off, fast hold 20 ps worse and 382 more slew pins on the same parasitics.
The two read different Liberty files (the flow the kit's, with the SRAMs' fast view at -55 C, sign-off the
platform's copies); which file makes the difference was not traced.

The repair
----------

repair_design found 1,151 nets over the slew limit (with a 10% margin), 4 over the fanout limit and 1 over the
capacitance limit; it resized 473 cells and inserted 660 buffers in 949 nets. repair_timing -hold, with scan_en
left free so that shift paths are repaired too, found 170 endpoints under the 50 ps margin and inserted 107
buffers. Its worst endpoint, ``u_table_b.u_way[4].u_ram.u_ram/A_DIN[57]`` at -0.304 ns, had +0.05 ns before
the slew repair (a separate session on the same parasitics, scan_en free), whose new nets are timed without
parasitics (EST-0027) until the next extraction.

Registers, clock gates, macros, every cell on a clock net and the pins were unchanged after legalization, which
placed only the 767 new and 473 resized cells (1,240, largest displacement 112.7 um, HPWL +0.06%). At most 473
of revision A's 50,427 cells (0.94%) can therefore have moved, against the 3% allowed; eco_moved.py was not run,
since no database was written.

Trials
------

- The first trial set dont_touch on the registers. The resizer then could not buffer in front of a register's
  data pin (ODB-1211) and stopped (RSZ-3006). Registers and clock gates are now kept by barring their masters
  (set_dont_use), and the stage checks every frozen cell after legalization.
- The second destroyed every net of a cell whose pins changed, as the routed repair does: a load that moved to
  a new buffer's net also lost its output's wires, 5,673 nets in all. Its incremental global route had not
  ended after 20 minutes and was stopped. Only nets whose pins changed or moved are now routed again (2,511).
- The third's incremental global route, at the default 50 congestion iterations, was still maze routing after
  30 minutes and had dropped the trunk rule of 22 clock nets to reduce congestion (GRT-0273). It was stopped,
  and the stage's incremental global routes now stop after ``ECO_CONGESTION_ITERATIONS`` (10) with the overflow
  allowed (GRT-0115), which detailed routing takes.

Routing
-------

The round routed again 2,511 nets whose pins changed or moved and the 522 nets with the trunk rule. The
incremental global route stopped after its 10 iterations with congestion left (GRT-0115, in about 6 minutes).
Detailed routing on 4 threads then went from 31,729 markers after its first pass to 562 after the fourth and
29 after the twelfth, where it stayed until the run was stopped during the eighteenth:

=========  ========  =========  ========  =========  ========
Iteration  Markers   Iteration  Markers   Iteration  Markers
=========  ========  =========  ========  =========  ========
0          31,729    6          53        12         29
1          6,039     7          52        13         29
2          5,573     8          52        14         29
3          562       9          33        15         29
4          189       10         33        16         29
5          71        11         29
=========  ========  =========  ========  =========  ========

For comparison, the routed repair of build f5 (512 cells changed, 1,205 nets and the trunk nets routed again,
8 threads) began at 13,385 markers and ended at none. The router writes its marker list only when it ends, so
where the 29 lie was not read.

Run time: 6 minutes to extract, time both modes and repair, 6 for the incremental global route and 71 in
detailed routing on 4 threads, until it was stopped.

Open
----

- The round does not route clean. The 29 markers were not read (the router lists them only when it ends). A
  separate session that repeated the round up to its global route (same commit, ``-verbose`` added, stopped
  there) read 814 overflowing gcell edges spread over Metal1 to Metal5, at most 2 tracks over on any edge, for
  the 1,740 nets that the global router counts as changed; 856 of the 1,240 new and resized cells lie more than
  120 um from any macro. Where the overflow lies was not mapped; which nets the 29 markers sit on is the next
  thing to read, from a run that lets the router end.
- With no database, hold after the ECO, slew after the ECO, setup after the ECO, cells moved, the antenna and
  open-net rounds, fill, the GDS, ``make own-checks-revb`` and sign-off's timing and layout groups on revision B
  were not run. signoff-revb-before above is sign-off's reading of revision A's layout only.
- The flow times slew and setup more pessimistically than sign-off on byte-identical parasitics (3,112 against
  2,730 slew pins, -1.435 against -1.228 ns), which costs the ECO buffers that sign-off does not ask for.
