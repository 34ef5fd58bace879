Flow and sign-off timing on one layout (build f5)
=================================================

Run signoff-f5 read setup at the slow corner as -1.228 ns on build f5, where the routed repair's own extraction
of the same layout had read -0.99 ns. The gap of 0.24 ns let the repairs stop short.

Cause
-----

Sign-off extracts once with the kit's rules and writes each corner's SPEF with a scaled capacitance unit:

::

    slow_1p08V_125C.spef   *C_UNIT 1.12 PF
    typ_1p20V_25C.spef     *C_UNIT 1 PF
    fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

It also sets every via to the kit's resistance (Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm). The flow
extracted at nominal capacitance and read that one SPEF at both of its corners, and its estimates before routing
took the platform's RC table, whose vias are 2 ohm. The platform's ``set_layer_rc -via`` also wrote the 2 ohm into
the database's cut layers, where a later extraction reads them.

Fix
---

``set_rc`` (``flow/setup.tcl``) now scales every layer and wire capacitance by 1.12 at the slow corner and 0.88
at the fast corner, and takes the via resistance from the kit's technology LEF, into the database's cut layers
too. ``read_corner_spef`` reads an extracted SPEF at each corner through a copy with sign-off's ``C_UNIT``. The
routed repair, the final stage, the clock-tree script and the views all read the corners so.

Figures on the same database (``build/f5/finish/fdb_final.odb``), setup WNS at the slow corner:

==============================================================  ===========
Timer, parasitics                                               WNS (ns)
==============================================================  ===========
Flow, its own nominal extraction (fix stage of build f5)        -0.99
Flow, its extraction read through the scaled copies             -1.434
Flow, sign-off's SPEF files                                     -1.434
Sign-off, run signoff-f5                                        -1.228
==============================================================  ===========

The flow's extraction now equals sign-off's to the picosecond on this path. The flow's timer still reads 0.21 ns
more than sign-off's on the worst path, with the same SPEF: the cell loads it computes are about 4% higher (the
launching register's output load is 41.0 fF in the flow and 39.5 fF in sign-off, 21.1 fF of it wire in both).
The flow reads the kit's Liberty files and sign-off reads the platform's copies, which differ (1,715,979 against
1,711,183 bytes at the slow corner, with the same input capacitance on the buffer above); which difference makes
the gap was not traced. It lies on the safe side, so the flow's repairs now keep a margin over sign-off rather
than falling 0.24 ns short. On run signoff-a1's final database the flow read -0.39 ns where sign-off read
-0.279 ns.
