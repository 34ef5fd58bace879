Whole sign-off run on build f5
==============================

Run signoff-f5: every stage of ``make BUILD=build/f5 signoff`` to GDS from a checkout of commit 79e7344 (frozen
RTL d646b4e; the current flow is the same), then the project's own checks (``make own-checks``) and
``signoff run signoff/fdb.toml -D build=build/f5 --out build/f5/signoff --record`` side by side, both modes;
``make views`` beside them. Verdict: SIGNOFF FAIL, 22 checks passing; slack, clocks and electrical open (on their
pending rows); routing, lvs, parasitics, drc and record failed on pending rows of signoff-f4 that this run made
stale (the opens and Min_Area markers they listed are gone), and drc on NW.b1 as well. The whole run took 47
minutes, the kit's DRC deck most of it. The route stage's stamp was set after a script error that
followed its last command (``runs/route_f5_f6.rst``).

=================================================  ========  ==============================================
Checks                                             Result    Figure or cause
=================================================  ========  ==============================================
lock, design, size, structure, placement, bench,   pass      bench 16 of 16 items; gatesim 24 of 24; equiv
crossings, antenna, grid, corners, equiv, macros,            6 of 6; rtl: every register and SRAM input
coverage, mutants, gatesim, power, ir, rtl,                  proved; antenna: 0 nets
constrained, sdc, exceptions, goals
ir                                                 pass      static drop 0.0505% on VDD, 0.065% on VSS
slack                                              open      func, slow: setup -1.228 ns, 154 of 13,072
                                                             endpoints, TNS -37.23 ns. func typ +2.073 ns,
                                                             fast +2.950 ns; shift slow +6.544, typ +7.133,
                                                             fast +7.469 ns. Hold: func slow +0.242, typ
                                                             +0.106, fast +0.019 ns; shift slow +0.291, typ
                                                             +0.138, fast +0.036 ns. Recovery func slow
                                                             +3.146 ns
electrical                                         open      40 pins over the 1.2 ns slew limit at slow
                                                             (worst 2.0 ns at _59764_/A), none at typ; 1 pin
                                                             over 300 fF (311 fF)
clocks                                             open      1 clock pin over 150 ps at typ (152.25 ps)
routing, lvs, parasitics                           stale     no open net, no rule broken, every net
                                                             extracted whole; failed only on pending rows
drc                                                fail      NW.b1 67; M4.d and M5.d 0 (failed on their
                                                             pending rows)
record                                             stale     runs/signoff.csv written by this run
=================================================  ========  ==============================================

Against signoff-f4:

- Opens: 0, from 113. The routed repair routed the 520 nets with the trunk rule from scratch in each of its
  three incremental routes (the repair and two antenna rounds), and its own extraction then found no open net.
  Routing, LVS and parasitics pass but for their pending rows, which this run made stale; the Min_Area markers
  (M4.d 63, M5.d 160) went with the opens.
- Setup at the slow corner: -1.228 ns, TNS -37.23 ns (154 endpoints), from -1.372 ns and -62.78 ns. The worst
  family now runs from ``host_table`` through the pending queue's wait logic to the request registers (about 48
  levels). The flow's own extraction read -0.99 ns on the same database; sign-off's extraction and corners read
  0.24 ns more.
- Slew: 40 pins over 1.2 ns at the slow corner (worst 2.0 ns), from 115; 1 pin over 300 fF, from 2.
- Antenna: 0 nets after two diode rounds in the routed repair.

Own checks on the final layout, all passing: clock insertion 2.145 ns and skew 0.375 ns at the slow corner
(0.300 ns typ, 0.255 ns fast), clock pin slew 0.174 ns; hold buffers 1.43% of cell area; utilization 52.44% of
the core (25.14% outside the macros); scan shift through all 8 chains, 6,005 flops, no wrong bit, and each
chain length off by one failing, as it must; four-state reset run of 684 cycles with no unknown control output.

``make views`` wrote the GDS, netlist, SPEF and SDC, the LEF abstract, and one Liberty model for each corner,
each corner in a session of its own, into ``build/f5/views``.

Check of the pending rows (run signoff-f5-check): ``signoff run signoff/fdb.toml --only
routing,parasitics,slack,electrical,clocks,record -D build=build/f5`` on the same layout with the new
``signoff/pending``: routing, parasitics and record pass (record compares ``runs/signoff.csv``, 5 of 5 items);
slack, clocks and electrical are open on their rows. SIGNOFF PARTIAL, as --only gives. lvs and drc were not run
again (47 minutes); their stale rows are removed.
