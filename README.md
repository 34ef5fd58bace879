# Clematis FDB

The FDB is the 6K-entry MAC address learning and forwarding table of an industrial managed Ethernet switch with
eight 1 GbE and two 2.5 GbE ports. For every frame it looks up the destination, learns or refreshes the source and
returns one forwarding result to the queue manager. It holds 6,144 entries in two hash tables of 512 buckets by 6
ways (12 single-port SRAM macros) with 2-bit ages in two two-port macros, and a host reaches it over a register
ring on its own clock. The block is one flat level, `fdb`, in IHP SG13G2 at 125 MHz. Revision A is the block at
the base figures; revision B is an ECO of revision A's routed database with 60 ps hold uncertainty and 0.8 ns
data transition.

<img src="doc/images/fdb_routed.png" width="420" alt="Routed FDB: two strips of six ways with their channels, the middle band with the queue, and the age macros at its east end">

The routed block of revision A (picture by `scripts/layout_picture.tcl` from `make finish`, closing run signoff-a5
at commit adc4420): table A's ways at the top, table B's at the bottom, each strip facing its channel, the 120 um
gaps between ways that carry the wires between the channels and the middle band, and the age macros at the band's
east end.

## Status

Both revisions of the RTL of commit cfcf9e0 are signed off in closing run signoff-a5 (`runs/signoff_a5.rst`).
Commit cfcf9e0 mends a fault of the COUNTERS command, which could return a frame's destination parity error
without its source error, learn or move (`runs/counters_split.rst`), so revision A was laid out again and revision
B made again as the ECO of the new database.

- Closing run signoff-a5: `make -j2 signoff SIGNOFF_FLAGS=--record FLOW_CPUS=0-11 ECO_CPUS=3-14` in a clean clone
  beside the lock, with the flow on 12 pinned threads. It was started eight times, each time from the first stage
  whose script had changed; the stages before it were kept, since their inputs were unchanged. Its last start, at
  commit adc4420, ran the `sram_clocks` stage, the finish stage, revision A's checks and sign-off, revision B's ECO
  and revision B's checks and sign-off. Revision A: **SIGNOFF PASS fdb, 29 passed**. Revision B: **SIGNOFF PASS
  fdb_revb, 30 passed**, with its frozen check and the moved-cell goal.
- The record: commits 7fdea33 (revision A) and 055266d (revision B) add the closing run's `--record` figures to
  `runs/signoff.csv`.
- Release runs, in clean checkouts beside the lock with the closing run's build linked in: `signoff run
  signoff/fdb.toml --release` at commit 7fdea33 gives **SIGNOFF PASS fdb, 30 passed** (run release-a5), and
  `signoff run signoff/fdb_revb.toml --release` at commit 055266d gives **SIGNOFF PASS fdb_revb, 31 passed** (run
  release-b5), each with the record and the lock compared. The two commits differ only in revision B's rows of
  `runs/signoff.csv`. Release 1.2 is commit 055266d, and its hand-off files are those identified by their MD5 sums
  in the integration notes (Identifying the hand-off). `make views`, `make md5`, `make density` and `make
  excerpts` ran on the same build.

Release 1.1, commit 3c7c84c, is the previous release. Its RTL has the COUNTERS fault. Release 1.0, commit 64b7d71,
stays buildable from its commit.

Since release 1.1:

- The RTL (commit cfcf9e0): a frame's destination parity error is held one cycle and counted with its source
  lookup's counts. Bench case counters-whole-frame (run `parity`) fails on the RTL before it and passes after.
  The scan chains hold 6,242 flops (6,240 before).
- The documents: the credit round trip is 5 cycles, FLUSH takes 8,200 to 12,300 cycles and more under traffic,
  the first request after a core reset is accepted at the 523rd edge, and the interface states the points that
  it left open about ordering, FLUSH, group keys, locked registers, settings and expiries.
- The flow: the clock tree stage gives every register on a branch net a leaf buffer of its own (commit 96ffe3d),
  the new stage `sram_clocks` moves an SRAM clock pin that routing left late to an earlier leaf of its read
  registers (commit b19cecb) and a leaf buffer behind a late trunk net to a nearby trunk (commit adc4420), and the
  fix stage's sizing round removes and clones no cell and repairs on placement estimates under the extraction
  (commits 69e2a3f and b5a0f50). The flow runs on 12 pinned threads.
- After release 1.1, commit 2c4bced fixes a fault of the bench's case expiry-write that the seed regression found
  on the release's bench (queue, 11 of seeds 1 to 200). It changes the bench only, and seeds 1 to 200 of every run
  then pass (`runs/regress_seeds.rst`).

After release 1.2 only the bench has changed (commits aa32e76 and 3084a97, below under Closed and open). The RTL and
the layout are those of release 1.2.

Earlier releases are recorded in `runs/signoff_a4.rst` (release 1.1), `runs/signoff_a3.rst` (release 1.0) and
`runs/rebuild_r10.rst` (a rebuild of release 1.0 on this machine and on another).

The table gives the figures of closing run signoff-a5 at commit adc4420.

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Throughput, cycles per 1,000 frames, every frame learning | 3,000 | 3,000 | same RTL | signoff-a5 `bench` |
| Result latency without contention, cycles | 7 | 7 | same RTL | signoff-a5 `bench` |
| Bench runs passing | all | 16 of 16 items | same RTL, 16 of 16 | signoff-a5 `bench` |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 29 / 18 (96.7% / 90.0%) | same RTL | signoff-a5 `mutants`; `runs/mutants.rst` |
| Line and branch coverage | 90% / 90% | 99.65% / 98.59% | same RTL | signoff-a5 `coverage` |
| Setup WNS, `func` slow / typ / fast | 0 ns | +0.047 / +2.146 / +2.867 ns | +0.071 / +2.130 / +2.855 ns | signoff-a5 `slack` |
| Setup WNS, `shift` slow / typ / fast | 0 ns | +6.091 / +6.894 / +7.326 ns | +6.050 / +6.861 / +7.309 ns | signoff-a5 `slack` |
| Hold WNS, `func` slow / typ / fast | 0 ns with 40 ps (A), 60 ps (B) | +0.181 / +0.106 / +0.063 ns | +0.229 / +0.128 / +0.069 ns | signoff-a5 `slack` |
| Hold WNS, `shift` slow / typ / fast | 0 ns | +0.308 / +0.164 / +0.069 ns | +0.316 / +0.162 / +0.069 ns | signoff-a5 `slack` |
| Slew on data nets, every corner | 1.2 ns (A), 0.8 ns (B) | 0 pins over, worst 1.113 ns (slow) | 0 pins over 0.8 ns, worst 0.791 ns (slow) | signoff-a5 `electrical` |
| Capacitance and fanout, every corner | the cells' limits | 0 pins over | 0 pins over | signoff-a5 `electrical` |
| Clock pin slew, typical corner | 150 ps | 70 ps | 70 ps | signoff-a5 `clocks` |
| DRC, the kit's deck on the GDS | 0 | 0 markers (862 rules) | 0 markers (862 rules) | signoff-a5 `drc` |
| LVS, routing opens, antenna | 0 | 11 of 11; 0 of 47,912 nets open; 0 nets | 11 of 11; 0 of 48,266 nets open; 0 nets | signoff-a5 `lvs`, `routing`, `antenna` |
| Static IR drop | 3% | 0.075% (0.91 mV) | 0.076% (0.91 mV) | signoff-a5 `ir` |
| Power at the typical corner | | 87.5 mW (23.9 mW in the macros) | 87.7 mW (23.9 mW in the macros) | signoff-a5 `power` |
| Clock insertion, `clk_core`, slow | 3.0 ns | 2.359 ns | 2.353 ns | own `clock_tree` in signoff-a5 |
| Clock skew over every sink, slow | 0.6 ns | 0.452 ns (0.347 typ, 0.308 fast) | 0.433 ns (0.338 typ, 0.299 fast) | own `clock_tree` in signoff-a5 |
| Hold buffers' share of cell area | 10% | 1.86% (1,017 cells) | 1.97% (1,093 cells) | own `hold_buffers` in signoff-a5 |
| Utilization of the core | 52% at the outline | 52.67% | 52.78% | own `utilization` in signoff-a5 |
| Die area and aspect | 5,530,000 um2, 1.55 to 1.65 | 2,967.36 x 1,863.54 um, 5,529,794 um2, 1.592 | same outline | signoff-a5 `goals` |
| Scan shift through all 8 chains | every bit | 6,242 flops, no wrong bit | 6,242 flops, no wrong bit | own `scan_shift` in signoff-a5 |
| Four-state reset | no unknown control output | none in 684 cycles | none in 684 cycles | own `four_state` in signoff-a5 |
| Instances moved by the ECO | 3% | | 104 of 49,471, 0.210%; 363 added, 213 resized, 0 removed | own `eco_moved` in signoff-a5 |
| Frozen logic, ports, pins, outline, clock tree | unchanged | | unchanged, 6 of 6 | signoff-a5 `frozen` |

Every figure of the table comes from closing run signoff-a5 at commit adc4420 (`runs/signoff_a5.rst`). Release
1.1's figures are in `runs/signoff_a4.rst`. The ECO runs that led to revision B's script are in `runs/eco_a1.rst`
and `runs/eco_a2.rst`; revision A's earlier closing runs in `runs/signoff_a4.rst` to `runs/signoff_a1.rst`, and
the first freeze's last sign-off in `runs/signoff_f5.rst`.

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
  the slew limit and ends with a sizing round. The `sram_clocks` stage after it moves an SRAM clock pin that routing
  left late to an earlier leaf of its read registers, and a leaf buffer behind a late trunk net to a nearby trunk
  (`flow/sram_clocks.tcl`, closing run signoff-a5).
- Revision A's sign-off: setup at the slow corner from -1.228 ns on 154 endpoints (signoff-f5) through -0.279 ns
  on 2 (signoff-a1) to +0.050 ns (signoff-a2, signoff-a3, signoff-a4) and +0.047 ns for the RTL of commit cfcf9e0
  (signoff-a5); slew misses from 40 pins to 18 to none.
- Revision B: the ECO as a scripted stage (`make eco`) that repairs slew, setup and hold in rounds on the routed
  database, with placement estimates under the extracted parasitics for the nets it makes, and its sign-off at its
  own limits (`signoff/fdb_revb.toml`), with the moved-cell check.
- Hand-off views of both revisions (`make views`) for release 1.0, release 1.1 and closing run signoff-a5, with
  the MD5 sums of every stage and hand-off file (`make md5`), metal density of both revisions (`make density`) and
  timing excerpts (`make excerpts`).
- The bench's hazards run with seed 3 (review row S-8) and a seed regression of every bench run, seeds 1 to 200
  passing on commit 2c4bced; mutant 20.
- The response of every command: each field that the *FDB interface* (Commands) fixes whatever the table holds is
  compared after every completed command of every run, and the fields that follow from the table wherever the
  model knows them. Cases answer-cleared and answer-zero (run `host`) issue READ, WRITE, FLUSH, SETTINGS_WRITE,
  SETTINGS_READ, COUNTERS and the unused codes right after commands that reported found, full or a RESULT other
  than 0 (`runs/answer_cleared.rst`, `runs/answer_zero.rst`, which lists the fields left uncompared).
- The fix stage's congestion reports, whose file names the tool mishandled, are no longer asked for.
- The first stage that differs between two machines (the fix stage) and its cause, the host's arithmetic
  (`runs/rebuild_r10.rst`).

Open:
- This layout has not been rebuilt from an empty build folder in one start, nor on another machine. Closing run
  signoff-a5 built it over eight starts, each keeping the stages whose inputs had not changed
  (`runs/signoff_a5.rst`).
- The bench takes the design with its default parameters only. `PENDING_DEPTH` 32, `RESULT_CREDITS` 15 and
  `NODE_ID` 15 were run against case counters-whole-frame by hand, outside the repository.
- The FLUSH times under frame traffic and the credit round trip in the interface were measured by simulations
  outside the repository, and no bench run measures them. The FLUSH step counts are derived in the *FDB block
  specification* (Flush).
- An expiry formed between a learn's HSH and its SEL is not in that learn's held set, so with a bad-parity way
  whose age code is not 00 the learn could choose a way that a live expiry is about to clear. This is argued from
  the RTL, and no test covers it.
- The bench of commit 3084a97 has run in `make mutants`, in the seed regression and in CI, and not in a full
  sign-off. Release 1.2's sign-off runs used the bench of commit adc4420.
- On the bench of commit 3084a97, run `hazards` fails on seeds 28 and 186 (1,978 of 1,980 simulations of seeds 21
  to 200 pass; seeds 1 to 20 all pass). Case deep-queue-reset's model leaves out the FLUSH of port 4 that runs
  before its core reset, so a station that moves to port 4 as that FLUSH reaches its bucket is cleared, as the
  interface allows, where the model expects it. The fault is the bench's and is not mended
  (`runs/answer_zero.rst`).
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
- Revision B's setup margin is thin. The ECO's own view (the flow's Liberty on the same extraction, about 0.1 ns
  more pessimistic than sign-off) ended at -0.009 ns after its third round, having read -0.433 and -0.191 ns after
  the first two. Its setup repair of round 2 put `u_pending.rq_port[3]` at +0.018 ns on placement estimates for
  the nets it changed, and the routed round read -0.191 ns there; the estimates are the likely cause, which was
  reasoned from these figures and not traced further. Sign-off reads +0.071 ns for revision B and +0.047 ns for
  revision A.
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
failed" in 691 s. A clean checkout of commit adc4420, whose RTL, bench and flow scripts are those of the main
branch, ran the same way on cores 12 to 14 beside the closing run and ended "9 passed, 0 failed", its steps taking
1,158 s. A clean checkout of commit d1ef935, after the closing run's records, ran the same way on cores 0 to 7 and
ended "9 passed, 0 failed", its steps taking 930 s. A clean checkout of commit 2f5bfed, with the bench of commit
aa32e76, ran the same way on cores 0 to 7 and ended "9 passed, 0 failed", its steps taking 575 s. A clean checkout
of commit 95d6d33, with the bench of commit 3084a97, ran the same way on cores 0 to 7 and ended "9 passed, 0
failed", its steps taking 580 s.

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
