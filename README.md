# Clematis FDB

The FDB is the 6K-entry MAC address learning and forwarding table of an industrial managed Ethernet switch with
eight 1 GbE and two 2.5 GbE ports. For every frame it looks up the destination, learns or refreshes the source and
returns one forwarding result to the queue manager. It holds 6,144 entries in two hash tables of 512 buckets by 6
ways (12 single-port SRAM macros) with 2-bit ages in two two-port macros, and a host reaches it over a register
ring on its own clock. The block is one flat level, `fdb`, in IHP SG13G2 at 125 MHz. Revision A is the block at
the base figures; revision B is an ECO of revision A's routed database with 60 ps hold uncertainty and 0.8 ns
data transition.

<img src="doc/images/fdb_routed.png" width="420" alt="Routed FDB: two strips of six ways with their channels, the middle band with the queue, and the age macros at its east end">

The routed block of run signoff-a2 (picture by `scripts/layout_picture.tcl` from `make finish`): table A's ways at
the top, table B's at the bottom, each strip facing its channel, the 120 um gaps between ways that carry the
wires between the channels and the middle band, and the age macros at the band's east end.

## Status

Revision A is signed off: run signoff-a2-confirm gives SIGNOFF PASS for `fdb` (29 checks passed) at commit d315878.
Its closing run, signoff-a2, is one `make -j2 signoff SIGNOFF_FLAGS=--record` from a clean clone of commit 5dea6b9,
moved forward to commit 8a86887 before the stages that read the changed files ran (`runs/signoff_a2.rst`), with an
empty build folder (RTL frozen at commit 3cf0fc4). In it every check of revision A passed on its items; the verdict
was FAIL only on the two pending rows of run signoff-a1 that it made stale. With the rows removed, `make signoff-a`
at commit d315878 on the same build ran sign-off again (run signoff-a2-confirm). Revision B is not signed off. Its
ECO on the signed-off database stopped twice in round 2 with GRT-0183 in the antenna repair's second iteration
(runs eco-a5 and eco-a6, `runs/eco_a2.rst`); the repair now runs one iteration a call. Its last sign-off figures
(run signoff-revb-a2, timing and frozen groups only) are of an ECO on revision A's previous database and stand in
`signoff/pending`. Release 1.0 is not named.

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Throughput, cycles per 1,000 frames, every frame learning | 3,000 | 3,000 | same RTL | signoff-a2 `bench` |
| Result latency without contention, cycles | 7 | 7 | same RTL | signoff-a2 `bench` |
| Bench runs passing | all | 16 of 16 items | same RTL | signoff-a2 `bench` |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 28 / 18 (93.3% / 90.0%) | same RTL | signoff-a2 `mutants`; `runs/mutants.rst` |
| Line and branch coverage | 90% / 90% | 99.65% / 98.59% | same RTL | signoff-a2 `coverage` |
| Setup WNS, `func` slow / typ / fast | 0 ns | +0.050 / +2.088 / +2.972 ns | -0.031 ns slow (4 endpoints), on signoff-a1's database | signoff-a2 `slack`; B: signoff-revb-a2 |
| Setup WNS, `shift` slow / typ / fast | 0 ns | +6.261 / +6.975 / +7.371 ns | met (signoff-revb-a2) | signoff-a2 `slack`; B: signoff-revb-a2 |
| Hold WNS, `func` slow / typ / fast | 0 ns (40 ps A, 60 ps B) | +0.196 / +0.112 / +0.049 ns | worst +0.068 ns with 60 ps (signoff-revb-a2) | signoff-a2 `slack`; B: signoff-revb-a2 |
| Hold WNS, `shift` slow / typ / fast | 0 ns | +0.301 / +0.159 / +0.071 ns | met (signoff-revb-a2) | signoff-a2 `slack`; B: signoff-revb-a2 |
| Slew on data nets, slow corner | 1.2 ns A, 0.8 ns B | 0 pins over, worst 1.080 ns | 40 pins over 0.8 ns, worst 1.312 ns (signoff-revb-a2) | signoff-a2 `electrical`; B: signoff-revb-a2 |
| Capacitance, every corner | the cells' limits | 0 pins over | 0 pins over (signoff-revb-a2) | signoff-a2 `electrical`; B: signoff-revb-a2 |
| Clock pin slew, typical corner | 150 ps | 82 ps (118 ps slow) | met (signoff-revb-a2) | signoff-a2 `clocks`, own `clock_tree`; B: signoff-revb-a2 |
| DRC, the kit's deck on the GDS | 0 | 0 markers | not run | signoff-a2 `drc` |
| LVS, routing opens, antenna | 0 | 11 of 11; 0 of 47,723 nets open; 0 nets | not run | signoff-a2 `lvs`, `routing`, `antenna` |
| Static IR drop | 3% | 0.056% (0.67 mV) | not run | signoff-a2 `ir` |
| Power at the typical corner | | 86.4 mW (23.9 mW in the macros) | | signoff-a2 `power` |
| Clock insertion, `clk_core`, slow | 3.0 ns | 2.238 ns | not measured; the ECO leaves the tree as it is | own `clock_tree` in signoff-a2 |
| Clock skew over every sink, slow / typ / fast | 0.6 ns | 0.423 / 0.331 / 0.275 ns | not measured; the ECO leaves the tree as it is | own `clock_tree` in signoff-a2 |
| Hold buffers' share of cell area | 10% | 1.19% | 1.43% (eco-a2) | own `hold_buffers` in signoff-a2; B: `runs/eco_a1.rst` |
| Utilization of the core | 52% at the outline | 52.56% | | own `utilization`, signoff-a2 `placement` |
| Die area and aspect | 5,530,000 um2, 1.55 to 1.65 | 2,967.36 x 1,863.54 um, 5,529,794 um2, 1.592 | same outline | signoff-a2 `goals` |
| Scan shift through all 8 chains | every bit | 6,240 flops, no wrong bit | not run | own `scan_shift` in signoff-a2 |
| Four-state reset | no unknown control output | none in 684 cycles | not run | own `four_state` in signoff-a2 |
| Instances moved by the ECO | 3% | | 0.175% (eco-a2) | own `eco_moved`, `runs/eco_a1.rst` |
| Frozen cells, pins, clock tree | unchanged | | unchanged (signoff-revb-a2) | signoff-revb-a2 `frozen` |

Revision A's figures come from commit 8a86887 (run signoff-a2, whose stages are those of that commit). Revision B's
come from commit 55c4d89 (ECO run eco-a2 and sign-off run signoff-revb-a2 on revision A's previous database of run
signoff-a1, `runs/eco_a1.rst`); they are not yet figures of the signed-off revision A. The figures of run
signoff-a1, the previous closing run, are in `runs/signoff_a1.rst`, and those of signoff-f5, the first freeze's
last sign-off, in `runs/signoff_f5.rst`.

## Closed and open

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`) and
  integration notes for both revisions (`doc/integration.rst`).
- Python reference model and two Murphi models (`make model`, outside CI).
- Full RTL at full size, frozen at commit 3cf0fc4 after the SEL stage and pending queue were formed a cycle
  earlier from registers (`doc/plan.rst`, RTL freeze; reviewed in `doc/design_review.rst`, rows S-1 to S-8).
- The flow from RTL to GDS, with the flow's estimates and extractions at sign-off's corner capacitance and via
  resistance (`runs/correlation_f5.rst`), the age macros clear of the ways by the kit's NW.b1 rule, leaf buffers
  for far clock sinks, a full global route after each repair at global route, and a routed repair in rounds that
  buffers the drivers of nets left over the slew limit and ends with a sizing round.
- Revision A's sign-off: setup at the slow corner from -1.228 ns on 154 endpoints (signoff-f5) through -0.279 ns
  on 2 (signoff-a1) to +0.050 ns (signoff-a2); slew misses from 40 pins to 18 to none; capacitance, clock pin slew
  and NW.b1 misses gone.
- The revision B ECO as a scripted stage (`make eco`) that repairs slew, setup and hold in rounds, its constraints
  by mode, its sign-off configuration (`signoff/fdb_revb.toml`) and the moved-cell check; `make -j2 signoff` runs
  it beside revision A's sign-off.

Open (figures in `signoff/pending`):
- Revision B: no ECO has yet run through on the signed-off revision A database (runs eco-a5 and eco-a6 stopped
  with GRT-0183 in round 2's antenna repair; with the repair at one iteration a call, run eco-a7 passed that point
  and was stopped by hand in the detailed route after it). Its
  last sign-off, on the previous database: setup -0.031 ns on 4 endpoints and 40 pins over 0.8 ns (timing and
  frozen groups only); its drc, lvs, routing and the other groups and its own checks have not run.
- Hand-off views: revision A's were written from its signed-off database by the commands of `make views`, run
  by hand while the ECO ran; `make views` itself, and revision B's views, have not run.
- Release 1.0: not run, since revision B does not pass.
- Four mutant survivors, two of them reachable only with a nearly full queue (`runs/mutants.rst`); the bench's
  hazards run with seed 3 fails on a bench fault (row S-8 of the review).
- A raw host write of a word whose key hashes to another bucket is treated as keyed for a few cycles (see the known
  limitations in `doc/interface.rst`).

## Using it

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow scripts' IHP platform in `$FLOW_HOME` (for tracks and RC). `rumur` is needed only for `make model`.

The test command, which CI runs:

    bash .ci/run

It runs `make ci`: the bench with coverage and mutants, the routed repair's open-net finder
(`scripts/spef_opens.py`) on a hand-written SPEF and on a damaged copy that must fail, synthesis through
placement with the flow's checks, the floorplan check and its bad-input test (the age macros' well clearance and
revision B's SDC figures among them), the ECO's moved-cell check on the placed database and on a copy with 4% of
its cells moved, and `signoff run --early` on the placed database. A clean checkout of commit 8fd869b ran as CI
runs it (CI=true, empty HOME): "9 passed, 0 failed", its steps taking 440 s. The later commits change documents
and run records only.

| Target | Does |
|---|---|
| `make bench` | `signoff run signoff/fdb.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement under `build/fdb/` |
| `make signoff` | every stage to GDS, the ECO, the project's own scripts and `signoff run` for both revisions (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`); with `-j2` and `ECO_CPUS` apart from `FLOW_CPUS`, revision B's half runs beside revision A's sign-off |
| `make signoff-a`, `make signoff-b` | one revision's half of `make signoff`: its own checks and its sign-off (B's with the ECO) |
| `make views` | hand-off views of both revisions: GDS, LEF, Liberty at slow, typ and fast, netlist, SPEF of each corner, SDC of each mode |
| `make eco` | revision B's ECO on `$(BUILD)/finish/fdb_final.odb` into `$(ECO_BUILD)/eco/` (default `build/fdb_revb`) |
| `make own-checks-revb` | the project's own checks on revision B's layout, with the share of cells that the ECO moved |
| `make prelayout` | hierarchical synthesis and timing before layout, by path family |
| `make model` | Python model self-test, vectors check and the Murphi models |

Each stage saves its database and runs again only when the content of its inputs changes. OpenROAD reads a stage's
script as it runs, so a script must not be edited while its stage runs.
