Rebuilds of release 1.0 (rebuild-r10)
=====================================

A rebuild of release 1.0 on another machine of the same kind, from a clean checkout of commit 0fecb74 with
``make -j2 signoff FLOW_CPUS=0-7 ECO_CPUS=8-14``, passed sign-off for revision A but gave a layout that differs from
the release's: setup ``func`` slow +0.069 ns against +0.050 ns, hold ``shift`` slow +0.296 ns against +0.301 ns,
4,883,468 um of wire and 86.356 mW, with the same cell area (873,189 um2), placed cells (49,283) and other slacks.
Its fix stage changed the same numbers of cells and nets in each round (315 and 880, 9 and 24, 55 and 141) as the
release's. That rebuild's MD5 sums of each stage's output were given with it.

The release build's folder no longer exists, and release 1.0 recorded no MD5 sums. Run rebuild-r10 therefore
rebuilt the same commit here: a clean clone of commit 0fecb74, whose flow, scripts, constraints and RTL are those of
commit 60b84fb on which closing run signoff-a3 ran, with ``make finish FLOW_CPUS=0-7`` into an empty build folder,
then ``make eco`` and ``signoff run signoff/fdb.toml --only timing``. Sign-off's timing of that build gives setup
``func`` slow +0.050362 ns and hold +0.048741 ns, the release's figures to the last digit that the release records,
so this build stands for the release's layout on this machine.

Stage outputs
-------------

==================================  ================================  ================================
File                                Other machine (as reported)       This machine, rebuild-r10
==================================  ================================  ================================
``synth/fdb_synth.v``               7d49452f7cf94bb397be2ff979bc717e  7d49452f7cf94bb397be2ff979bc717e
``floorplan/fdb_floorplan.odb``     cfd2db062abca60ee3699d87e20c9312  cfd2db062abca60ee3699d87e20c9312
``pdn/fdb_pdn.odb``                 8ca61832d99cb6f0fce51b741aa2465b  8ca61832d99cb6f0fce51b741aa2465b
``place/fdb_placed.odb``            6c55abbcdc53fcd9f8b902bd832c965f  6c55abbcdc53fcd9f8b902bd832c965f
``scan/fdb_scan.odb``               166f1bfcf72247f980f386a1e6b2e90f  166f1bfcf72247f980f386a1e6b2e90f
``cts/fdb_cts.odb``                 36fe86bb95ce241a233061b82f3da386  36fe86bb95ce241a233061b82f3da386
``route/fdb_groute.odb``            e94ac4882f0641983d554a3cfa683654  e94ac4882f0641983d554a3cfa683654
``route/fdb_groute_repaired.odb``   740839cdb12c5253de6ad09a6b952fc6  740839cdb12c5253de6ad09a6b952fc6
``route/fdb_route.odb``             3b9cfc5ebf9de52314d6fbfb03157658  3b9cfc5ebf9de52314d6fbfb03157658
``fix/fdb_fix.odb``                 68242ad3f8c8015b68939b627a8ac995  **9bdc9f88ea23d1107eb12bdd6706b20a**
``finish/fdb_final.odb``            68242ad3f8c8015b68939b627a8ac995  **9bdc9f88ea23d1107eb12bdd6706b20a**
==================================  ================================  ================================

The first stage whose output differs is the fix stage, the repair of the routed layout on extracted parasitics.
Every stage before it, the route stage with its three global routes, its repairs at global route and its detailed
route on 8 threads among them, gave the same bytes on both machines, although the route stage took 7,153 s there
and 4,078 s here.

Cause
-----

The fix stage was run a second time here (run rebuild-r10b) from a copy of rebuild-r10's route stage, on cores 8
to 14 in place of 0 to 7, still with 8 threads, beside other runs, so that its threads were scheduled otherwise. It
took 4,213 s against 3,847 s and wrote the same database, ``9bdc9f88ea23d1107eb12bdd6706b20a``. Its log is line
for line that of rebuild-r10 but for times. This rules out, on this machine, the causes that change from run to
run:

- The flow has no time limit or wall-clock budget in any step (no step reads the time), and run time did not
  change the result.
- Thread scheduling and the order of walks over unordered containers did not change it either, with another core
  set, another load and another run time.
- The extraction of the routed layout, the fix stage's first step, gives the same SPEF here in every run (without
  its ``*DATE`` line), and the same with glibc told to use none of FMA, AVX2 and AVX-512
  (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-FMA,-AVX2,-AVX512F``, which selects other code paths in the maths library).

What is left is the host: the same binaries and inputs gave another result on another machine. The fix stage is the
first that times the layout on extracted parasitics and repairs by slack, where a difference in the last bit of a
delay can choose another cell or another buffer place, and the counts of its rounds then stay the same while the
cells differ. Without that machine's logs, the step where the two first part cannot be found from here, and the
flow cannot make two hosts agree. The flow repeats exactly on one machine, which the two runs above show.

What a rebuild reproduces
-------------------------

- On this machine: every stage byte for byte, and so sign-off's figures.
- On the other machine of this kind: synthesis through the route stage byte for byte. From the fix stage on, a
  layout that passes sign-off with figures within a few hundredths of a nanosecond and a few microwatts of the
  release's (above), and a revision B that follows from it.
- The GDS handed off is the one written by the release's closing run, identified by its MD5 sum in the release's run
  record. A rebuild elsewhere that gives other sums is another layout, to be signed off as such.

Changes to the flow
-------------------

- The GDS is written without the dates that KLayout puts into the library and cell records by default, so that one
  layout gives one file (``scripts/stream_gds.py``). Release 1.0's GDS carries dates, so its sum differs from run to
  run.
- ``make md5`` (``scripts/stage_md5.sh``) lists the MD5 sum of every stage's output and of each revision's GDS,
  netlist and SPEF. The SPEF writer puts the date into the header, so each SPEF gets a second sum without its
  ``*DATE`` line. The release record of every release gives this list.
