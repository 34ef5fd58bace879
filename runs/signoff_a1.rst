Revision A closing run (signoff-a1)
===================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 35437d9 (RTL frozen at commit 3cf0fc4), with
an empty build folder, ``FLOW_CPUS=0-7`` and 8 threads. No stage was stamped by hand and no script was edited
while the run went on. The Makefile of that commit signs off revision A only; revision B's ECO ran afterwards on
this run's final database (``runs/eco_a1.rst``).

Stages
------

=========  ===========  ==================================================================
Stage      Run time     Setup at the slow corner in the flow's view
=========  ===========  ==================================================================
synth      28 s
place      323 s        +0.05 ns
scan       63 s
cts        138 s        +0.01 ns; 56 leaf buffers for far registers
route      3,687 s      -0.62 ns at global route, 0.00 ns after the repair there;
                        global route overflow 0 after each of its four routes; 0 markers
fix        2,978 s      -0.68 ns extracted, +0.004 ns after the repair, -0.39 ns at the end;
                        one slew round (7 cells), two antenna rounds, no open net, 0 markers
finish     106 s        GDS of 347 cells
=========  ===========  ==================================================================

Sign-off
--------

SIGNOFF FAIL. The checks that failed, with the lines of the report:

::

    OPEN  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.27887 ns (at least 0),
          u_select.cmp_match_pick[16]$_DFF_P_/Q to u_select.carry_present_q$_DFF_P_/D;
          2 of 13542 endpoints miss, by 0.2884 ns in all
    FAIL  electrical   17 of 20 items passed
          fail slew/func/slow_1p08V_125C: 18 pins over; worst _38899_/A2 1.772 ns (at most 1.2)
    FAIL  clocks       16 of 17 items passed
          fail pending/slew/*: nothing fails under the pending row fdb:clocks:slew/*: remove the row

The electrical, clocks and drc checks also failed on the rows of run signoff-f5 that this run made stale
(capacitance, clock pin slew, NW.b1); those rows are removed. The kit's deck on the GDS found no marker:

::

    FAIL  drc          3 of 4 items passed, 2953 s
          fail pending/rule/NW.b1: nothing fails under the pending row fdb:drc:rule/NW.b1: remove the row
    figures: ... drc_violations 0, router_violations 0, die_area_um2=5.5298e+06, die_aspect_ratio=1.5923

With table B's age macro 5.22 um above way 2 of strip B, the 67 NW.b1 markers of runs signoff-f4 and
signoff-f5 are gone.

Worst path (``timing/func/slow_1p08V_125C/setup.rpt``), the data part:

::

     4  130.94  0.4304  0.6747  2.6141 ^ u_select.cmp_match_pick[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     2   71.22  0.1469  0.3925  3.0065 ^ fanout12063/X (sg13g2_buf_4)
     8  206.55  0.6568  0.6234  3.6300 ^ fanout16285/X (sg13g2_buf_2)
     7  120.03  0.7615  0.8224  4.4524 ^ fanout12062/X (sg13g2_buf_1)
     8  228.95  0.4637  0.6648  5.1172 v _37327_/Y (sg13g2_inv_4)
     ...
     1   43.67  0.8134  0.8048  7.9141 v _48810_/Y (sg13g2_nand4_1)
     1   53.81  0.7648  0.6997  9.0103 ^ _48811_/Y (sg13g2_nor4_2)
                                  9.4692 v u_select.carry_present_q$_DFF_P_/D
                                 -0.2789   slack (VIOLATED)

A buf_1 and a buf_2 in the fanout tree of the one-hot match pick take 1.45 ns. The routed repair ended at
+0.004 ns in the flow's view, and routing its 840 nets again took that back. Slews over the limit
(``max_slew.rpt``), by net:

::

    _38899_/A2                        1.772   u_table_a.rdata[243]$_DFF_P_/SCD   1.619
    _50845_/B1                        1.642   u_table_a.rdata[242]$_DFF_P_/Q     1.619
    _50773_/A1                        1.641   u_table_a.rdata[246]$_DFF_P_/SCD   1.357
    _50188_/A                         1.633   u_table_a.rdata[245]$_DFF_P_/Q     1.357
    wire9330/A                        1.276   _59980_/Y                          1.260
    wire9345/A                        1.248   _59864_/Y                          1.236

The slew round found 14 violations in its own view, inserted 1 buffer and resized 5 cells, and routed 24 nets
again; the outputs of ``u_table_a.rdata[242]`` and ``rdata[245]`` still drive 1.62 and 1.36 ns. The new nets of
a round have no parasitics until the next extraction, so one round does not see what it leaves.

Passing, with figures: placement (utilization 52.55%), grid, antenna (0 nets), routing (no open net, no marker,
4.89 m of wire), parasitics, lvs (11 of 11), ir (0.056% static drop, 0.668 mV), power (86.3 mW at typical, 23.9 mW
in the macros), corners, equiv, rtl, gatesim (24 of 24), bench (16 of 16), coverage, mutants, crossings,
constrained, exceptions, sdc, size, structure, macros, goals (die 5,529,800 um2, aspect 1.592). The record check
wrote 17 figures to ``runs/signoff.csv``.

Own checks (``make own-checks`` in the same run), all passing: clock insertion 2.232 ns and skew 0.423 / 0.331 /
0.277 ns at slow / typ / fast, worst clock pin slew 118 ps slow and 83 ps typ (``hsh_key[40]``); hold buffers
1.17% of cell area; utilization 52.55% of the core; scan shift through all 8 chains; four-state reset.

Against run signoff-f5
----------------------

==================================  =======================  =======================
Figure                              signoff-f5               signoff-a1
==================================  =======================  =======================
Setup WNS / TNS, func slow          -1.228 / -37.23 ns       -0.279 / -0.288 ns
Failing setup endpoints             154                      2
Hold WNS, func slow / typ / fast    +0.242 / +0.106 / +0.019 +0.196 / +0.112 / +0.054
Pins over 1.2 ns slew, slow         40 (worst 2.0 ns)        18 (worst 1.772 ns)
Pins over their capacitance limit   1                        0
DRC markers (kit deck)              67 (NW.b1)               0
Clock pin slew, typical             152.25 ps (1 pin over)   83 ps
Clock skew, slow                    0.375 ns                 0.423 ns
==================================  =======================  =======================

The skew rose with the 56 leaf buffers for far registers, which add one buffer to those sinks only.

A fix after the run
-------------------

A trial on this run's final database (not part of the run): one more round of the routed repair that only sizes
gates and adds hold buffers, after a fresh extraction, changed 69 cells, routed 196 nets again with 0 markers, and
took the flow's view of setup from -0.39 to -0.03 ns with hold met. The 18 slew pins stayed. The routed repair
now ends with that round, and repeats its slew round while misses remain (commit after this record); neither has
run in a whole sign-off yet.
