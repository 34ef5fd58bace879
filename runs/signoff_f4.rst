Whole sign-off run on the layout of the frozen RTL
==================================================

Run signoff-f4: ``make BUILD=build/f4 signoff``, that is every stage to GDS, the project's own checks, then
``signoff run signoff/fdb.toml -D build=build/f4 --out build/f4/signoff``, both modes. The layout is route-f4:
the frozen RTL of commit d646b4e through the flow of commit 77bfaa2 (synthesis to the final stage; the fix and
final stages are those that run signoff-f2 described as not yet proven). Verdict: SIGNOFF FAIL, 20 checks
passing. The run took 51 minutes for the kit's DRC deck and about 64 minutes in all.

=================================================  ========  ==============================================
Checks                                             Result    Figure or cause
=================================================  ========  ==============================================
lock, design, size, structure, placement, bench,   pass      bench 16 of 16 items; coverage and mutants as
crossings, grid, corners, equiv, macros,                     in CI; equiv 6 of 6 (6 of 22,044 compare
coverage, constrained, sdc, exceptions, ir,                  points rest on 20,000 random cycles, signoff's
power                                                        note)
ir                                                 pass      static drop 0.065% on VSS, 0.0495% on VDD
slack                                              fail      func, slow: setup -1.372 ns, 212 of 13,072
                                                             endpoints, TNS -62.78 ns; recovery +2.645 ns.
                                                             func typ +2.125 ns, fast +3.001 ns; shift slow
                                                             +6.506 ns. Hold met everywhere: func slow
                                                             +0.175, typ +0.074, fast +0.020 ns; shift slow
                                                             +0.252, typ +0.121, fast +0.042 ns
electrical                                         open      115 pins over the 1.2 ns slew limit at slow
                                                             (worst 2.147 ns at u_pending.g_entry[17].key_q
                                                             [47]), 12 at typ; 2 pins over 300 fF (331 fF)
clocks                                             open      1 clock pin over 150 ps at typ (152.8 ps)
routing, lvs, parasitics                           open      113 clock nets open; Min_Area on Metal4 (63)
                                                             and Metal5 (160), on the same clock nets
drc                                                open      M4.d 63, M5.d 160, NW.b1 67
antenna                                            fail      0 nets break a rule; the check fails only on
                                                             its pending row, which is now removed
rtl                                                fail      every register and SRAM input proved; fails
                                                             only on its two pending rows, now removed
record                                             open      runs/signoff.csv not yet written
=================================================  ========  ==============================================

The project's own checks on the same final layout all pass: clock insertion 2.062 ns and skew 0.367 ns at the
slow corner (0.295 ns typ, 0.264 ns fast), clock pin slew 0.175 ns; hold buffers 1.10% of cell area (586 cells);
utilization 52.38% of the core (25.05% of the core outside the macros); scan shift through all 8 chains, 6,005
flops, with no wrong bit (each chain length off by one fails, as it must); four-state reset run of 684 cycles
with no unknown control output.

What the run showed
-------------------

Setup. The worst path (u_host_cdc.state[1] to hsh_key[29], 73 levels) runs through 48 ``rebuffer`` cells in
series, each driving one pin, all within a few microns: a delay line that ``repair_timing`` built after the
tree. The final database held four such lines (50, 48, 37 and 27 cells) and 189 line cells in all. On the tree
database of this build, removing the single-load series alone took setup from -1.44 to -0.69 ns with
placement parasitics; removing every chained rebuffer cell, as the flow did before, took TNS from -24 to -101
ns, since it also stripped buffers that split real loads. The flow now removes the delay lines after each
setup repair that can buffer (after the tree and at global route) and repairs again with sizing only
(``remove_delay_lines`` in ``flow/setup.tcl``). Build f5 with that change: -0.543 ns after the tree, against
-1.430 ns in f4.

Clock opens. Locking the unchanged cells in the routed repair did not remove the opens: 113 clock nets with
the trunk's non-default rule are open, and none of their cells changed (each net's pins, masters and places
are the same in the routed and the repaired databases). Extraction of the routed database before the repair
shows every net whole; after it, 113 are in pieces. The incremental detailed route rips up and routes again
neighbouring nets, and the clock nets with the non-default rule come back with segments missing (for
clknet_leaf_0_clk_core, the Metal5 piece from x 1,146.36 to 1,176.00 um at y 986.16 um is gone) and with no
router marker. Trials on this layout:

- Destroying the 113 open nets' wires and routing them again incrementally: the 113 came back whole, and 9
  other clock nets with the rule, whole before, were open.
- The same on those 9: they came back whole, and 77 others were open.

So a net that the incremental route routes from scratch comes back whole, and one that it only disturbs may
not. The fix stage now destroys the wires of every net with the clock rule before each incremental detailed
route, and then extracts the result in a session of its own and routes again any net that
``scripts/spef_opens.py`` finds in pieces (see ``flow/fix.tcl``).

NW.b1. The 67 markers are 1.66 um wide PWell stripes from y 370.5 to 516.4 um, inside way 2 of strip B where
table B's age macro stands over it (x 2,541 to 2,904 um). That macro stood 1.44 um above the way; table A's,
3.25 um below its way, has no marker. Keeping each age macro one halo (5 um) clear of the ways was tried in
build f6 and stopped the route stage (``runs/route_f5_f6.rst``); the markers stay open.

Stale pending rows. The antenna, recovery and rtl rows of the earlier run no longer fail, and signoff fails a
row under which nothing fails; they are removed.
