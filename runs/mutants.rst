Mutants on the RTL of commit 3cf0fc4
====================================

The SEL-stage change of commit 3cf0fc4 moved the mutant draw onto new logic, and ``make mutants`` caught 23 of 30
mutants over all modules, under the bar of 26. Four bench cases written from the *FDB interface* followed:
carried-host-answer and carried-raw-write (run ``host``), crowded-queue (runs ``hazards``) and swept-other-way
(run ``aging``). They check only ports, registers and the reference model.

============================================  ==========================  ==========================
``make mutants``                              All modules (bar 26 of 30)  Control logic (bar 14 of 20)
============================================  ==========================  ==========================
Commit d646b4e (first freeze)                 27                          17
Commit 3cf0fc4, bench of the first freeze     23                          18
Commit 3329317 (CI of that commit)            28                          18
Commit b4b3da1 (bench of the seed fixes)      28                          18
============================================  ==========================  ==========================

Line coverage 99.65% and branch coverage 98.59% in the same CI run.

Survivors
---------

========  ======================================================  ==============================================
Mutant    Place and change                                        Reason it survives
========  ======================================================  ==============================================
16        ``rtl/fdb_pending.sv:953``, ``u_pending.freed_part_q``   The core reset is held for at least two
          never reset                                             ``clk_core`` edges by its synchronizer, and every
                                                                  entry's retire state is 0 while it is low, so
                                                                  the register loads 0 at the first edge. It can
                                                                  differ only with ``scan_mode`` high and a reset
                                                                  pulse with no clock edge, which the
                                                                  specification leaves undefined. Argued, not
                                                                  proved (sign-off's proof stopped undecided)
20        ``rtl/fdb_pending.sv:486``, ``key_hit[14]`` inverted     Reachable. Entry 14 must hold the station's
          in the logic of ``other_q``                             youngest entry when a raw write is taken, with
                                                                  15 source entries live. Bench trials with up to
                                                                  48 raw writes under a full queue filled entries
                                                                  0 to 13 only. Open
94        ``rtl/fdb_pending.sv:869``, ``apply_load[1]`` stuck at   The wrong static bit is written only when a raw
          1 in the logic of ``g_entry[1].static_q``               write takes entry 1's answer away, and the
                                                                  present bit is cleared in the same step, so the
                                                                  static bit is never read as an answer. Argued,
                                                                  not proved
108       ``rtl/fdb_pending.sv:835``, ``g_entry[18].place_b_q``    Reachable. Entry 18 holds a frame's entry only
          stuck at 0                                              while sweep or host entries occupy lower
                                                                  entries, so it needs heavy aging, a full queue
                                                                  and a raw write in table B together. No short
                                                                  bench case reaches it. Open
========  ======================================================  ==============================================

The hazards run with seed 3 (not one of the bench's runs) failed in deep-queue-reset on the frozen RTL of commit
d646b4e and on commit 3cf0fc4 alike, because the bench's model expected a station that the flush repeated after a
core reset may clear (*FDB design review*, row S-8). The model now accepts a station stored or cleared when a frame
accepted while the repeated flush runs puts it on the flushed port, and no other. Seed 3 passes on the frozen RTL
with one station so accepted. It is not a listed run, since sign-off takes at most 12 runs, and it runs with seeds
1 to 20 of every run in ``make regress``. With that bench and the fixes of the seed regression (commit b4b3da1),
the groups of ``make mutants`` give the same figures, coverage included, and the same four survivors.
