run,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,utilization_pct,cells,record,note
synth-1,synth,,,,,,,,36510,synth_first.rst,first synthesis of the full RTL; 28031 cells without ABC buffers and ties
place-1,place,-20.21,-26843.76,-0.49,0.099,,2696047,54,40688,place_first.rst,ideal clocks at the slow corner; 1059 slew violations
synth-2,synth,,,,,,,,40260,synth_first.rst,newer RTL with each table's channel registers kept apart; 31053 cells without ABC buffers and ties
place-3,place,-17.73,-23939.39,-0.49,0.099,,2756000,55.5,,place_first.rst,registers kept apart; 73 slew violations
place-4,place,-14.69,-19317.00,-0.56,0.099,,2780828,56,46248,place_first.rst,port buffers and repair margins; no electrical violation
place-5,place,-14.61,-18911.39,-0.56,0.099,,2780284,56,46181,place_first.rst,capture registers fixed beside the SRAM pins; SRAM read slack +0.67 ns
place-6,place,-15.42,-18066.4,,,,,,,place_timing.rst,write slot chosen a cycle ahead and table operand copies; figures after repair_design; stopped in repair_timing; 32007 logic cells
place-7,place,-10.83,-10730.97,-0.39,0.099,,2798288,56,47869,place_timing.rst,resolution applied a cycle after SEL; flow of place-5 without repair_timing; 32440 logic cells
place-8,place,-5.31,-4231.39,-0.39,0.099,,2804573,56,48059,place_timing.rst,as place-7 with repair_timing and a 0.1 ns margin; no electrical violation
place-9,place,-1.45,-596.76,-0.48,0.0993,,2812459,57,48529,place_timing.rst,expiry allocated a cycle after forming; SEL clears and held ways and carried answer read at CMP; hash a cycle early; rebuffer chains still removed; 33112 logic cells
place-10,place,-2.05,-1157.79,-0.49,0.0984,,2809692,57,48228,place_timing.rst,and key compare a cycle early; free count register; issue key read ahead (reverted); rebuffer chains kept; 33056 logic cells
place-11,place,-0.39,-56.14,-0.57,0.0991,,2830534,57,50531,place_timing.rst,carried answer from stored registers; expiry enables from registers; key compare on the lookup key; goal met; 34694 logic cells
place-12,place,-0.39,-1.73,-0.58,0.0989,,2833867,57,50649,place_timing.rst,free write slot in its own register; host target ways ORed for the sweep; 12 failing endpoints; 34760 logic cells
pdn-2,pdn,,,,,,,,,pdn_straps.rst,Metal5 straps drawn where pdngen dropped them; 92 straps across the block against 64
scan-1,scan,,,,,,,,,scan_first.rst,8 chains by location (7 x 895-896 on clk_core and 301 on clk_ring); 1263 repair buffers
cts-1,cts,-12.93,-16495.48,0.00,,,,,,cts_first.rst,tree builder every 150 um; 4.1 ns latency estimated; 605 delay cells at SRAM pins; fanout 32 on gated nets
cts-2,cts,-12.96,-16579.50,0.00,,,2881197,58,50207,cts_first.rst,Metal4 clock estimate; nets split to fanout 8; 366 delay cells at SRAM bus roots; 247 hold buffers
place-13,place,-1.80,-635.36,-0.58,0.0992,,2826250,57,50343,place_timing.rst,place-12 with the raw-write ways registered per table and the freed entries counted a cycle early; repair_timing stopped at -1.778 ns; reverted; 34703 logic cells
route-1,route,,,,28789,,,,,route_first.rst,global route overflows at every layer adjustment tried; the flow stops before detailed routing
signoff-1,signoff,,,,,,903005,58,50193,signoff_first.rst,whole run on the tree database: 13 checks pass; routing and every check that needs a routed layout open
place-d19,place,-0.22,-0.50,-0.57,0.0994,,2725135,55,43802,size_pending_depth.rst,PENDING_DEPTH 19; 29875 logic cells; bench passes; mutants 27 of 30 and 16 of 20
cts-d19,cts,-0.96,-60.62,0.00,21007,,2823151,57,47644,floorplan_routing.rst,commit 01f1e21 RTL on the first floorplan; clock-gate enables of the queue 33 levels deep; global route overflow 21007 after one round; cell area 844959 um2 sets the outline
place-v2,place,-0.56,-8.98,,4108,,,,,floorplan_routing.rst,re-derived outline with 120 um gaps and the age macros at the east end; overflow after one round on the placed database; 0 after 13 rounds
place-f2,place,0.00,0.00,-0.56,,,2719761,50,,floorplan_routing.rst,commit 27d0e34: one-hot queue picks and rebuffer chains removed; 142 chain cells removed
cts-f2,cts,-0.08,-0.08,0.00,,,2815777,52,47479,floorplan_routing.rst,commit 27d0e34 flow on commit e7bcb4d RTL; 52 rebuffer chain cells removed before repair; 312 SRAM bus delay cells
route-f2,route,-1.96,-88.74,-0.14,0,0,,,,route_full.rst,commit 94479ed flow on commit e7bcb4d RTL; 1796 SRAM antenna diodes; detailed route 53 min to 0 markers; 58 antenna nets; timing extracted in the same session
fix-f2,fix,-0.69,-3.64,0.00,,0,,52,50026,route_full.rst,fix stage of commit 3a0d3ad on route-f2: -0.84 ns before (separate extraction); 1022 cells added or changed; 2233 nets routed again; 3 antenna rounds leave 1 net
signoff-f2,signoff,-1.145,-35.36,,,,,52,,signoff_f2.rst,whole signoff run on the final layout of route-f2: SIGNOFF FAIL; setup -1.145 ns; 111 clock nets open; IR 0.07%
route-f4,route,-1.71,-28.92,0.00,0,0,,,,route_full.rst,commit 3a0d3ad flow on the frozen RTL d646b4e; global route clean with Metal3 0.25 and Metal5 0.1; repair at global route; detailed route to 0 markers; figures at global route after repair
fix-f4,fix,-1.28,-29.09,0.00,,0,,52,50266,signoff_f4.rst,fix stage of commit 77bfaa2 on route-f4: -1.53 ns before (separate extraction); 792 cells changed; 1857 nets routed again; 1 antenna round; 113 clock nets left open (found at sign-off)
signoff-f4,signoff,-1.372,-62.78,0.020,,,,52.38,,signoff_f4.rst,whole make signoff on route-f4 (frozen RTL d646b4e; flow 77bfaa2): SIGNOFF FAIL; worst path through a 48-cell rebuffer delay line; 113 clock nets open; NW.b1 67; IR 0.065%
cts-f5,cts,-0.57,-7.09,0.00,,,,,,signoff_f4.rst,flow with rebuffer delay lines removed after the repair (102 cells) on the frozen RTL: -1.43 ns in cts-f4
route-f5,route,-1.00,-12.68,0.00,0,0,,,,route_f5_f6.rst,commit 79e7344 flow on the frozen RTL: delay lines removed (78 at global route); -0.99 ns routed and extracted before the fix stage; stage stamp set after a spurious script error (see record)
cts-f6,cts,-1.25,-63.80,0.00,,,,,,route_f5_f6.rst,commit 06f6815: age macros one halo clear of the ways; the route stage then stopped twice with GRT-0267 in the repair at global route
fix-f5,fix,-0.99,-14.54,0.00,,0,,52.44,50413,signoff_f5.rst,fix stage of commit 79e7344 on route-f5: -0.99 ns before (separate extraction); 512 cells changed; 1205 nets and the 520 trunk-rule nets routed again; 2 antenna rounds; 0 open nets in its own extraction
signoff-f5,signoff,-1.228,-37.23,0.019,,,866710,52.44,,signoff_f5.rst,whole signoff --record on build f5 (frozen RTL; commit 79e7344): SIGNOFF FAIL; 0 opens; DRC NW.b1 67 only; 40 slew pins; IR 0.065%
place-f7,place,-1.65,-73.95,-0.49,,,,50.4,,route_f7.rst,flow of commit 4acaaa5 on the frozen RTL: corner capacitance scale 1.12/0.88 and kit via resistance in the estimates; age macros 1.8 um (NW.b1) clear of the ways; floorplan check and its damaged copies pass
cts-f7,cts,-0.69,-7.78,0.00,,,,,,route_f7.rst,55 leaf buffers for registers over 300 um from their clock driver; 223 delay line cells removed; with the scaled RC (cts-f5 read -0.57 ns with nominal RC)
route-f7,route,-1.09,-16.05,-0.08,0,,,,,route_f7.rst,commit 4acaaa5 flow: a full global route after each repair at global route; figures at global route after repair (-2.53 ns before); no GRT-0267 with the age macro clearance; detailed route stopped in its last iterations (32 markers left) to give the cores to the closing run
place-f8,place,0.00,0.00,-0.50,,,,,,route_f7.rst,RTL of merge 3cf0fc4 (SEL-stage depth cuts) with the commit 35437d9 flow; 3 threads; worst clk_core slack +0.05 ns (f7 -1.65 ns on the frozen RTL)
cts-f8,cts,0.01,0.00,-0.01,,,,,,route_f7.rst,56 far-register leaf buffers; no delay line left to remove; route stage stopped at its start to give the cores to the closing run
eco-f5,eco,,,,,29,,,,eco_f5.rst,make eco of commit 333b32b on build f5 (one round): 1151 slew nets and 170 hold endpoints repaired with 660 + 107 buffers and 473 resized cells; 2511 nets and 522 trunk-rule nets routed again; detailed route stuck at 29 markers (iterations 11 to 16) and stopped after 83 min with no database; before it sign-off read hold -0.001 ns fast and 2730 slew pins at slow under revision B (signoff-revb-before)
signoff-revb-before,signoff,-1.228,-37.23,-0.001,,,,,,eco_f5.rst,signoff run signoff/fdb_revb.toml --only timing on build f5 final database (revision A layout under revision B constraints): hold func fast -0.001 ns (1 endpoint); 2730 pins over 0.8 ns at slow and 17 at typ; 1 pin over 300 fF
place-a1,place,0.00,0.00,-0.50,,,,,,signoff_a1.rst,closing run of revision A: clean clone of commit 35437d9 (RTL 3cf0fc4); worst clk_core slack +0.05 ns
cts-a1,cts,0.01,0.00,-0.01,,,,,,signoff_a1.rst,56 far-register leaf buffers
route-a1,route,0.00,0.00,-0.03,0,0,,,,signoff_a1.rst,-0.62 ns at global route before repair; four global routes without overflow; 0 markers; 3687 s
fix-a1,fix,-0.39,-0.55,0.00,,0,,52.55,49267,signoff_a1.rst,-0.68 ns extracted before repair and +0.004 ns after it; 295 cells in the repair round and 7 in one slew round; 2 antenna rounds; no open net
signoff-a1,signoff,-0.279,-0.288,0.054,,0,872740,52.55,49267,signoff_a1.rst,whole make signoff --record (revision A): SIGNOFF FAIL; setup 2 endpoints; 18 slew pins; DRC 0 (NW.b1 gone); clocks and capacitance met; IR 0.056%
sizing-a1,fix,-0.03,,0.00,,0,,,,signoff_a1.rst,trial after the run on its final database: one sizing-only routed round (69 cells; 196 nets) in the flow's view; not signed off
eco-a1,eco,-0.358,,0.004,,0,,,,eco_a1.rst,revision B ECO round 1 on signoff-a1's database: 278 slew and 119 hold buffers; 349 pins over 0.8 ns left; stopped by the setup guard (7 failing against 4)
signoff-revb-a1-timing,signoff,-0.252,,0.038,,,,,,eco_a1.rst,signoff run signoff/fdb_revb.toml --only timing on eco-a1: slew 330 pins over 0.8 ns; 10 load pins; hold met with 60 ps
eco-a2,eco,-0.175,,0.018,,0,,,,eco_a1.rst,revision B ECO on signoff-a1's database: three rounds (528/157/26 cells); 0 markers; GDS written; moved 0.175%; hold buffers 1.43%
signoff-revb-a2,signoff,-0.031,-0.078,0.068,,,,,,eco_a1.rst,signoff run signoff/fdb_revb.toml --only timing frozen on eco-a2: setup 4 endpoints; 40 slew pins over 0.8 ns (worst 1.312); capacitance and clocks met; frozen passes
eco-a3,eco,-0.492,,0.005,,0,,,,eco_a1.rst,revision B ECO trial on signoff-a1's database with driver buffers (commit e095759): round 1 only (102 driver buffers; 630 cells); 334 slew pins left; stopped by the setup guard on a round-1 buf_1 at 0.563 pF; driver buffers named like their nets (STA-1652); no GDS
eco-a4,eco,-0.585,,0.051,,0,,,,eco_a1.rst,revision B ECO trial on signoff-a1's database (commit 20fc87e): four rounds (630/175/28/7 cells); 7 slew pins left in the stage's view; setup guard: -0.388 to -0.585 ns (12 endpoints); GDS written; not signed off
signoff-a2,signoff,0.050,,0.049,0,0,873189,52.56,49283,signoff_a2.rst,closing run: make -j2 signoff from a clean clone (5dea6b9 moved to 8a86887 before the stages reading changed files); revision A passes every item; FAIL only on two stale pending rows; slew worst 1.080 ns; DRC 0; ECO half stopped in round 2 with GRT-0183 after a jumper
signoff-a2-confirm,signoff,0.050,,0.049,,0,873189,52.56,49283,signoff_a2.rst,make signoff-a at d315878 on signoff-a2's build (pending rows removed; no stage ran): SIGNOFF PASS fdb 29 passed
eco-a5,eco,-0.262,,-0.004,,0,,,,eco_a2.rst,revision B half of the closing run signoff-a2 (commit 8a86887): round 1 (619 cells) then GRT-0183 on clock net clknet_7_56 in round 2's antenna repair (second iteration legalized all cells; one jumper); no database
eco-a6,eco,-0.262,,-0.004,,0,,,,eco_a2.rst,as eco-a5 with diodes only (commit d315878): same figures; the same GRT-0183 in round 2's antenna repair second iteration; no database
eco-a7,eco,-0.262,,-0.004,,0,,,,eco_a2.rst,as eco-a6 with one antenna repair iteration a call and ECO_ROUNDS=2 (commit 8fd869b): round 2's antenna repair (7 diodes) passed without GRT-0183; stopped by hand in the detailed route after it; no database
eco-a8,eco,,,,,,,,,eco_a2.rst,make signoff-b at b7e5ce1 on signoff-a2's build: placement estimate before the fillers were removed; round 1's repair_design stopped with EST-0104; no database
eco-a9,eco,-0.028,,0.042,,0,,,,eco_a2.rst,as eco-a8 at dc8329c (estimate after the fillers are removed): rounds 1 and 2 to 3 slew pins; round 3's global route stopped with ODB-0269 on a freed congestion-report name; no database
eco-a10,eco,-0.058,,0.042,,0,880635,52.69,49782,signoff_a3.rst,ECO stage of closing run signoff-a3 (2f07929): three rounds; 0 slew and load pins; 499 added 158 resized 94 moved (0.191%)
signoff-a3,signoff,0.050,,0.049,,0,873189,52.56,49283,signoff_a3.rst,closing run make -j2 signoff from a clean clone (b7e5ce1 moved to 60b84fb before the stages reading the changes): fdb SIGNOFF PASS 29; fdb_revb SIGNOFF PASS 30 (setup +0.093 hold +0.057 with 60 ps; 0 pins over 0.8 ns)
views-a3,views,,,,,,,,,signoff_a3.rst,make views on signoff-a3's build at 64b7d71: both revisions' GDS LEF Liberty netlist SPEF SDC
release-a,signoff,0.050,,0.049,,0,873189,52.56,49283,signoff_a3.rst,signoff run fdb --release on signoff-a3's build at 64b7d71: SIGNOFF PASS fdb 30 passed
release-b,signoff,0.093,,0.057,,0,880635,52.69,49782,signoff_a3.rst,signoff run fdb_revb --release on signoff-a3's build at 64b7d71: SIGNOFF PASS fdb_revb 31 passed
regress-b1,bench,,,,,,,,,regress_seeds.rst,make regress on commit b4b3da1: seeds 1 to 20 of all 11 runs 220 of 220 pass and seeds 21 to 200 1980 of 1980; before the bench fixes 213 of 220 (hazards 3 9 14 20 and aging 3 6 12)
mutants-b0,bench,,,,,,,,,mutants_cases.rst,signoff --only lock design bench coverage mutants on commit e328294 (case rotation-write): 29 of 30 and 18 of 20; survivors 16 94 108
mutants-b1,bench,,,,,,,,,mutants.rst,the same on commit 30a994a with hazards seed 3 in place of seed 7: 29 of 30 and 18 of 20; mutant 20 caught by run hazards; coverage 99.651% and 98.594%
formal-m1,bench,,,,,,,,,mutants_cases.rst,make formal-mutants: mutant 16 proved at the pending unit's ports (induction and an 8-cycle check from reset); mutant 94 differs at the unit's outputs (step 2) so not proved; bad input learn_ready stuck found at step 4
rebuild-r10,fix,-0.06,-0.06,0.00,,0,,,,rebuild_r10.rst,clean clone of 0fecb74 make finish on cores 0 to 7: every stage through route byte for byte as the other machine's rebuild; fix database 9bdc9f88 (other machine 68242ad3); route 4078 s fix 3847 s; figures in the flow's view
rebuild-r10-timing,signoff,0.050,,0.049,,,,,,rebuild_r10.rst,signoff run fdb --only timing on rebuild-r10: 8 groups pass; setup +0.050362 hold +0.048741 as release 1.0
rebuild-r10-eco,eco,,,,,0,,,,rebuild_r10.rst,make eco on rebuild-r10: rounds 527/1083 91/185 25/52 as eco-a10; 4656 s
rebuild-r10-revb-timing,signoff,0.093,,0.057,,,,,,rebuild_r10.rst,signoff run fdb_revb --only timing on rebuild-r10's ECO: 8 groups pass; setup +0.09264 hold +0.057295 as release 1.0
rebuild-r10b,fix,-0.06,-0.06,0.00,,0,,,,rebuild_r10.rst,fix stage again from rebuild-r10's route stage on cores 8 to 14 under other load: the same database 9bdc9f88; 4213 s
rebuild-r10-nofma,fix,-0.04,-0.04,0.00,,0,,,,rebuild_r10.rst,fix stage again with GLIBC_TUNABLES=glibc.cpu.hwcaps=-FMA -AVX2 -AVX512F: same counts in each round; guides differ after the sizing round; database de8e1294; 4170 s
density-r10a,density,,,,,,,,,,make density's script on rebuild-r10's revision A GDS: unfilled; every metal under its global minimum; 0 windows or layers over a maximum; highest window 31.87% Metal1
density-r10b,density,,,,,,,,,,make density's script on rebuild-r10's revision B GDS: unfilled; every metal under its global minimum; 0 windows or layers over a maximum; highest window 32.00% Metal1
ci-e1279f5,ci,,,,,,,,,,clean checkout of e1279f5 as CI runs it with ImageMagick removed and the other convert off the PATH: install step installed imagemagick; 9 passed 0 failed in 598 s
rebuild-r11,fix,-0.06,-0.06,0.00,,0,,,,rebuild_r10.rst,clean clone of 81ed1a7 (no congestion reports; GDS without dates) make finish on rebuild-r10's routed stages: fix and final database 9bdc9f88 as rebuild-r10; GDS 6986a46a repeats; 4209 s
ci-3c7c84c,ci,,,,,,,,,,clean checkout of 3c7c84c as CI runs it on cores 8 to 11 beside the closing run: 9 passed 0 failed in 760 s
regress-b2,bench,,,,,,,,,regress_seeds.rst,scripts/regress.py on 3c7c84c (release 1.1's bench): seeds 1 to 20 218 of 220 and seeds 21 to 200 1971 of 1980; queue fails in expiry-write on seeds 13 18 45 52 90 99 118 122 164 173 188
debug-queue,bench,,,,,,,,,regress_seeds.rst,scratch copy of the bench printing expiry-write's buckets (queue seeds 1 to 20): the failing seeds draw station buckets 7 and 10 and every passing seed 27 or more
trace-m108,bench,,,,,,,,,mutants_cases.rst,scratch copy of the bench tracing the queue's allocations over 240 runs: highest frame entry 15 and host entry 15; a copy with mutant 108 gives identical logs; the same change on entry 12 fails
regress-b3,bench,,,,,,,,,regress_seeds.rst,scripts/regress.py on 2c4bced (expiry-write draws its bucket from 32 on): seeds 1 to 200 of all 11 runs 2200 of 2200
mutants-b2,bench,,,,,,,,,mutants.rst,signoff --only lock design bench coverage mutants on 2c4bced: bench 16 of 16; coverage 99.651% and 98.594%; 29 of 30 and 18 of 20; survivors 16 94 108
ci-ec62796,ci,,,,,,,,,,clean checkout of ec62796 (the bench fix and records) as CI runs it on cores 8 to 11: 9 passed 0 failed in 691 s
signoff-a4,signoff,0.050,,0.049,,0,873189,52.56,49283,signoff_a4.rst,closing run of release 1.1: make -j2 signoff --record from a clean clone of 3c7c84c (no script change or clone move): every stage as rebuild-r10 (final database 9bdc9f88); fdb SIGNOFF PASS 28 and fdb_revb SIGNOFF PASS 29 (lock not applicable outside the work area); route 4146 s fix 4930 s; record unchanged
eco-a11,eco,-0.058,,0.042,,0,880635,52.69,49782,signoff_a4.rst,ECO stage of closing run signoff-a4: rounds 527/1083 91/185 25/52 as eco-a10; database 57d736a0 as rebuild-r10; 6713 s
density-a4a,density,,,,,,,,,signoff_a4.rst,make density-a on signoff-a4's revision A GDS (6986a46a): unfilled; every metal under its global minimum; 0 windows or layers over a maximum; figures equal density-r10a
release-a4,signoff,0.050,,0.049,,0,873189,52.56,49283,signoff_a4.rst,signoff run fdb --release on signoff-a4's build in a clean checkout of 3c7c84c beside the lock: SIGNOFF PASS fdb 30 passed; lock compared; record 19 of 19
release-b4,signoff,0.093,,0.057,,0,880635,52.69,49782,signoff_a4.rst,signoff run fdb_revb --release on signoff-a4's build in a clean checkout of 3c7c84c beside the lock: SIGNOFF PASS fdb_revb 31 passed; lock compared; record 20 of 20
md5-a4,md5,,,,,,,,,signoff_a4.rst,make md5 on signoff-a4's build: every stage as rebuild-r10; GDS A 6986a46a B d08f7d4d (written without dates); SPEF without *DATE as rebuild-r10
density-a4b,density,,,,,,,,,signoff_a4.rst,make density-b on signoff-a4's revision B GDS (d08f7d4d): unfilled; every metal under its global minimum; 0 windows or layers over a maximum; figures equal density-r10b
views-a4,views,,,,,,,,,signoff_a4.rst,make views on signoff-a4's build at 3c7c84c: both revisions' GDS LEF Liberty netlist SPEF SDC; the two abstracts the same file
excerpts-a4,signoff,,,,,,,,,timing_excerpts.rst,make excerpts EXCERPTS_RUN=signoff-a4: worst endpoints worst setup paths and highest slews of both revisions from signoff-a4's reports; content as from rebuild-r10
mutants-c1,bench,,,,,,,,,mutants.rst,make mutants on ca1db7e (RTL cfcf9e0 with case counters-whole-frame): 29 of 30 and 18 of 20; survivors 16 94 108; lines 99.651% branches 98.594%; lock compared
ci-2e421e1,ci,,,,,,,,,counters_split.rst,clean checkout of 2e421e1 as CI runs it on cores 12 to 14: 9 passed 0 failed in about 1030 s
cts-c1,cts,-0.26,-0.67,-0.01,,,,,,signoff_a5.rst,closing run signoff-a5 first start at cfcf9e0 (12 threads on cores 0 to 11): 46 far-register leaf buffers; 473 trunk nets
route-c1,route,-1.076,,,0,,,,,signoff_a5.rst,route stage of that start stopped after its repairs at global route: u_table_b.rdata late by 1.1 ns from clknet_7_17__leaf (a branch net with a register: no wide rule; 2.0 mm round a row of ways on Metal1 to Metal3); four such nets
cts-c2,cts,-0.43,-0.85,0.00,,,,,,signoff_a5.rst,restart from cts at 96ffe3d: registers on branch nets moved to leaf buffers of their own (84 far-register buffers; 500 trunk nets)
route-c2,route,-0.14,-2.94,-0.16,0,0,,,,signoff_a5.rst,route stage of signoff-a5 at 96ffe3d (3593 s): after its repairs at global route u_table_a.rdata of ways 1 and 4 late (trunk clknet_7_59__leaf 3.6 mm round a row of ways at global route); 0 markers
fix-c2,fix,-0.211,-4.3,,,,,,,signoff_a5.rst,fix stage of signoff-a5 start 2 (96ffe3d): repair round -0.129 ns (u_table_a.rdata); slew round 1 left 0 misses; sizing round stopped with RSZ-0074 on net _29578_
fix-c3,fix,-0.211,-4.3,,,,,,,signoff_a5.rst,start 3 (69b3552): full global route before the sizing round; the same RSZ-0074 on _29578_
fix-c4,fix,-0.164,-3.6,,,,,,,signoff_a5.rst,start 4 (be9fb37): _29578_ and its cells left alone; RSZ-0074 on _29573_ twice; stopped
fix-c5,fix,-0.211,-4.3,,,,,,,signoff_a5.rst,start 5 (69e2a3f): placement estimates under the extraction; the same RSZ-0074 on _29578_
ci-69e2a3f,ci,,,,,,,,,signoff_a5.rst,clean checkout of 69e2a3f as CI runs it on cores 12 to 14: 9 passed 0 failed; steps 979 s
fix-c6,fix,-0.20,-5.66,0.00,,0,,,,signoff_a5.rst,start 6 (b5a0f50): sizing round sized 21 gates and swapped pins on 21; 4434 s; 0 markers; no open net; three antenna rounds
sram-c7,sram_clocks,-0.09,-0.16,0.00,,0,,,,signoff_a5.rst,start 7 (d7a6213): the two SRAM pins of table A's ways 1 and 4 moved; own clock_tree then failed on skew 0.808 ns (27 registers behind trunk clknet_7_59__leaf at 2.65 to 2.72 ns); stopped by hand
sram-c8,sram_clocks,-0.09,-0.16,0.00,,0,,,,signoff_a5.rst,start 8 (adc4420): the two SRAM pins and the five leaf buffers of clknet_7_59__leaf moved; clkbuf_7_59 removed; 554 s; 0 markers; own clock_tree skew 0.452 ns
signoff-a5,signoff,0.047,,0.063,,0,879556,52.67,,signoff_a5.rst,closing run signoff-a5 start 8 at adc4420 (clone beside the lock): revision A SIGNOFF PASS fdb 29 passed; lock compared; record written (commit 7fdea33)
eco-c8,eco,-0.009,,0.040,,0,885313,52.78,,signoff_a5.rst,ECO stage of signoff-a5 start 8: three rounds (round 1 -0.433 ns, round 2 -0.191, round 3 -0.009 in the stage's view); 0 slew and load pins; 363 added 213 resized 104 moved (0.210%); 5721 s
ci-adc4420,ci,,,,,,,,,signoff_a5.rst,clean checkout of adc4420 as CI runs it on cores 12 to 14 beside the closing run: 9 passed 0 failed; steps 1158 s
signoff-b5,signoff,0.071,,0.069,,0,885313,52.78,,signoff_a5.rst,closing run signoff-a5 start 8 revision B: SIGNOFF PASS fdb_revb 30 passed (frozen 6 of 6; moved 0.210%); lock compared; record written (commit 055266d)
release-a5,signoff,0.047,,0.063,,0,879556,52.67,,signoff_a5.rst,signoff run fdb --release on signoff-a5's build in a clean checkout of 7fdea33 beside the lock (cores 0 to 2): SIGNOFF PASS fdb 30 passed; lock compared; record 19 of 19; drc 590 rules
views-a5,views,,,,,,,,,signoff_a5.rst,make views on signoff-a5's build at adc4420: both revisions' GDS LEF Liberty netlist SPEF SDC
md5-a5,md5,,,,,,,,,signoff_a5.rst,make md5 on signoff-a5's build: final database A 455f2652 (as the sram_clocks stage) B 1507dd5b; GDS A 9c1a8089 B e1346e60
excerpts-a5,signoff,,,,,,,,,timing_excerpts.rst,make excerpts EXCERPTS_RUN=signoff-a5: worst endpoints worst setup paths and highest slews of both revisions from signoff-a5's reports
density-a5a,density,,,,,,,,,signoff_a5.rst,make density-a on signoff-a5's revision A GDS (9c1a8089): unfilled; every metal under its global minimum; 0 windows or layers over a maximum
release-b5,signoff,0.071,,0.069,,0,885313,52.78,,signoff_a5.rst,signoff run fdb_revb --release on signoff-a5's build in a clean checkout of 055266d beside the lock (cores 0 to 6): SIGNOFF PASS fdb_revb 31 passed; lock compared; record 20 of 20; drc 590 rules
density-a5b,density,,,,,,,,,signoff_a5.rst,make density-b on signoff-a5's revision B GDS (e1346e60): unfilled; every metal under its global minimum; 0 windows or layers over a maximum
ci-d1ef935,ci,,,,,,,,,signoff_a5.rst,clean checkout of d1ef935 as CI runs it on cores 0 to 7: 9 passed 0 failed; steps 930 s
fault-d0,bench,,,,,,,,,answer_cleared.rst,scripts/regress.py on d91da83 with rtl/fdb_select.sv line 965 given && for || in a copy: seeds 1 to 3 of all 11 runs 33 of 33 pass (the fault survives)
regress-d1,bench,,,,,,,,,answer_cleared.rst,scripts/regress.py on aa32e76 (found and full of READ WRITE FLUSH checked; case answer-cleared): seeds 1 to 20 of all 11 runs 220 of 220 pass
fault-d1,bench,,,,,,,,,answer_cleared.rst,scripts/regress.py on aa32e76 with the line 965 fault in a copy: seeds 1 to 20 151 of 220; hazards host parity fail on all 20 and queue on 9; answer-cleared reports its four WRITE and FLUSH checks on every host seed
regress-d2,bench,,,,,,,,,answer_cleared.rst,scripts/regress.py on aa32e76: seeds 21 to 200 of all 11 runs 1980 of 1980 pass
mutants-d1,bench,,,,,,,,,mutants.rst,make mutants on aa32e76 (case answer-cleared): bench 16 of 16; 29 of 30 and 18 of 20; survivors 16 94 108; lines 99.651% branches 98.594%; lock compared
ci-2f5bfed,ci,,,,,,,,,answer_cleared.rst,clean checkout of 2f5bfed (bench of aa32e76) as CI runs it on cores 0 to 7: 9 passed 0 failed; steps 575 s
fault-e0,bench,,,,,,,,,answer_zero.rst,scripts/regress.py on 400623a with rtl/fdb_host_cdc.sv line 340 or 341 or 343 loading hdone_found or hdone_full or hdone_bucket in a copy: seeds 1 to 3 of all 11 runs 33 of 33 pass for each (the faults survive)
regress-e1,bench,,,,,,,,,answer_zero.rst,scripts/regress.py on 3084a97 (every response field the interface fixes compared; case answer-zero): seeds 1 to 20 of all 11 runs 220 of 220 pass
regress-e2,bench,,,,,,,,,answer_zero.rst,scripts/regress.py on 3084a97: seeds 21 to 200 of all 11 runs 1978 of 1980 pass; hazards fails seeds 28 and 186 in case deep-queue-reset (bench model leaves out the FLUSH before the core reset)
fault-e1,bench,,,,,,,,,answer_zero.rst,scripts/regress.py on 3084a97 with each of the three faults in a copy: seeds 1 to 20; found 121 of 220; full 200 of 220 (host fails on all 20); bucket 60 of 220; answer-zero reports its checks on every host seed
faults-e2,bench,,,,,,,,,answer_zero.rst,scripts/regress.py seeds 1 to 3 on 400623a and 3084a97 with four more one-line faults: LOOKUP miss DATA 33 and 12 of 33; READ way 15 and 12; SETTINGS_READ spare bit 33 and 15; default local word 33 and 12
mutants-e1,bench,,,,,,,,,mutants.rst,make mutants on 3084a97 (case answer-zero): bench 16 of 16; 29 of 30 and 18 of 20; survivors 16 94 108; lines 99.651% branches 98.594%; lock compared
ci-95d6d33,ci,,,,,,,,,answer_zero.rst,clean checkout of 95d6d33 (bench of 3084a97) as CI runs it on cores 0 to 7: 9 passed 0 failed; steps 580 s
