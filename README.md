# Clematis FDB

The FDB is the 6K-entry MAC address learning and forwarding table of an industrial managed Ethernet switch with
eight 1 GbE and two 2.5 GbE ports. For every frame it looks up the destination, learns or refreshes the source and
returns one forwarding result to the queue manager. It holds 6,144 entries in two hash tables of 512 buckets by 6
ways (12 single-port SRAM macros) with 2-bit ages in two two-port macros, and a host reaches it over a register
ring on its own clock. The block is one flat level, `fdb`, in IHP SG13G2 at 125 MHz. Revision A is the block at
the base figures; revision B is an ECO of revision A's routed database with 60 ps hold uncertainty and 0.8 ns
data transition.

<img src="doc/images/fdb_routed.png" width="420" alt="Routed FDB: two strips of six ways with their channels, the middle band with the queue, and the age macros at its east end">

The routed block of revision A (picture by `scripts/layout_picture.tcl` from `make finish`, run signoff-a2; run
signoff-a3 and signoff-a4 rebuilt the same database byte for byte): table A's ways at the top, table B's at the bottom, each strip
facing its channel, the 120 um gaps between ways that carry the wires between the channels and the middle band,
and the age macros at the band's east end.

## Status

The RTL of the main branch is not signed off. Commit cfcf9e0 mends a fault of the COUNTERS command, which could
return a frame's destination parity error without its source error, learn or move (`runs/counters_split.rst`).
That changes the RTL, so revision A is being laid out again and revision B made again as the ECO of the new
database, in closing run signoff-a5 (`runs/signoff_a5.rst`). Its sixth start, at commit b5a0f50, passed
the fix stage (4,434 s, 0 markers, no open net) with setup at -0.20 ns and hold at 0.00 ns in the flow's view, and
was routing the two SRAM clock pins that the `sram_clocks` stage moved when this record was written. Revision A's
sign-off, revision B's ECO and its sign-off had not run.

Release 1.1, commit 3c7c84c, is the last release whose two revisions are signed off. Its RTL has the COUNTERS
fault. Release 1.0, commit 64b7d71, stays buildable from its commit. Revision A of release 1.1 is that of release
1.0, and release 1.1 rebuilds it byte for byte: the same final database (`9bdc9f88ea23d1107eb12bdd6706b20a`) as run
rebuild-r10, which reproduced release 1.0's sign-off figures.

Since release 1.1:

- The RTL (commit cfcf9e0): a frame's destination parity error is held one cycle and counted with its source
  lookup's counts. Bench case counters-whole-frame (run `parity`) fails on the RTL before it and passes after.
- The documents: the credit round trip is 5 cycles, FLUSH takes 8,200 to 12,300 cycles and more under traffic,
  the first request after a core reset is accepted at the 523rd edge, and the interface states the points that
  it left open about ordering, FLUSH, group keys, locked registers, settings and expiries.
- The flow: the clock tree stage gives every register on a branch net a leaf buffer of its own (commit 96ffe3d),
  the new stage `sram_clocks` moves an SRAM clock pin that routing left late to an earlier leaf of its read
  registers (commit b19cecb), and the fix stage's sizing round removes and clones no cell and repairs on
  placement estimates under the extraction (commits 69e2a3f and b5a0f50). The flow runs on 12 pinned threads.
- After the release, commit 2c4bced fixes a fault of the bench's case expiry-write (below).

Release 1.1, for reference:

- Closing run signoff-a4: one `make -j2 signoff SIGNOFF_FLAGS=--record FLOW_CPUS=0-7 ECO_CPUS=8-14` from a clean
  clone of commit 3c7c84c with an empty build folder, started after every script of the release was committed. No
  script changed and the clone did not move while it ran. Revision A: **SIGNOFF PASS fdb, 28 passed**. Revision
  B: **SIGNOFF PASS fdb_revb, 29 passed** (`runs/signoff_a4.rst`).
- Release 1.1 is commit 3c7c84c itself: the closing run's `--record` left `runs/signoff.csv` unchanged, since every
  figure equals release 1.0's. The closing run's clone lay outside the project's work area, so its lock check
  found no lock to compare. The release runs therefore ran in a clean checkout of commit 3c7c84c beside the lock,
  with the closing run's build linked in: `signoff run signoff/fdb.toml --release` gives **SIGNOFF PASS fdb, 30
  passed** (run release-a4) and `signoff run signoff/fdb_revb.toml --release` gives **SIGNOFF PASS fdb_revb, 31
  passed** (run release-b4), each with the lock compared. `make views` (run views-a4), `make md5` (run md5-a4),
  `make density` (runs density-a4a and density-a4b) and `make excerpts` ran on the same build.
- The files handed off are the release run's, identified by their MD5 sums in the integration notes (Identifying
  the hand-off) and in `runs/signoff_a4.rst`. A rebuild on this machine gives them byte for byte. A rebuild on
  another machine of the same kind gave every stage byte for byte through routing, and a different but passing
  layout from the fix stage on, whose result follows the host's arithmetic (`runs/rebuild_r10.rst`).
- After the release, commit 2c4bced fixes a fault of the bench's case expiry-write that the seed regression found on
  the release's bench (queue, 11 of seeds 1 to 200). It changes the bench only, and seeds 1 to 200 of every run
  then pass (`runs/regress_seeds.rst`).

What changed since release 1.0:

- The flow: the fix stage asks no congestion report of its incremental global routes, and the GDS is written
  without dates. Neither changes a database: every stage of revision A and revision B's ECO database equal
  rebuild-r10's.
- The bench: hazards with seed 3 passes and is one of the twelve runs, in place of seed 7 (row S-8 of the review,
  `runs/hazards_seed3.rst`). A seed regression (`make regress`) found four bench faults, all fixed in the bench.
  Case rotation-write catches mutant 20, and sign-off's mutant run catches 29 of 30 and 18 of 20 (`runs/mutants.rst`,
  `runs/mutants_cases.rst`).
- Records: `make md5` lists the sums of every stage and hand-off file, `make density` measures metal density with the
  kit's density deck (integration notes, Fill and density), and `make excerpts` writes the worst endpoints, worst
  setup paths and highest slews of both revisions (`runs/timing_excerpts.rst`).
- CI installs ImageMagick from Debian when its `convert` is missing.

Release 1.0, for reference:

- Closing run signoff-a3: one `make -j2 signoff SIGNOFF_FLAGS=--record FLOW_CPUS=0-7 ECO_CPUS=8-14` from a clean
  clone with an empty build folder (RTL frozen at commit 3cf0fc4). The clone was made at commit b7e5ce1 and moved
  forward to commit 60b84fb before any stage that reads a changed file started (the ECO script twice, the pending
  list once; `runs/signoff_a3.rst`), so every stage ran on the files of commit 60b84fb. Revision A:
  **SIGNOFF PASS fdb, 29 passed**. Revision B: **SIGNOFF PASS fdb_revb, 30 passed**.
- Release 1.0, commit 64b7d71: that commit adds revision B's figures to `runs/signoff.csv` (written by the
  closing run's `--record`) and otherwise changes documents only. On the closing run's
  build at that commit, `signoff run signoff/fdb.toml --release` gives **SIGNOFF PASS fdb, 30 passed** (run
  release-a) and `signoff run signoff/fdb_revb.toml --release` gives **SIGNOFF PASS fdb_revb, 31 passed** (run
  release-b). An earlier release run of revision B at commit 60b84fb failed only on its record check, before that
  row was committed.
- Hand-off views of both revisions: `make views` on that build at commit 64b7d71 (run views-a3).

Revision A's database in release 1.0 is byte for byte that of the earlier closing run signoff-a2. Revision B is
the ECO of that database in three rounds (ECO run eco-a10 in signoff-a3).

The table gives release 1.1's figures, whose RTL is that of commit 3cf0fc4. The bench rows hold for the RTL of
commit cfcf9e0 too (run mutants-c1 and CI of commit 69e2a3f), and the layout rows are to be measured again in
closing run signoff-a5.

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Throughput, cycles per 1,000 frames, every frame learning | 3,000 | 3,000 | same RTL | signoff-a4 `bench` |
| Result latency without contention, cycles | 7 | 7 | same RTL | signoff-a4 `bench` |
| Bench runs passing | all | 16 of 16 items | same RTL, 16 of 16 | signoff-a4 `bench` |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 29 / 18 (96.7% / 90.0%) | same RTL | signoff-a4 `mutants`; `runs/mutants.rst` |
| Line and branch coverage | 90% / 90% | 99.65% / 98.59% | same RTL | signoff-a4 `coverage` |
| Setup WNS, `func` slow / typ / fast | 0 ns | +0.050 / +2.088 / +2.972 ns | +0.093 / +2.089 / +2.975 ns | signoff-a4 `slack` |
| Setup WNS, `shift` slow / typ / fast | 0 ns | +6.261 / +6.975 / +7.371 ns | +6.576 / +7.154 / +7.466 ns | signoff-a4 `slack` |
| Hold WNS, `func` slow / typ / fast | 0 ns with 40 ps (A), 60 ps (B) | +0.196 / +0.112 / +0.049 ns | +0.229 / +0.126 / +0.057 ns | signoff-a4 `slack` |
| Hold WNS, `shift` slow / typ / fast | 0 ns | +0.301 / +0.159 / +0.071 ns | +0.301 / +0.159 / +0.074 ns | signoff-a4 `slack` |
| Slew on data nets, every corner | 1.2 ns (A), 0.8 ns (B) | 0 pins over, worst 1.080 ns (slow) | 0 pins over 0.8 ns, worst 0.785 ns (slow) | signoff-a4 `electrical` |
| Capacitance, every corner | the cells' limits | 0 pins over | 0 pins over | signoff-a4 `electrical` |
| Clock pin slew, typical corner | 150 ps | 82 ps (118 ps slow) | 83 ps (119 ps slow) | signoff-a4 `clocks`, own `clock_tree` |
| DRC, the kit's deck on the GDS | 0 | 0 markers | 0 markers | signoff-a4 `drc` |
| LVS, routing opens, antenna | 0 | 11 of 11; 0 of 47,723 nets open; 0 nets | 11 of 11; 0 of 48,201 nets open; 0 nets | signoff-a4 `lvs`, `routing`, `antenna` |
| Static IR drop | 3% | 0.056% (0.67 mV) | 0.056% (0.67 mV) | signoff-a4 `ir` |
| Power at the typical corner | | 86.4 mW (23.9 mW in the macros) | 86.6 mW (23.9 mW in the macros) | signoff-a4 `power` |
| Clock insertion, `clk_core`, slow | 3.0 ns | 2.238 ns | 2.224 ns | own `clock_tree` in signoff-a4 |
| Clock skew over every sink, slow | 0.6 ns | 0.423 ns (0.331 typ, 0.275 fast) | 0.400 ns | own `clock_tree` in signoff-a4 |
| Hold buffers' share of cell area | 10% | 1.19% (647 cells) | 1.45% (797 cells) | own `hold_buffers` in signoff-a4 |
| Utilization of the core | 52% at the outline | 52.56% | 52.69% | own `utilization` in signoff-a4 |
| Die area and aspect | 5,530,000 um2, 1.55 to 1.65 | 2,967.36 x 1,863.54 um, 5,529,794 um2, 1.592 | same outline | signoff-a4 `goals` |
| Scan shift through all 8 chains | every bit | 6,240 flops, no wrong bit | 6,240 flops, no wrong bit | own `scan_shift` in signoff-a4 |
| Four-state reset | no unknown control output | none in 684 cycles | none in 684 cycles | own `four_state` in signoff-a4 |
| Instances moved by the ECO | 3% | | 94 of 49,297, 0.191%; 499 added, 158 resized, 0 removed | own `eco_moved` in signoff-a4 |
| Frozen logic, ports, pins, outline, clock tree | unchanged | | unchanged, 6 of 6 | signoff-a4 `frozen` |

Every figure of the table comes from closing run signoff-a4 at commit 3c7c84c (`runs/signoff_a4.rst`), and the
release runs release-a4 and release-b4 gave the same figures. They equal release 1.0's (run signoff-a3 at commit
60b84fb, `runs/signoff_a3.rst`) in every digit, apart from the mutant count, which case rotation-write raised. The ECO runs that led to revision B's script are in `runs/eco_a1.rst` and
`runs/eco_a2.rst`; revision A's earlier closing runs in `runs/signoff_a2.rst` and `runs/signoff_a1.rst`, and the
first freeze's last sign-off in `runs/signoff_f5.rst`.

## Closed and open

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`) and
  integration notes for both revisions (`doc/integration.rst`).
- Python reference model and two Murphi models (`make model`, outside CI).
- Full RTL at full size, frozen at commit cfcf9e0, whose change counts a frame's parity errors in one cycle, after
  the freeze at commit 3cf0fc4 that formed the SEL stage and pending queue a cycle earlier from registers
  (`doc/plan.rst`, RTL freeze; reviewed in `doc/design_review.rst`, rows S-1 to S-8).
- The COUNTERS fault: a response holds all of a frame's counts or none, and bench case counters-whole-frame
  sweeps the frame's acceptance from 12 cycles before the COMMAND header's edge to 30 after it, at two phases of
  that edge (`runs/counters_split.rst`).
- The flow from RTL to GDS, with the flow's estimates and extractions at sign-off's corner capacitance and via
  resistance (`runs/correlation_f5.rst`), and a routed repair in rounds that buffers the drivers of nets left over
  the slew limit and ends with a sizing round. A stage after it moves an SRAM clock pin that routing left late to
  an earlier leaf of its read registers (`flow/sram_clocks.tcl`); it has run on a routed database outside make, and
  not yet in a closing run.
- Revision A's sign-off: setup at the slow corner from -1.228 ns on 154 endpoints (signoff-f5) through -0.279 ns
  on 2 (signoff-a1) to +0.050 ns (signoff-a2, signoff-a3, signoff-a4); slew misses from 40 pins to 18 to none.
- Revision B: the ECO as a scripted stage (`make eco`) that repairs slew, setup and hold in rounds on the routed
  database, with placement estimates under the extracted parasitics for the nets it makes, and its sign-off at its
  own limits (`signoff/fdb_revb.toml`), with the moved-cell check.
- Hand-off views of both revisions (`make views`), release 1.0 and release 1.1, with the MD5 sums of every stage
  and hand-off file (`make md5`), metal density of both revisions (`make density`) and timing excerpts (`make
  excerpts`).
- The bench's hazards run with seed 3 (review row S-8) and a seed regression of every bench run, seeds 1 to 200
  passing on commit 2c4bced; mutant 20.
- The fix stage's congestion reports, whose file names the tool mishandled, are no longer asked for.
- The first stage that differs between two machines (the fix stage) and its cause, the host's arithmetic
  (`runs/rebuild_r10.rst`).

Open:
- Neither revision of the RTL of commit cfcf9e0 is signed off. Closing run signoff-a5 is recorded in
  `runs/signoff_a5.rst` as far as it ran. It reached the `sram_clocks` stage of
revision A at commit b5a0f50. Revision A's sign-off, revision B's ECO and sign-off, the record in
`runs/signoff.csv`, the release runs, views, MD5 sums, density and excerpts of the new layout have not run, so the
table above and the integration notes still give release 1.1's figures. The flow's view after the fix stage
(-0.20 ns) includes the two late SRAM clocks that the `sram_clocks` stage moves, and no sign-off figure exists
yet for the new layout.
- The bench takes the design with its default parameters only. `PENDING_DEPTH` 32, `RESULT_CREDITS` 15 and
  `NODE_ID` 15 were run against case counters-whole-frame by hand, outside the repository.
- The FLUSH times under frame traffic and the credit round trip in the interface were measured by simulations
  outside the repository, and no bench run measures them. The FLUSH step counts are derived in the *FDB block
  specification* (Flush).
- An expiry formed between a learn's HSH and its SEL is not in that learn's held set, so with a bad-parity way
  whose age code is not 00 the learn could choose a way that a live expiry is about to clear. This is argued from
  the RTL, and no test covers it.
- Three mutant survivors (`runs/mutants.rst`). Mutant 16 is proved harmless at the pending unit's ports by `make
  formal-mutants` but survives in sign-off's count. Mutant 94 is argued, not proved, since the unit's own outputs
  differ. Mutant 108 is argued, not proved, to change no output, since no frame or host command can take entry 18
  (`runs/mutants_cases.rst`, Reach of entry 18). Case expiry-write, written for it, reached entry 12, and traced runs
  entry 15.
- Release 1.1's bench carries the fault of case expiry-write that commit 2c4bced fixes after the release (queue
  fails on 11 of seeds 1 to 200 there). The release's sign-off runs are unaffected, since they use seeds that pass.
- A rebuild on another machine of the same kind reproduces the stages through routing but not the fix stage, whose
  result follows the host's arithmetic (`runs/rebuild_r10.rst`). The release's layout is the one identified by the
  MD5 sums of its own build.
- A raw host write of a word whose key hashes to another bucket is treated as keyed for a few cycles (see the known
  limitations in `doc/interface.rst`).
- Revision B's setup margin is thin: the ECO's own view (the flow's Liberty on the same extraction, about 0.1 ns
  more pessimistic than sign-off) ends at -0.058 ns on one endpoint, as it reads revision A's database under
  revision B's constraints (-0.057 ns); sign-off reads +0.093 ns for revision B and +0.050 ns for revision A.
- The drc check of sign-off does not check density in any run ("density was not checked"), and in the release runs
  it leaves out the kit's extra rules ("a release of over 10,000 cells": 590 rules against 862 in the closing run).
  Density is measured outside sign-off (`make density`); the block is delivered unfilled, under every minimum and
  over no maximum.

## Using it

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow scripts' IHP platform in `$FLOW_HOME` (for tracks and RC). `rumur` is needed only for `make model`.

The test command, which CI runs:

    bash .ci/run

It runs `make ci`: the bench with coverage and mutants, the routed repair's open-net finder
(`scripts/spef_opens.py`) on a hand-written SPEF and on a damaged copy that must fail, synthesis through placement
with the flow's checks, the floorplan check and its bad-input test (the age macros' well clearance and revision B's
SDC figures among them), the ECO's moved-cell check on the placed database and on a copy with 4% of its cells moved,
and `signoff run --early` on the placed database. A clean checkout of commit e1279f5 ran as CI runs it (CI=true,
empty HOME, `FLOW_CPUS=0-3`), with ImageMagick removed and the machine's other `convert` moved off the PATH: the
install step installed `imagemagick` from Debian ("CI install: ImageMagick's convert is missing, installing
imagemagick", then "CI install PASS"), and the run ended "9 passed, 0 failed" in 598 s. A clean checkout of commit
ec62796, whose bench holds the fix of case expiry-write, ran the same way on cores 8 to 11 and ended "9 passed, 0
failed" in 691 s. A clean checkout of commit 69e2a3f, whose RTL, bench and flow are those of the main branch, ran
the same way on cores 12 to 14 and ended "9 passed, 0 failed", its steps taking 979 s. The later commits change
documents, run records and the fix stage's sizing round, which CI does not run.

| Target | Does |
|---|---|
| `make bench` | `signoff run signoff/fdb.toml --only lock,design,bench` |
| `make regress` | every bench run on seeds 1 to 20 (`REGRESS_SEEDS`), one simulation a core of `REGRESS_CPUS`, with the table in `build/regress/summary.txt`, outside CI (`runs/regress_seeds.rst`) |
| `make place` | synthesis, floorplan, power grid and placement under `build/fdb/` |
| `make signoff` | every stage to GDS, the ECO, the project's own scripts and `signoff run` for both revisions (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`); with `-j2` and `ECO_CPUS` apart from `FLOW_CPUS`, revision B's half runs beside revision A's sign-off |
| `make signoff-a`, `make signoff-b` | one revision's half of `make signoff`: its own checks and its sign-off (B's with the ECO) |
| `make views` | hand-off views of both revisions: GDS, LEF, Liberty at slow, typ and fast, netlist, SPEF of each corner, SDC of each mode |
| `make eco` | revision B's ECO on `$(BUILD)/finish/fdb_final.odb` into `$(ECO_BUILD)/eco/` (default `build/fdb_revb`) |
| `make own-checks-revb` | the project's own checks on revision B's layout, with the share of cells that the ECO moved |
| `make md5` | the MD5 sum of every stage's output and of both revisions' GDS, netlist and SPEF (`scripts/stage_md5.sh`), into `build/fdb/md5.txt` |
| `make density`, `make density-a`, `make density-b` | metal density of each revision's GDS by the kit's density deck in its runner's density mode (`scripts/density.py`), a measurement outside sign-off, about an hour a revision |
| `make excerpts` | after `make signoff`: the worst endpoints, the worst setup path and the highest slews of both revisions from the sign-off reports, into `runs/timing_excerpts.rst` |
| `make formal-mutants` | the formal runs on the pending queue's surviving mutants (`formal/`, `runs/mutants_cases.rst`) |
| `make prelayout` | hierarchical synthesis and timing before layout, by path family |
| `make model` | Python model self-test, vectors check and the Murphi models |

The release runs, from the project's root after `make signoff`:

    signoff run signoff/fdb.toml --release -D build=build/fdb --out build/fdb/release
    signoff run signoff/fdb_revb.toml --release -D build=build/fdb -D eco_build=build/fdb_revb --out build/fdb_revb/release

Each stage saves its database and runs again only when the content of its inputs changes. OpenROAD reads a stage's
script as it runs, so a script must not be edited while its stage runs.
