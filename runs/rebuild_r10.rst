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

The ECO of revision B on that database (``make eco``, 4,656 s) took the steps of ECO run eco-a10 in the release's
closing run: 527 cells and 1,083 nets in round 1, 91 and 185 in round 2, 25 and 52 in round 3. Sign-off's timing
of it (``signoff run signoff/fdb_revb.toml --only timing``) gives setup +0.09264 ns and hold +0.057295 ns, the
release's +0.093 and +0.057 ns. ``scripts/stage_md5.sh`` on the rebuild gives::

    MD5 7d49452f7cf94bb397be2ff979bc717e synth build/fdb/synth/fdb_synth.v
    MD5 cfd2db062abca60ee3699d87e20c9312 floorplan build/fdb/floorplan/fdb_floorplan.odb
    MD5 8ca61832d99cb6f0fce51b741aa2465b pdn build/fdb/pdn/fdb_pdn.odb
    MD5 fd4c59933a16a2d0a56e665e6bfd0e88 place build/fdb/place/fdb_global.odb
    MD5 6c55abbcdc53fcd9f8b902bd832c965f place build/fdb/place/fdb_placed.odb
    MD5 166f1bfcf72247f980f386a1e6b2e90f scan build/fdb/scan/fdb_scan.odb
    MD5 36fe86bb95ce241a233061b82f3da386 cts build/fdb/cts/fdb_cts.odb
    MD5 e94ac4882f0641983d554a3cfa683654 route build/fdb/route/fdb_groute.odb
    MD5 740839cdb12c5253de6ad09a6b952fc6 route build/fdb/route/fdb_groute_repaired.odb
    MD5 3b9cfc5ebf9de52314d6fbfb03157658 route build/fdb/route/fdb_route.odb
    MD5 9bdc9f88ea23d1107eb12bdd6706b20a fix build/fdb/fix/fdb_fix.odb
    MD5 9bdc9f88ea23d1107eb12bdd6706b20a finish build/fdb/finish/fdb_final.odb
    MD5 5754c9b0096dc883c62485167042e9e2 finish build/fdb/finish/fdb_final.gds
    MD5 8fcb275cb1d0a1fe86b1f3b03e679929 finish build/fdb/finish/fdb_final.v
    MD5 b06d9061c92c1eef804ca4b84c6df207 finish build/fdb/finish/fdb_final.spef
    MD5 7c8e8218b7647c91c7e26a8d755cbbed finish build/fdb/finish/fdb_final.spef (without *DATE)
    MD5 7d45ca75fa23bc41bc5e97ecaee57de4 finish build/fdb/finish/fdb_final_slow.spef
    MD5 12870df1aaf2f0b316446095316f3e42 finish build/fdb/finish/fdb_final_slow.spef (without *DATE)
    MD5 b8c446ffc317203d455a2d6a98a5d465 finish build/fdb/finish/fdb_final_fast.spef
    MD5 54b6cb4efa1a8b5dc8edfcda51d84170 finish build/fdb/finish/fdb_final_fast.spef (without *DATE)
    MD5 57d736a09e78c18c896564c817aba614 eco build/fdb_revb/eco/fdb_revb_final.odb
    MD5 63201745cbe6ed039d8cb3fddee48188 eco build/fdb_revb/eco/fdb_revb_final.gds
    MD5 19f9bd8970e26fcb7a1a0cd525b0a56c eco build/fdb_revb/eco/fdb_revb_final.v
    MD5 37f45411f3b67efa3d4aec5ed0261427 eco build/fdb_revb/eco/fdb_revb_final.spef
    MD5 b85ec8769416a5bd33bf319db74c8653 eco build/fdb_revb/eco/fdb_revb_final.spef (without *DATE)
    MD5 9f3c0e2d29a39f1410b5fdbe33dd209f eco build/fdb_revb/eco/fdb_revb_final_slow.spef
    MD5 83e9507dfc141223cb526d3a55599eb4 eco build/fdb_revb/eco/fdb_revb_final_slow.spef (without *DATE)
    MD5 2bcae5776905c13266ef513088f8424c eco build/fdb_revb/eco/fdb_revb_final_fast.spef
    MD5 77b957678ff8103456f60b100a9dcf7b eco build/fdb_revb/eco/fdb_revb_final_fast.spef (without *DATE)
    MD5 PASS

The GDS sums carry the dates that the stream wrote at the time (see below), so they identify this build only.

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
  (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-FMA,-AVX2,-AVX512F``, which makes the maths library take its baseline code
  paths).

A third run of the fix stage (rebuild-r10-nofma), from the same copy on cores 8 to 14, had glibc use none of FMA,
AVX2 and AVX-512 for the whole stage. Its log matches rebuild-r10's line for line through the repair, slew and
sizing rounds, with the same counts, up to the incremental global route after the sizing round, whose guides then
differ::

    rebuild-r10        [INFO DRT-0157] Number of guides:     416697
    rebuild-r10-nofma  [INFO DRT-0157] Number of guides:     416692

It wrote another database, ``de8e12941be581e9e574f1c8722d7cc7``, with -0.04 ns in the flow's view against
-0.06 ns, and again the same counts in every round, as the other machine's rebuild showed. The fix stage therefore
follows the arithmetic paths that the host's processor offers the libraries: the same binaries and inputs give
another result when the maths library takes other code paths. That setting did not give the other machine's
database either, so which path that machine took is not known here, and without its logs or its processor's
features the step where the two first part cannot be found.

The flow is left as it is. Telling glibc to use only the baseline paths would make hosts agree only where they
differ in what glibc dispatches on, which the run above does not show for the other machine, and it would change
the layout of both revisions away from release 1.0's. The flow repeats exactly on one machine, which the first two
runs show, and a release is identified by the MD5 sums of its own build.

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

Revision A with the flow of release 1.1 (rebuild-r11)
-----------------------------------------------------

A clean clone of commit 81ed1a7 (the fix stage without congestion reports, the GDS without dates) ran ``make
finish FLOW_CPUS=8-14`` on a copy of rebuild-r10's stages through routing, whose inputs are unchanged, so only the
fix and finish stages ran. Its log is rebuild-r10's line for line but for times, and its databases are the same::

    MD5 9bdc9f88ea23d1107eb12bdd6706b20a fix build/fdb/fix/fdb_fix.odb
    MD5 9bdc9f88ea23d1107eb12bdd6706b20a finish build/fdb/finish/fdb_final.odb
    MD5 8fcb275cb1d0a1fe86b1f3b03e679929 finish build/fdb/finish/fdb_final.v
    MD5 6986a46ae48683c80e840e285851f622 finish build/fdb/finish/fdb_final.gds

Streaming the same DEF again gave the same GDS sum, ``6986a46ae48683c80e840e285851f622``, which now identifies
revision A's layout on this machine. Revision A's layout is therefore unchanged by the flow of release 1.1 on this
machine; the closing run of release 1.1 from an empty build folder is still to show it over every stage.
