First detailed route
===================

Run route-f2: the flow of commit 94479ed on the RTL of commit e7bcb4d, on the floorplan of
``runs/floorplan_routing.rst``, 8 threads.

Global and detailed routing
---------------------------

The tree database routed globally with no overflow after 10 of 30 rounds (73 s)::

    Total          3369444        702409           20.85%             0 /  0 /  0
    FLOW global route overflow: 0

The route stage put 1,796 antenna diodes beside the SRAMs' pins before global routing (the SRAM abstracts
carry no antenna areas), and the router's own repair found no antenna violation at global route. Detailed
routing took 53 minutes of the stage's 3,198 s and ended clean::

    iteration   0       1       2       3     4    5 to 7
    violations  42,105  14,371  13,323  959   10   2, 2, 0
    FLOW detailed route markers: 0

check_antennas then found 58 nets over the ratio (60 pins), for example ``_00045_`` on Metal3 at
``u_pending.key_same_q[4]`` (254 against 200).

Timing once routed
------------------

Extracted with the platform's rules, both corners read from the same SPEF:

=======================  ===============  ===============
                         Setup, slow      Hold
=======================  ===============  ===============
After the tree (cts-f2)  -0.08 ns         0.00 ns
Routed (route-f2)        -1.96 ns, TNS    -0.14 ns, TNS
                         -88.7 ns         -1.4 ns
=======================  ===============  ===============

The worst path, ``u_table_a.adr_way[1]`` to ``cmp_word_a[26]``, ends in an ``o21ai_1`` that drives 0.24 pF
with a 3.64 ns slew (2.76 ns in one gate), and ``u_host_cdc.state[0]`` to ``u_pending.key_same_q[4]`` passes
an ``xnor2_1``, a ``nand4_1`` and a ``nor4_2`` each driving 0.08 to 0.09 pF. These nets run between the middle
band and the channels, and once routed they go round the ways through the gaps, far longer than the
placement estimate that the repairs after the tree used. The hold misses are scan shift paths (``SCD``) into
pending-queue key registers at the fast corner.

Fix
---

* The route stage now repairs slew, setup and hold with global-route parasitics, which see the detours,
  and routes the changed nets again before detailed routing. Tried on the tree database of cts-f2 at 4
  threads: from -1.28 ns (TNS -30.6 ns) and hold -0.39 ns at global route to 0.00 ns setup and hold.
* A fix stage repairs the routed layout with extracted parasitics (sizing, hold buffers), routes the
  changed nets again and mends antenna violations with diodes, one round of detailed routing each.
  There the repair cannot rebuffer (RSZ-0075), and removing buffers breaks the incremental global route
  (GRT-0703), so it only sizes gates, swaps pins and adds hold buffers.
* The capture registers that placement fixes beside the SRAM pins are released before these repairs:
  sized up while fixed, 54 of them overlapped their neighbours and the legalizer stopped (DPL-0033).
* The first runs of the fix stage stopped in detailed routing on non-orthogonal wires (DRT-1010, 110 of
  them): extraction in the same session had rewritten the router's patches, and the nets on pin-swapped
  cells kept wires to their old pins. Extraction now runs in a session of its own (``flow/extract.tcl``),
  and a cell whose pins changed nets counts as changed.

Global route on the frozen RTL
------------------------------

On the tree database of the frozen RTL (commit d646b4e) the first global route ended with 3 overflows on
Metal5 (adjustment 0.15), then 2 (one on Metal3, one on Metal5, both horizontal in channel B at x 1,433 um)
with Metal5 at 0.1. Global routes of that database alone: Metal3 0.3 needed 28 rounds to reach no overflow,
Metal3 0.25 needed 12. The flow now offers Metal2 0.4, Metal3 0.25, Metal4 0.15 and Metal5 0.1.
