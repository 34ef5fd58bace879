# Clematis FDB

The FDB is the 6K-entry MAC address learning and forwarding table of an industrial managed Ethernet switch with
eight 1 GbE and two 2.5 GbE ports. For every frame it looks up the destination, learns or refreshes the source and
returns one forwarding result to the queue manager. It holds 6,144 entries in two hash tables of 512 buckets by 6
ways (12 single-port SRAM macros) with 2-bit ages in two two-port macros, and a host reaches it over a register
ring on its own clock. The block is one flat level, `fdb`, in IHP SG13G2 at 125 MHz. Revision A is the block at
the base figures; revision B is an ECO of revision A's routed database with 60 ps hold uncertainty and 0.8 ns
data transition.

<img src="doc/images/fdb_routed.png" width="420" alt="Routed FDB: two strips of six ways with their channels, the middle band with the queue, and the age macros at its east end">

The routed block of run signoff-a1 (picture by `scripts/layout_picture.tcl` from `make finish`): table A's ways at
the top, table B's at the bottom, each strip facing its channel, the 120 um gaps between ways that carry the
wires between the channels and the middle band, and the age macros at the band's east end.

## Status

Neither revision is signed off. Revision A's closing run, signoff-a1, is a whole `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 35437d9 (RTL frozen at commit 3cf0fc4) with an empty
build folder. It gives SIGNOFF FAIL. Its real misses are setup at the slow corner (-0.279 ns on 2 endpoints) and
18 pins over the 1.2 ns slew limit, each in `signoff/pending` with its figure. Revision B's ECO ran in three
rounds on that run's final database (run eco-a2, commit 55c4d89), and sign-off's timing and frozen groups ran on
it (run signoff-revb-a2): setup -0.031 ns on 4 endpoints and 40 pins over 0.8 ns remain, and its other groups
have not run. Release 1.0 is not named. Figures of revision A come from commit 35437d9, those of revision B from
commit 55c4d89 (`runs/signoff_a1.rst`, `runs/eco_a1.rst`).

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Throughput, cycles per 1,000 frames, every frame learning | 3,000 | 3,000 | same RTL | signoff-a1 `bench` |
| Result latency without contention, cycles | 7 | 7 | same RTL | signoff-a1 `bench` |
| Bench runs passing | all | 16 of 16 items | same RTL | signoff-a1 `bench` |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 28 / 18 | same RTL | CI of commit 3329317 (`runs/mutants.rst`) |
| Line and branch coverage | 90% / 90% | 99.65% / 98.59% | same RTL | CI of commit 3329317 |
| Setup WNS, `func` slow / typ / fast | 0 ns | -0.279 (2 endpoints, TNS -0.288) / +2.079 / +2.964 ns | -0.031 ns slow (4 endpoints, TNS -0.078) | signoff-a1 `slack`; B: signoff-revb-a2 |
| Setup WNS, `shift` slow / typ / fast | 0 ns | +6.260 / +6.975 / +7.371 ns | | signoff-a1 `slack` |
| Hold WNS, `func` slow / typ / fast | 0 ns (40 ps A, 60 ps B) | +0.196 / +0.112 / +0.054 ns | worst +0.068 ns | signoff-a1 `slack`; B: signoff-revb-a2 |
| Hold WNS, `shift` slow / typ / fast | 0 ns | +0.272 / +0.139 / +0.062 ns | | signoff-a1 `slack` |
| Slew on data nets, slow corner | 1.2 ns A, 0.8 ns B | 18 pins over, worst 1.772 ns | 40 pins over, worst 1.312 ns | signoff-a1 `electrical`; B: signoff-revb-a2 |
| Capacitance, slow corner | 300 fF | 0 pins over | 0 pins over | signoff-a1 `electrical`; B: signoff-revb-a2 |
| Clock pin slew, typical corner | 150 ps | met (worst 83 ps typ, 118 ps slow) | met | signoff-a1 `clocks`; own `clock_tree`; B: signoff-revb-a2 `clocks` |
| DRC, the kit's deck on the GDS | 0 | not run (GDS written by eco-a2) | signoff-a1 `drc` |
| LVS, routing opens, antenna | 0 | clean; no open net; 0 nets | | signoff-a1 `lvs`, `routing`, `antenna` |
| Static IR drop | 3% | 0.056% (0.67 mV) | | signoff-a1 `ir` |
| Power at the typical corner | | 86.3 mW (23.9 mW in the macros) | | signoff-a1 `power` |
| Clock insertion, `clk_core`, slow | 3.0 ns | 2.232 ns | | own `clock_tree`, signoff-a1 |
| Clock skew over every sink, slow / typ / fast | 0.6 ns | 0.423 / 0.331 / 0.277 ns | | own `clock_tree`, signoff-a1 |
| Hold buffers' share of cell area | 10% | 1.17% | 1.43% | own `hold_buffers`, signoff-a1; B: eco-a2 |
| Utilization of the core | 52% at the outline | 52.55% | | own `utilization`, signoff-a1 |
| Die area and aspect | 5,530,000 um2, 1.55 to 1.65 | 2,967.36 x 1,863.54 um, 1.59 | same outline | signoff-a1 `goals` |
| Scan shift through all 8 chains | every bit | 6,005 flops, no wrong bit | | own `scan_shift`, signoff-a1 |
| Four-state reset | no unknown control output | none | | own `four_state`, signoff-a1 |
| Instances moved by the ECO | 3% | | 0.175% (86; 511 added, 151 resized) | own `eco_moved` on eco-a2 |
| Frozen cells, pins, clock tree | unchanged | | unchanged | signoff-revb-a2 `frozen` |

The figures of run signoff-f5, the first freeze's last sign-off, are in `runs/signoff_f5.rst`.

## Closed and open

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`) and
  integration notes for both revisions (`doc/integration.rst`).
- Python reference model and two Murphi models (`make model`, outside CI).
- Full RTL at full size, frozen at commit 3cf0fc4 after the SEL stage and pending queue were formed a cycle
  earlier from registers (`doc/plan.rst`, RTL freeze; reviewed in `doc/design_review.rst`, rows S-1 to S-8).
- The flow from RTL to GDS, with the flow's estimates and extractions at sign-off's corner capacitance and via
  resistance (`runs/correlation_f5.rst`), the age macros clear of the ways by the kit's NW.b1 rule, leaf buffers
  for far clock sinks, a full global route after each repair at global route, and a routed repair in rounds.
- Setup at the slow corner from -1.228 ns on 154 endpoints (signoff-f5) to -0.279 ns on 2 (signoff-a1); slew
  misses from 40 pins to 18; the capacitance miss and the clock pin slew miss gone.
- The revision B ECO as a scripted stage (`make eco`), its constraints by mode, its sign-off configuration
  (`signoff/fdb_revb.toml`) and the moved-cell check.

Open (figures in `signoff/pending`):
- Revision A setup at the slow corner: -0.279 ns, `u_select.cmp_match_pick` to `u_select.carry_present_q`
  (28 levels), and one more endpoint. The routed repair reached +0.004 ns in the flow's view before its nets
  were routed again, and the reroute took it back.
- Revision A slew: 18 pins over 1.2 ns at the slow corner, worst 1.772 ns, among them the outputs of
  `u_table_a.rdata[242]` and `rdata[245]`, which the slew round on the extracted repair did not buffer.
- Revision B: setup -0.031 ns on 4 endpoints and 40 pins over 0.8 ns after three ECO rounds (run
  signoff-revb-a2); its drc, lvs, routing and the other groups, its own checks through make and its views have
  not run (`runs/eco_a1.rst`).
- Release 1.0: not run, since neither revision passes.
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
its cells moved, and `signoff run --early` on the placed database. A clean checkout of commit 52ae309 ran as CI
runs it (CI=true, empty HOME): "9 passed, 0 failed", its steps taking 589 s. The later commits change documents
and run records only.

| Target | Does |
|---|---|
| `make bench` | `signoff run signoff/fdb.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement under `build/fdb/` |
| `make signoff` | every stage to GDS, the ECO, the project's own scripts and `signoff run` for both revisions (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`); with `-j2` and `ECO_CPUS` apart from `FLOW_CPUS`, revision B's half runs beside revision A's sign-off |
| `make views` | hand-off views of both revisions: GDS, LEF, Liberty at slow, typ and fast, netlist, SPEF of each corner, SDC of each mode |
| `make eco` | revision B's ECO on `$(BUILD)/finish/fdb_final.odb` into `$(ECO_BUILD)/eco/` (default `build/fdb_revb`) |
| `make own-checks-revb` | the project's own checks on revision B's layout, with the share of cells that the ECO moved |
| `make prelayout` | hierarchical synthesis and timing before layout, by path family |
| `make model` | Python model self-test, vectors check and the Murphi models |

Each stage saves its database and runs again only when the content of its inputs changes. OpenROAD reads a stage's
script as it runs, so a script must not be edited while its stage runs.
