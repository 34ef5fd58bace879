Seed regression of the bench
============================

``make regress`` builds the bench once with Verilator, the kit's SRAM models and the clock gate's model, then runs
each run of the bench with every seed of ``REGRESS_SEEDS`` (default 1 to 20), one simulation a core of
``REGRESS_CPUS`` (default 0 to 3). It prints a line as each simulation ends and writes the table of run, seed,
result and cycles or first error line to ``build/regress/summary.txt``. A failing seed fails the target. It is not
a CI step. All eleven runs draw from the seed, since the driver draws tags and the idle request fields in every
cycle, so all eleven are run.

The first full regression ran on commit b4b3da1, with the RTL frozen at commit 3cf0fc4::

    make regress REGRESS_CPUS=8-11

It ended with::

    REGRESS [220/220] handshake seed 20: PASS, 175835 cycles (1.1 s)
    220 of 220 simulations pass
    REGRESS PASS, table in build/regress/summary.txt

Seeds 21 to 200 ran on the same commit with the script itself, ending with "1980 of 1980 simulations pass"::

    python3 scripts/regress.py --cpus 8-11 --seeds 21-200 --out build/regress-wide

=============  =================  ==================  ========================
Run            Seeds 1 to 20      Seeds 21 to 200     Core cycles, seeds 1-20
=============  =================  ==================  ========================
``smoke``      20 pass            180 pass            16,875 to 16,890
``workload``   20 pass            180 pass            17,715
``vectors``    20 pass            180 pass            2,590
``hazards``    20 pass            180 pass            129,650 to 131,110
``host``       20 pass            180 pass            342,205 to 343,040
``aging``      20 pass            180 pass            156,605 to 157,745
``queue``      20 pass            180 pass            24,740 to 24,865
``credits``    20 pass            180 pass            16,595 to 18,485
``parity``     20 pass            180 pass            43,115 to 43,475
``resets``     20 pass            180 pass            11,605
``handshake``  20 pass            180 pass            175,835
=============  =================  ==================  ========================

The bench cases rotation-write (run ``hazards``) and expiry-write (run ``queue``) came after that regression, with
the mutant cases (``runs/mutants_cases.rst``). The regression on commit 3c7c84c, the bench of release 1.1, found
``queue`` failing in expiry-write on 2 of seeds 1 to 20 and 9 of seeds 21 to 200. Commit 2c4bced fixes the case,
and seeds 1 to 200 of every run pass on it::

    python3 scripts/regress.py --cpus 8-14 --seeds 1-200 --out build/regress

Failures and their causes
-------------------------

Every failure found lay in the bench. None is left, so no seed is listed as a miss.

``queue`` seeds 13, 18, 45, 52, 90, 99, 118, 122, 164, 173 and 188
  ``queue: expiry write: 17 learns after 16 raw writes of the station's way``. Case expiry-write learns its station
  before it turns aging on and first sends the station's frames two sweep periods later. Where the station's bucket
  in table A lies in the sweep's first 12 steps or so (bucket 7 with seed 13, bucket 10 with seed 18, 27 and up in
  every passing seed of 1 to 20), the sweep's third visit comes before the first frame refreshes it, so the
  station expires and its first frame learns it again, as the *FDB block specification* (Aging) allows. The case
  now draws that bucket from index 32 on. Commit 2c4bced.

``hazards`` seeds 3, 9, 14 and 20
  The model expected a station that the FLUSH repeated after a core reset may clear (*FDB design review*, row
  S-8). Fixed in commits a170bea and b4b3da1 (run record *Hazards run with seed 3*).

``aging`` seeds 3, 6 and 12 (39 of seeds 1 to 300 before the fix)
  ``bench plan: no bucket for swept-other-way trial 5`` and ``... for review case 1 trial 25``. The plan of
  swept-other-way walked 80 buckets from a point of the sweep that depends on the seed. When the walk crossed buckets
  448 to 511, which hold the run's own background stations, it ran out of tries. Review case 1 met 60 buckets whose
  write slots matched only at buckets that earlier trials had taken. Swept-other-way now searches a whole turn and
  keeps its writes 400 cycles apart, because a bucket found past the turn took another trial's slot in seed 177.
  Review case 1 searches 150 buckets. Seeds 1 to 600 of ``aging`` passed with that change. Commit 8ff7b0f.

``queue`` seed 87
  ``tag ab6 (accepted cycle 10211, destination 038e749987e3ca): hit port 4, expected miss``. Case DR-6 deleted a
  station whose aging probe was queued. The model applies a host command when its data word is written (cycle
  10,205), and the probe accepted 6 cycles later found the station, which the specification allows since the
  delete had not yet reached the table. The deletes now pick stations with no test frame waiting, and the raw writes
  leave alone a way whose station has one. Commit 0391ebe.

``handshake`` seed 79
  ``ring reset -2 cycles before the init walk ended: key 06a05ad5e881f1 with a new half inserted``. The next key of
  case model-ring-reset-during-request had the same top word (``a05a``) as the old key, so the "mixed" key with the
  new top word was the old key itself, which the insert had stored. The next key is now drawn again until every
  written word differs. Commit 5f99a30.

Before and after
----------------

============================  ==============  ==============  ====================================================
Bench                         Seeds           Passing         Failing
============================  ==============  ==============  ====================================================
Commit 0fecb74, before        1 to 20         213 of 220      ``hazards`` 3, 9, 14, 20, ``aging`` 3, 6, 12
Commit 8ff7b0f                21 to 100       878 of 880      ``queue`` 87, ``handshake`` 79
Commit b4b3da1                1 to 20         220 of 220      none
Commit b4b3da1                21 to 200       1,980 of 1,980  none
Commit 3c7c84c, release 1.1   1 to 20         218 of 220      ``queue`` 13, 18
Commit 3c7c84c, release 1.1   21 to 200       1,971 of 1,980  ``queue`` 45, 52, 90, 99, 118, 122, 164, 173, 188
Commit 2c4bced                1 to 200        2,200 of 2,200  none
============================  ==============  ==============  ====================================================

Sign-off's bench, coverage and mutants on commit 2c4bced (``signoff run signoff/fdb.toml --only
lock,design,bench,coverage,mutants``, run mutants-b2) give 16 of 16 bench items, 99.651% and 98.594%, and 29 of 30
and 18 of 20 with survivors 16, 94 and 108, the figures of release 1.1's bench.

Sign-off's own bench and mutants on commit b4b3da1 (``signoff run signoff/fdb.toml --only
lock,design,bench,coverage,mutants``) give the figures of before: 16 of 16 bench items, line and branch coverage
99.65% and 98.59%, and 28 of 30 mutants over all modules and 18 of 20 in control logic, with the same four survivors.

Not checked
-----------

* The regression runs the RTL in Verilator only, with one start (``+verilator+seed+1``) and no gate-level run.
* ``handshake`` takes the same number of cycles with every seed, since its timing is fixed and the seed changes its
  keys only.
* The raw writes of DR-6 in ``queue`` got the same guard as its deletes, although no seed failed on them.
* The lock group of sign-off found no lock beside the checkout that ran it and reported "not applicable".
