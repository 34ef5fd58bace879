Hazards run with seed 3
=======================

The bench run ``hazards`` with ``+seed=3`` failed in case deep-queue-reset on the frozen RTL (*FDB design review*,
row S-8). In the second trial of that case a core reset falls while a FLUSH of port 4 runs. The ring's request is
still high, so after the init walk the core runs the FLUSH again on the cleared table, as Resets in the *FDB block
specification* requires. A frame from station X on port 4, presented across the reset, is accepted in the first
ready cycle and learns X. The repeated flush reaches X's bucket later and clears it. The bench's model was off for
that command and still expected X on port 4 when the audit looked it up::

    ERROR [core cycle 94370] hazards: tag d05 (accepted cycle 94363, destination 0ad646146ed4b1): miss, expected hit 4
    ERROR [core cycle 94413] hazards: tag d1a (accepted cycle 94406, destination 0ad646146ed4b1): miss, expected hit 4

Fix
---

A frame accepted while the repeated command runs may be learned before or after the command reaches its bucket,
so the bench now accepts either outcome for the stations that such a frame puts on a flushed port, and for no
others. The RTL is unchanged.

* The drive notes every COMMAND write that the node takes, with the flush operand then staged in ENTRY. A STATUS
  read that shows the command done, or a ring reset, which clears the request, ends the note.
* A core reset that falls while a FLUSH is noted opens a window in the model. The window ends when STATUS shows the
  repeated command done.
* A frame accepted in the window that learns or moves a dynamic station onto a port that the flush clears (port 4
  here, every port for a flush-all) marks the station's way as possibly empty, as the model already does for an
  uncertain learn. Its lookups then accept a hit on its port or a miss, a host command on it takes found as
  unknown, and its first frame after the window makes it certain again.
* Stations learned on other ports, stations learned outside the window and static entries are compared as before.

Each window and each run report the stations so accepted. Seed 3 after the fix, on commit b4b3da1::

    FLUSH of port 4 repeated after a core reset, done by cycle 94355, stations learned on port 4 while it ran: 1
    FLUSH repeats after core resets 3, stations accepted stored or cleared 1 (0 hits, 2 misses)
    BENCH PASS

============================  ======================  ===================================
``hazards``, seeds 1 to 20    Passing seeds           Stations accepted either way
============================  ======================  ===================================
Bench of commit 0fecb74       16 (3, 9, 14, 20 fail)  none, the model expects them
Bench of commit b4b3da1       20                      one each in seeds 3, 9, 14 and 20
============================  ======================  ===================================

Bad inputs
----------

The narrowed comparison was run on deliberately wrong copies in the build folder, never in ``rtl/``, with the
bench of commit b4b3da1 and ``hazards`` seeds 1 to 20.

=====================================================================  =============  ================================
Copy                                                                   Passing seeds  First error
=====================================================================  =============  ================================
Model whose window names port 5 for the flush of port 4                16             seed 3 as before the fix
RTL whose first command after a core reset flushes every port          2 (3 and 9)    seed 1, miss of a station
                                                                                      expected on port 2
The same RTL, model accepting every station learned in the window      20             none
=====================================================================  =============  ================================

With the RTL copy, the crossing frame of each trial learns its station on some port other than 4 in 18 of the 20
seeds, and the repeated flush clears it. Only the filter on the flushed port catches that, since a window that let
every station go either way passes all 20 seeds.

Not checked
-----------

* Only a repeated FLUSH opens a window. A core reset can also repeat an INSERT, DELETE or WRITE, which change one
  key. The run that resets the core under an INSERT (``handshake``, case review-5) applies it to the model itself.
* The window closes at the STATUS read that shows the command done, up to one ring access after its true end. A
  frame accepted in those cycles would also be accepted either way. In deep-queue-reset no frame is queued then.
* A ring reset during a repeated flush would keep the window open until STATUS next reads done. No run does that.
* ``+test=hazards +seed=3`` is not listed among the bench's runs. With it the design check of sign-off fails
  ("fail bench/runs: 13 runs (at most 12)"), so the seed runs in ``make regress`` instead.
