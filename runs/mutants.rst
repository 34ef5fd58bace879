Mutants on the RTL of commit 3cf0fc4
====================================

The SEL-stage change of commit 3cf0fc4 moved the mutant draw onto new logic, and ``make mutants`` caught 23 of 30
mutants over all modules, under the bar of 26. Four bench cases written from the *FDB interface* followed:
carried-host-answer and carried-raw-write (run ``host``), crowded-queue (runs ``hazards``) and swept-other-way
(run ``aging``). They check only ports, registers and the reference model. Two more cases for the survivors that
need a full queue followed, rotation-write (runs ``hazards``) and expiry-write (run ``queue``). The first catches
mutant 20.

============================================  ==========================  ==========================
``make mutants``                              All modules (bar 26 of 30)  Control logic (bar 14 of 20)
============================================  ==========================  ==========================
Commit d646b4e (first freeze)                 27                          17
Commit 3cf0fc4, bench of the first freeze     23                          18
Commit 3329317 (CI of that commit)            28                          18
Commit b4b3da1 (bench of the seed fixes)      28                          18
Commit e328294 (run signoff-mutants)          29                          18
Commit 30a994a, hazards seed 3 for seed 7     29                          18
Commit 2c4bced, expiry-write's bucket draw    29                          18
Commit ca1db7e, RTL of cfcf9e0 and its case   29                          18
Commit aa32e76, case answer-cleared           29                          18
Commit 3084a97, case answer-zero              29                          18
============================================  ==========================  ==========================

Line coverage 99.65% and branch coverage 98.59% in the CI run of commit 3329317, and the same (99.651% and
98.594%) in run signoff-mutants. That run is ``signoff run signoff/fdb.toml --only
lock,design,bench,coverage,mutants --out build/signoff-mutants``, as ``make mutants`` runs it, on the bench of
commit e328294. The lock check was not applicable there, because no lock folder stood beside the checkout that ran it.
The cases and runs behind its row are recorded in ``runs/mutants_cases.rst``. The same command on commit 30a994a,
whose bench runs hazards with seed 3 in place of seed 7 (run mutants-b1, with the lock compared), gave 29 and 18
with the same coverage and the same three survivors, mutant 20 caught by run ``hazards``. Run mutants-b2 on commit
2c4bced, which fixes case expiry-write's draw (``runs/regress_seeds.rst``), gave the same figures, with no lock folder
beside its checkout. ``make mutants`` on commit ca1db7e (run mutants-c1, lock compared), whose RTL counts a frame's
parity errors in one cycle and whose run ``parity`` adds case counters-whole-frame (``runs/counters_split.rst``),
gave 29 and 18 with the same coverage and the same survivors. No mutant of the draw lies in the changed logic.
``make mutants`` on commit aa32e76 (run mutants-d1, lock compared), whose model checks found and full of READ, WRITE
and FLUSH and whose run ``host`` adds case answer-cleared (``runs/answer_cleared.rst``), gave the same figures.
``make mutants`` on commit 3084a97 (run mutants-e1, lock compared), whose bench compares every response field that
the interface fixes after every command and whose run ``host`` adds case answer-zero (``runs/answer_zero.rst``),
gave the same figures.

Survivors
---------

========  ======================================================  ==============================================
Mutant    Place and change                                        Verdict and reason
========  ======================================================  ==============================================
16        ``rtl/fdb_pending.sv:953``, ``u_pending.freed_part_q``   Survives in sign-off's count, whose own proof
          never reset                                             stopped undecided. Proved at the ports of
                                                                  ``fdb_pending`` by ``make formal-mutants``: an
                                                                  induction over every matched point and a check
                                                                  of the first 8 cycles from the reset. The
                                                                  register loads 0 at the first edge of a reset
                                                                  held for two edges
20        ``rtl/fdb_pending.sv:486``, ``key_hit[14]`` inverted     Caught by case rotation-write in run
          in the logic of ``other_q``                             ``hazards`` (and in ``hazards +seed=7`` while
                                                                  that was a run), which counts 28 learns for
                                                                  32 raw writes
94        ``rtl/fdb_pending.sv:869``, ``apply_load[1]`` stuck at   Survives. The wrong static bit is written only
          1 in the logic of ``g_entry[1].static_q``               when a raw write takes entry 1's answer away,
                                                                  and the present bit is cleared in the same
                                                                  step, so the static bit is never read as an
                                                                  answer. A write that entry 1 still holds puts
                                                                  the bit into the way that the raw write then
                                                                  overwrites, and every lookup of that way in
                                                                  between counts as a miss. Argued, not proved:
                                                                  the unit's own outputs differ, so only a proof
                                                                  at the top's ports could settle it
108       ``rtl/fdb_pending.sv:835``, ``g_entry[18].place_b_q``    Survives. Only a frame or keyed host entry in
          stuck at 0                                              entry 18 reads the bit, and neither takes entry
                                                                  18: the intake holds at most 16 entries with
                                                                  its reservations, host commands hold at most
                                                                  two entries, expiries take the highest free
                                                                  entry and at most two lie below a free entry
                                                                  18. Case expiry-write (run ``queue``) reached
                                                                  entry 12, and traced runs reached entry 15.
                                                                  Argued, not proved (``runs/mutants_cases.rst``,
                                                                  Reach of entry 18)
========  ======================================================  ==============================================

The hazards run with seed 3 failed in deep-queue-reset on the frozen RTL of commit d646b4e and on commit 3cf0fc4
alike, because the bench's model expected a station that the flush repeated after a core reset may clear (*FDB
design review*, row S-8). The model now accepts a station stored or cleared when a frame accepted while the repeated
flush runs puts it on the flushed port, and no other. Seed 3 passes on the frozen RTL with one station so accepted.
It is one of the bench's runs from commit 2786d8a on, in place of seed 7, since sign-off takes at most 12 runs, and
seeds 1 to 20 of every run, seed 7 among them, run in ``make regress``.
