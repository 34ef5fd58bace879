Whole sign-off run on the routed layout
=======================================

Run signoff-f2: ``signoff run signoff/fdb.toml -D build=build/f2 --out build/f2/signoff``, both modes, on the
final database and GDS of route-f2 (RTL of commit e7bcb4d; flow of commit 94479ed through detailed routing; fix
and final stages of commit 3a0d3ad). Verdict: SIGNOFF FAIL. Every failed item now stands in
``signoff/pending``.

=================================================  ========  ==============================================
Checks                                             Result    Figure or cause
=================================================  ========  ==============================================
lock, design, bench, coverage, mutants, gatesim,   pass      bench 12 of 12; gatesim 24 of 24; coverage
size, equiv, structure, crossings, placement,                99.6% / 99.0%; mutants 27 of 30, 17 of 20
macros, grid                                                 (survivors in the mutants report)
sdc, constrained, exceptions, corners, power       pass      corners: the platform's extraction rules are
                                                             nominal, max and min RC are 1.12 and 0.88 of
                                                             its capacitance (signoff's note)
ir                                                 pass      static drop 0.07% on VDD and 0.06% on VSS, fed
                                                             at 1,128 and 1,081 points
slack                                              fail      func, slow: setup -1.145 ns (183 endpoints,
                                                             TNS -35.36 ns), recovery -0.391 ns (12
                                                             endpoints). func at typ and fast and every
                                                             shift corner meet setup; hold is met in every
                                                             mode and corner
electrical                                         fail      95 pins over the 1.2 ns slew limit at slow
                                                             (worst 2.36 ns), 2 over 300 fF
clocks                                             fail      2 clock pins over 150 ps at typ (277 ps)
routing, lvs, parasitics                           fail      111 clock nets open; Min_Area on Metal4 (65)
                                                             and Metal5 (133) on clock nets
antenna                                            fail      1 net at ratio 219.8 of 200
rtl                                                fail      371 registers and 120 SRAM inputs unproved:
                                                             the layout's RTL and synthesis are older than
                                                             the frozen RTL
drc                                                fail      M4.d 65 and M5.d 133 on the clock nets,
                                                             NW.b1 67 at the south edge of table B's
                                                             age macro (x 2,800 to 2,832 um)
=================================================  ========  ==============================================

Cause of the clock opens
------------------------

The routing check passed on the routed database before the fix stage (``signoff run --only routing,...`` on
``route/fdb_route``: no open, no rule broken). The fix stage then legalized with every cell free to move, and
of the nets whose cells moved the clock nets were not routed again in full. The fix stage now locks every
cell that the repair did not add or change; it has not yet run on a routed layout.

The project's own checks on the same final layout all pass: clock insertion 2.109 ns and skew 0.484 ns at the
slow corner (0.379 ns typ, 0.316 ns fast), clock pin slew 0.304 ns; hold buffers 1.07% of cell area (562
cells); utilization 52.3% of the core; scan shift through all 8 chains with no wrong bit (and each chain length
off by one failing, as it must); four-state reset run of 684 cycles with no unknown control output.
