Floorplan for routing
=====================

The first floorplan (350 um west column, 40 um gaps between ways, age macros at x 1,000 in the middle band)
overflowed at global routing in every layer setting tried (see the first global route record). This record
finds the cause on the current RTL and the floorplan that routes.

How it was judged
-----------------

Each variant was built from the same netlist (commit 01f1e21 RTL, PENDING_DEPTH 19) through placement, and
its placed database was routed globally with the flow's layer adjustments (Metal2 0.4, Metal3 0.3, Metal4 and
Metal5 0.15) and one round of overflow removal, so that the variants compare at equal effort. The router's
congestion report was binned by 40 um and laid over the macro outlines to see where the overflow lies.

Cause
-----

On the tree database of the first floorplan the router's final report read::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          444930        137112           30.82%             1 /  8 / 3378
    Metal4          615431        113626           18.46%             1 /  9 / 9555
    Metal5          665975        184842           27.76%            10 /  1 / 5803
    Total          2879776        713826           24.79%            24 / 20 / 21007

The block used a quarter of its routing resource, but the overflow sat in two places:

* Vertical overflow over the inner row of ways of each strip (strip A's lower row, strip B's upper row),
  along its whole length. The table's interface (about 140 bits in and 110 out per table) and the repeaters
  and hold cells of the SRAM buses run between the middle band and the channel. The SRAMs block Metal1 to
  Metal4 and leave only Metal5, which runs across, so a wire can pass a row only in the 40 um gaps (30 um
  inside the halos) or the west column. The router crossed the macros rather than detour several hundred um.
* Horizontal overflow over and along the pin edges of the two age macros, which stood in the middle of the
  band where the pending queue and SEL are densest, so every wire along the band there had Metal5 alone.

Variants
--------

All on a core re-derived from the measured cell area (2,947.2 x 1,840.86 um, see the floorplan section of the
specification), with a 300 um west column and 120 um gaps.

=======================  ==================  =========================================================
Age macros               Overflow, 1 round   Where
=======================  ==================  =========================================================
First floorplan          11,663              as above (Metal4 7,176, Metal2 2,487, Metal5 1,270)
x 1,000 (v1)             15,317              the age macros now stand below the first gap and close it
West end, x 300 (v3)     8,245               vertical over the inner rows (Metal4 6,013, Metal2 2,155)
East end, x 2,520 (v2)   4,108               vertical over the middle way of each inner row only
                                             (Metal4 2,951, Metal2 1,074); no horizontal overflow
=======================  ==================  =========================================================

With the flow's 30 rounds, v2's placed database routed globally with no overflow on any layer after 13 rounds
(81 s, 5.03 m of wire)::

    Metal2          515633        130046           25.22%             0 /  0 /  0
    Metal4          711712         70464            9.90%             0 /  0 /  0
    Total          3388226        579824           17.11%             0 /  0 /  0

Fix
---

``flow/config.mk``: CORE_WIDTH 2947.2, CORE_ROWS 487, WEST_COLUMN 300, WAY_GAP 120, AGE_X 2520. The gaps keep
no cell rows. The age macros face the band from its east end, clear of the queue and of both gaps.

Not checked here
----------------

Routability at other seeds or thread counts, and the vertical margin left at the middle ways once the tree and
the hold cells are in; the tree database's global route gives that (see ``runs/runs.csv``).
