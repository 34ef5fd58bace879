Found and full after READ, WRITE and FLUSH
==========================================

The *FDB interface* (Commands) gives found 0 for READ, WRITE and FLUSH, and full is 1 only for an INSERT that could
not place its key. Until commit aa32e76 the bench's reference model returned found and full of these three commands
as unknown, so STATUS bits 2 and 3 were never compared after them. A fault of ``rtl/fdb_select.sv`` line 965 that
stops WRITE and FLUSH from clearing the held answer (``&&`` in place of ``||``) leaves the answer of the last LOOKUP,
INSERT or DELETE in their response, and it passed every bench run. The fault is not among the 50 mutants of
sign-off's draw (``make mutants``, 30 over all modules and 20 in control logic).

Test
----

The model now expects found 0 and full 0 for READ, WRITE and FLUSH, which every host command of every run then
checks. Case answer-cleared, at the end of run ``host``, inserts 12 keys into an empty bucket pair and runs each of
the three commands right after a command that reported 1:

===================================  ==============================================
Command checked                      Command before it
===================================  ==============================================
WRITE of an empty word               INSERT of a 13th key, which reports full
WRITE of an empty word               LOOKUP of an inserted key, which reports found
READ of way 0 of bucket A            LOOKUP of an inserted key, which reports found
FLUSH of port 7                      INSERT of the 13th key, which reports full
FLUSH of port 7                      LOOKUP of a key inserted again, which reports found
===================================  ==============================================

The first FLUSH clears the 12 keys, and the case ends with an audit of all 13. It takes about 19,400 cycles of run
``host`` (from cycle 342,905 to 362,290 with seed 1).

Runs
----

The fault was applied by hand to a copy of ``rtl/`` in the build folder, and ``scripts/regress.py`` built both
copies with Verilator as ``make regress`` does. The RTL itself is unchanged.

===========================  =================  ===================  =============================================
Bench and RTL                Seeds              Passing              Failing runs
===========================  =================  ===================  =============================================
Commit d91da83, fault        1 to 3             33 of 33             none, so the fault survives
Commit aa32e76, RTL          1 to 20            220 of 220           none
Commit aa32e76, RTL          21 to 200          1,980 of 1,980       none
Commit aa32e76, fault        1 to 20            151 of 220           hazards 20, host 20, parity 20, queue 9
===========================  =================  ===================  =============================================

The first error of each failing run on the fault, with seed 1::

    ERROR [core cycle 43690] hazards: command 6 key 00000000000000: found 1, expected 0
    ERROR [core cycle 69495] host: command 2 key 00000000000000: found 1, expected 0
    ERROR [core cycle 9710] queue: command 2 key 00000000000000: found 1, expected 0
    ERROR [core cycle 20760] parity: command 2 key 00000000000000: found 1, expected 0

In every one of the 20 host seeds case answer-cleared reports all four of its WRITE and FLUSH checks, for example::

    ERROR [core cycle 344630] host: answer cleared: WRITE after an INSERT that reported full: found 0 full 1, expected 0 and 0
    ERROR [core cycle 344885] host: answer cleared: WRITE after a LOOKUP that reported found: found 1 full 0, expected 0 and 0
    ERROR [core cycle 353600] host: answer cleared: FLUSH after an INSERT that reported full: found 0 full 1, expected 0 and 0
    ERROR [core cycle 362105] host: answer cleared: FLUSH after a LOOKUP that reported found: found 1 full 0, expected 0 and 0

The fault leaves READ's answer as it is, since a READ loads its own answer, so the READ check passes on both
copies. ``make mutants`` on the new bench (run mutants-d1) passes the bench's 16 items and gives 29 of 30 and 18 of
20 with the same survivors (16, 94 and 108) and the same coverage, 99.651% of lines and 98.594% of branches.

Not checked
-----------

The interface leaves RESULT and DATA of WRITE and FLUSH undefined, and the fault also leaves the last answer's place
and data there, so no test reads them. The layout of release 1.2 and its sign-off runs used the bench of commit
adc4420. The new bench has not run in a full sign-off.
