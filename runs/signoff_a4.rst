Release 1.1: closing run, release runs and hand-off (signoff-a4)
================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record FLOW_CPUS=0-7 ECO_CPUS=8-14`` from a clean clone of commit 3c7c84c, with
an empty build folder, started after every script of the release was committed. No script changed and the clone
did not move while it ran. Revision A's stages and sign-off ran on cores 0 to 7, revision B's ECO and sign-off on
cores 8 to 14. The RTL is that of the freeze at commit 3cf0fc4.

Revision A
----------

=========  ===========  ==================================================================
Stage      Run time     Result
=========  ===========  ==================================================================
synth      36 s         36,571 cells
place      327 s        0 electrical violations
scan       72 s         8 chains, 6,240 flops
cts        147 s        setup +0.005 ns after the repair in the flow's view
route      4,146 s      global route overflow 0 after each of its routes; 0 markers
fix        4,930 s      repair round: 9 driver buffers, 315 cells, 880 nets routed again; 11 slew and load
                        misses after it; one slew round (9 cells, 24 nets) left 0; sizing round (55 cells,
                        141 nets); two antenna rounds; no open net; 0 markers
finish     144 s        GDS of 347 cells
=========  ===========  ==================================================================

Every stage's output is byte for byte that of run rebuild-r10 (see Stage outputs), so revision A is release 1.0's
layout, and the fix stage's rounds changed the same counts of cells and nets as in that run and in signoff-a3.

**SIGNOFF PASS fdb: 28 passed**; not applicable: lock, frozen, rebuilt, levels, faults, record. The lock check
found no lock folder beside the clone, which lay outside the project's work area, so it compared nothing; the
release runs below compared it. The record check wrote the figures to ``runs/signoff.csv``, which came out
unchanged, since they equal signoff-a3's. The drc check (the kit's deck, 862 rules) took 3,096 s.

=================================  ===============  ===============  ===============
Slack (ns)                         slow             typ              fast
=================================  ===============  ===============  ===============
Setup, func                        +0.050362        +2.088           +2.972
Hold, func                         +0.196           +0.112           +0.048741
Setup, shift                       +6.261           +6.975           +7.371
Hold, shift                        +0.301           +0.159           +0.071
=================================  ===============  ===============  ===============

- Electrical: 0 pins over the slew limit (1.2 ns) at any corner, worst 1.080 ns at slow (``_39092_/C1``); 0 over
  capacitance (worst 23.05 fF); 0 over fanout.
- drc 0 markers; lvs 11 of 11 (228,744 instances, 48,285 nets, 197 ports); antenna 0 nets; routing 0 of 47,723
  nets open; ir 0.056% (0.668 mV); power 86.35 mW at typical; die 5,529,794 um2, aspect 1.592.
- Own checks, all passing: clock insertion 2.238 ns at slow, skew 0.423 ns; hold buffers 647 cells, 1.19% (10,397 of
  873,189 um2); utilization 52.56%; scan shift through all 8 chains with no wrong bit; four-state reset with no
  unknown control output.

Every figure equals signoff-a3's.

Revision B
----------

ECO run eco-a11, the ECO stage of this run (6,713 s on cores 8 to 14, beside revision A's sign-off and density
run), took the steps of eco-a10 in signoff-a3 and of rebuild-r10's ECO: 527 cells and 1,083 nets in round 1, 91 and
185 in round 2, 25 and 52 in round 3, with 5, 8 and 3 driver buffers. In the stage's own view, setup ``func`` at
slow read -0.133, -0.028 and -0.058 ns on one endpoint after the three rounds, against -0.057 ns for revision A's
database under revision B's constraints, and every round's detailed route ended at 0 markers. Its database is
rebuild-r10's byte for byte. ``scripts/eco_moved.py`` counts 499 cells added, 158 resized, 94 moved (0.191% of
49,297) and none removed.

**SIGNOFF PASS fdb_revb: 29 passed**; not applicable: lock, rebuilt, levels, faults, record, for the same reasons
as revision A's. The drc check (862 rules) took 3,393 s. The record wrote revision B's figures to
``runs/signoff.csv``, which again came out unchanged.

=================================  ===============  ===============  ===============
Slack with 60 ps hold (ns)         slow             typ              fast
=================================  ===============  ===============  ===============
Setup, func                        +0.09264         +2.089           +2.975
Hold, func                         +0.229           +0.126           +0.057295
Setup, shift                       +6.576           +7.154           +7.466
Hold, shift                        +0.301           +0.159           +0.074
=================================  ===============  ===============  ===============

- Electrical at revision B's 0.8 ns: 0 pins over at any corner, worst 0.785 ns at slow
  (``u_table_a.cmp_key[19]/D``); 0 over capacitance (worst 23.37 fF); 0 over fanout.
- frozen 6 of 6: logic, ports, pins, pin order, outline and clock tree unchanged.
- drc 0 markers; lvs 11 of 11 (228,853 instances, 48,763 nets, 197 ports); antenna 0 nets; routing 0 of 48,201
  nets open; ir 0.056% (0.667 mV); power 86.65 mW at typical; goals 8 of 8.
- Own checks, all passing: clock insertion 2.224 ns at slow, skew 0.400 ns; hold buffers 797 cells, 1.45%
  (12,748 of 880,635 um2); utilization 52.69%; scan shift through all 8 chains with no wrong bit; four-state
  reset; moved cells 0.191%.

Every figure equals signoff-a3's.

Stage outputs
-------------

``make md5`` on the closing run's build (run md5-a4). The third column is run rebuild-r10 on this machine, which
rebuilt release 1.0 with its sign-off figures to the last digit, and the fourth the rebuild of release 1.0 on
another machine of the same kind, as reported with it.

=========================================================  ==================================  ==================================  ==================================
File                                                       signoff-a4                          rebuild-r10                         Other machine
=========================================================  ==================================  ==================================  ==================================
``fdb/synth/fdb_synth.v``                                  7d49452f7cf94bb397be2ff979bc717e    same                                same
``fdb/floorplan/fdb_floorplan.odb``                        cfd2db062abca60ee3699d87e20c9312    same                                same
``fdb/pdn/fdb_pdn.odb``                                    8ca61832d99cb6f0fce51b741aa2465b    same                                same
``fdb/place/fdb_global.odb``                               fd4c59933a16a2d0a56e665e6bfd0e88    same                                not reported
``fdb/place/fdb_placed.odb``                               6c55abbcdc53fcd9f8b902bd832c965f    same                                same
``fdb/scan/fdb_scan.odb``                                  166f1bfcf72247f980f386a1e6b2e90f    same                                same
``fdb/cts/fdb_cts.odb``                                    36fe86bb95ce241a233061b82f3da386    same                                same
``fdb/route/fdb_groute.odb``                               e94ac4882f0641983d554a3cfa683654    same                                same
``fdb/route/fdb_groute_repaired.odb``                      740839cdb12c5253de6ad09a6b952fc6    same                                same
``fdb/route/fdb_route.odb``                                3b9cfc5ebf9de52314d6fbfb03157658    same                                same
``fdb/fix/fdb_fix.odb``                                    9bdc9f88ea23d1107eb12bdd6706b20a    same                                68242ad3f8c8015b68939b627a8ac995
``fdb/finish/fdb_final.odb``                               9bdc9f88ea23d1107eb12bdd6706b20a    same                                68242ad3f8c8015b68939b627a8ac995
``fdb/finish/fdb_final.gds``                               6986a46ae48683c80e840e285851f622    5754c9b0096dc883c62485167042e9e2    9d3b9cedf905f24a37ac64efa6e78622
``fdb/finish/fdb_final.v``                                 8fcb275cb1d0a1fe86b1f3b03e679929    same                                not reported
``fdb/finish/fdb_final.spef``                              1aadecddd3f9cd9875a8d8b03975fc8d    b06d9061c92c1eef804ca4b84c6df207    not reported
``fdb/finish/fdb_final.spef (without *DATE)``              7c8e8218b7647c91c7e26a8d755cbbed    same                                not reported
``fdb/finish/fdb_final_slow.spef``                         dfebb5d34e1997f48f42d5e39881d859    7d45ca75fa23bc41bc5e97ecaee57de4    not reported
``fdb/finish/fdb_final_slow.spef (without *DATE)``         12870df1aaf2f0b316446095316f3e42    same                                not reported
``fdb/finish/fdb_final_fast.spef``                         a14664a950b6ca2192f46fd0d836ea5d    b8c446ffc317203d455a2d6a98a5d465    not reported
``fdb/finish/fdb_final_fast.spef (without *DATE)``         54b6cb4efa1a8b5dc8edfcda51d84170    same                                not reported
``fdb_revb/eco/fdb_revb_final.odb``                        57d736a09e78c18c896564c817aba614    same                                not reported
``fdb_revb/eco/fdb_revb_final.gds``                        d08f7d4d39e2a66dd7e3680cb26968c9    63201745cbe6ed039d8cb3fddee48188    not reported
``fdb_revb/eco/fdb_revb_final.v``                          19f9bd8970e26fcb7a1a0cd525b0a56c    same                                not reported
``fdb_revb/eco/fdb_revb_final.spef``                       553806a91afb69fecfedd2b8ddbdc480    37f45411f3b67efa3d4aec5ed0261427    not reported
``fdb_revb/eco/fdb_revb_final.spef (without *DATE)``       b85ec8769416a5bd33bf319db74c8653    same                                not reported
``fdb_revb/eco/fdb_revb_final_slow.spef``                  83e783d2b425eda7cdb212e70ad9bb3e    9f3c0e2d29a39f1410b5fdbe33dd209f    not reported
``fdb_revb/eco/fdb_revb_final_slow.spef (without *DATE)``  83e9507dfc141223cb526d3a55599eb4    same                                not reported
``fdb_revb/eco/fdb_revb_final_fast.spef``                  4125eb55fc7300110465f57109711e0f    2bcae5776905c13266ef513088f8424c    not reported
``fdb_revb/eco/fdb_revb_final_fast.spef (without *DATE)``  77b957678ff8103456f60b100a9dcf7b    same                                not reported
=========================================================  ==================================  ==================================  ==================================

Every stage's output equals rebuild-r10's, and every stage through routing equals the other machine's. The first
that differs from the other machine's is the fix stage (``runs/rebuild_r10.rst``). The GDS files of rebuild-r10 and
of the other machine were written with dates, so their sums differ from this run's; run rebuild-r11 streamed
revision A's database again without dates and gave ``6986a46ae48683c80e840e285851f622``, this run's sum. A SPEF
differs from rebuild-r10's only in its ``*DATE`` line. Revision A's database, ``9bdc9f88ea23d1107eb12bdd6706b20a``,
is release 1.0's as rebuilt here, and revision B's, ``57d736a09e78c18c896564c817aba614``, is release 1.0's ECO as
rebuilt here.

Release runs (release-a4, release-b4)
-------------------------------------

The closing run's clone lay outside the project's work area, so its lock check found no lock folder to compare. The
release runs ran in a clean checkout of commit 3c7c84c beside the lock, with the closing run's build folder linked
in as ``build``. The closing run's ``--record`` had left ``runs/signoff.csv`` unchanged, so commit 3c7c84c is release
1.1. Revision A's release run ran on cores 4 to 7 beside revision B's ECO (23 minutes), and revision B's on cores 4
to 7 beside revision B's closing sign-off (27 minutes).

- ``signoff run signoff/fdb.toml --release -D build=build/fdb --out build/fdb/release``: **SIGNOFF PASS fdb: 30
  passed**; not applicable: frozen, rebuilt, levels, faults. lock 2 of 2; record 19 of 19 against
  ``runs/signoff.csv``; drc 1,313 s.
- ``signoff run signoff/fdb_revb.toml --release -D build=build/fdb -D eco_build=build/fdb_revb --out
  build/fdb_revb/release``: **SIGNOFF PASS fdb_revb: 31 passed**; not applicable: rebuilt, levels, faults. lock 1
  of 1; frozen 6 of 6; record 20 of 20; drc 1,216 s.

Every slack, electrical figure and check count of both reports equals the closing run's and release 1.0's. The drc
check ran 590 of the deck's rules in the release runs ("the kit's extra rules were not run: this is a release of
over 10,000 cells") and 862 in the closing run, and checked density in neither ("density was not checked").

Views, density and excerpts
---------------------------

``make views FLOW_CPUS=0-7`` in the closing run's clone after the run, with no stage run again (run views-a4, about
4 minutes): for each revision the GDS, abstract LEF, Liberty at slow, typical and fast (each corner in a session of
its own), netlist, SPEF of each corner and the SDC of each mode. The GDS in the views are the files whose sums are
given above, and the two abstracts are the same file.

``make density-a`` and ``make density-b`` (runs density-a4a and density-a4b, cores 0 to 3, four threads) measured
each revision's GDS with the kit's density deck in its runner's density mode. Both are unfilled, every metal lies
under its global minimum, and no window or layer lies over a maximum. Every figure equals that of the same runs on
rebuild-r10's GDS (integration notes, Fill and density). ``make excerpts EXCERPTS_RUN=signoff-a4`` wrote
``runs/timing_excerpts.rst`` from this run's sign-off reports, whose content equals that of the excerpts from
rebuild-r10 apart from the run's name and report folders.

Not checked
-----------

- The closing run's lock check compared nothing (no lock folder beside its clone); the release runs compared it.
- The drc check judged no density, and in the release runs left out the kit's extra rules. Density was measured
  outside sign-off (``make density``) and is no verdict.
- A rebuild on another machine was not repeated for release 1.1. The other machine's figures in the MD5 table are
  those reported with its rebuild of release 1.0.
- The seed regression on this release's bench found case expiry-write failing on 11 of seeds 1 to 200 of run queue,
  a bench fault fixed after the release in commit 2c4bced (``runs/regress_seeds.rst``). The bench's own runs, which
  sign-off runs, pass.
