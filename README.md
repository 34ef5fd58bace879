# Clematis FDB

The FDB is the 6K-entry MAC address learning and forwarding table of an industrial managed Ethernet switch with
eight 1 GbE and two 2.5 GbE ports. For every frame it looks up the destination, learns or refreshes the source and
returns one forwarding result to the queue manager. It holds 6,144 entries in two hash tables of 512 buckets by 6
ways (12 single-port SRAM macros) with 2-bit ages in two two-port macros, and a host reaches it over a register
ring on its own clock. The block is one flat level, `fdb`, in IHP SG13G2 at 125 MHz.

<img src="doc/images/fdb_routed.png" width="420" alt="Routed FDB: two strips of six ways with their channels, the middle band with the queue, and the age macros at its east end">

The routed block (run signoff-f5, picture by `scripts/layout_picture.tcl` from `make finish`): table A's ways at
the top, table B's at the bottom, each strip facing its channel, the 120 um gaps between ways that carry the
wires between the channels and the middle band, and the age macros at the band's east end.

## Status

The block is **not signed off**. The first full pass is complete on the frozen RTL (RTL freeze at commit d646b4e,
`doc/plan.rst`, RTL freeze): the layout is routed with no router marker and no open net, streamed to GDS, and
`make signoff` has run every stage, the project's own checks and the whole `signoff run signoff/fdb.toml
--record` in both modes on it. The latest run is signoff-f5, built from commit 79e7344 (the flow of the current
commit is the same): SIGNOFF FAIL with 22 checks passing. Its real misses are setup at the slow corner, 40
slew pins, one capacitance pin, one clock pin's slew and 67 NW.b1 markers, each in `signoff/pending` with its
figure; five checks also failed on pending rows of the run before (signoff-f4) that this run made stale, and
those rows are gone. The figures below are from run signoff-f5 unless a row names another; `runs/` describes
each run (`runs/signoff_f5.rst`, `runs/signoff_f4.rst`, `runs/route_f5_f6.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per 1,000 frames, every frame learning | 3,000 | 3,000 | bench `+test=workload`, signoff-f5 |
| Result latency without contention, cycles | 7 | 7 | bench `+test=workload`, `+test=smoke` (each phase) |
| Bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12; gatesim 24 of 24 | signoff-f5 `bench`, `gatesim` |
| Mutants caught, all modules / control logic | 85% / 70% | 90% (27 of 30) / 85% (17 of 20) | signoff-f5; CI |
| Line and branch coverage | 90% / 90% | 99.6% / 99.0% | signoff-f5; CI |
| Logic cells (without ABC buffers and ties) | about 30,000 | 29,875 at `PENDING_DEPTH` 19 | `runs/size_pending_depth.rst` |
| Outline | 52% at 1.6:1 from the measured area | 2,947.2 x 1,840.86 um; 52.44% of the core | `doc/plan.rst`, Floorplan; own utilization check |
| Global route overflow | 0 | 0 | route-f5, `runs/route_f5_f6.rst` |
| Detailed route markers | 0 | 0 (after the fix stage) | route-f5 |
| Setup WNS / TNS, `func`, slow corner | 0 ns | -1.228 ns / -37.23 ns (154 endpoints); -1.372 ns in signoff-f4 | signoff-f5 `slack` |
| Setup, `func` typ / fast; `shift` slow / typ / fast | 0 ns | +2.073 / +2.950 ns; +6.544 / +7.133 / +7.469 ns | signoff-f5 `slack` |
| Hold, `func` slow / typ / fast | 0 ns | +0.242 / +0.106 / +0.019 ns | signoff-f5 `slack` |
| Hold, `shift` slow / typ / fast | 0 ns | +0.291 / +0.138 / +0.036 ns | signoff-f5 `slack` |
| Recovery, `func`, slow corner | 0 ns | +3.146 ns | signoff-f5 `slack` |
| RTL against layout netlist | every register | every register and SRAM input proved | signoff-f5 `rtl`, `equiv` |
| Routing and LVS opens | 0 | 0 (113 clock nets in signoff-f4) | signoff-f5 `routing`, `lvs`, `parasitics` |
| Antenna | 0 | 0 nets | signoff-f5 `antenna` |
| DRC, the kit's deck on the GDS | 0 | 67, all NW.b1 under table B's age macro (290 in signoff-f4) | signoff-f5 `drc` |
| Electrical, slow corner | 1.2 ns slew, 300 fF | 40 pins over in slew (2.0 ns), 1 in capacitance (311 fF) | signoff-f5 `electrical` |
| Static IR drop, VDD / VSS | 3% | 0.0505% / 0.065% | signoff-f5 `ir` |
| Clock insertion, `clk_core`, slow corner | 3.0 ns | 2.145 ns | own `clock_tree` on the final layout of signoff-f5 |
| Clock skew over every sink, SRAM pins included | 0.6 ns | 0.375 ns (slow), 0.300 (typ), 0.255 (fast) | own `clock_tree` |
| Clock pin slew | 150 ps | 1 pin at 152.25 ps (typ) | signoff-f5 `clocks` |
| Hold buffers' share of cell area | 10% | 1.43% (760 cells) | own `hold_buffers` |
| Scan shift through all 8 chains | every bit | 8 chains, 6,005 flops, no wrong bit | own `scan_shift` |
| Four-state reset | no unknown control output | 684 cycles, none | own `four_state` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written, Liberty for slow, typ and fast | `make views` on build f5 |

## Closed and open

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`) and
  integration notes (`doc/integration.rst`).
- Python reference model and two Murphi models (`make model`, outside CI; about 5.5 minutes). Their findings are
  rules in the specification and named cases in the bench.
- Full RTL at full size, frozen at commit d646b4e; a self-checking bench of 12 runs; coverage and mutants in CI.
- The outline derived from the measured cell area, and a floorplan that routes with no overflow.
- The flow from RTL to GDS: synthesis, floorplan, grid, placement, scan stitching, clock trees, repair, global
  and detailed routing, the routed repair, the final stage, the GDS and the hand-off views, each stage saved and
  rebuilt only when its inputs change.
- Whole sign-off runs in both modes on the routed GDS of the frozen RTL (signoff-f4, signoff-f5), the latest
  recorded in `runs/signoff.csv`; the project's own checks on the final layout all pass. The layout netlist
  proves equal to the frozen RTL; no open net, no antenna, no router marker.

Open (figures in `signoff/pending`):
- Setup at the slow corner: -1.228 ns (signoff-f5). The worst family runs from `host_table` through the pending
  queue's wait logic (about 48 levels) to `u_pending.rq_release` and the other request registers. The delay
  lines that set the worst path of signoff-f4 are gone.
- DRC: 67 NW.b1 markers inside way 2 of strip B under table B's age macro, which stands 1.44 um above it.
  Moving the macro one halo clear made the repair at global route stop (GRT-0267, build f6); not yet solved.
- Electrical: 40 pins over the 1.2 ns slew limit and 1 over 300 fF at the slow corner; 1 clock pin at 152.25 ps
  at the typical corner. The routed repair can size but not rebuffer.
- The hand-off views are written from a layout that is not signed off.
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
placement with the flow's checks, the floorplan check and its bad-input test (revision B's SDC figures among
them), the ECO's moved-cell check on the placed database and on a copy with 4% of its cells moved, and
`signoff run --early` on the placed database. A clean checkout of commit 77b33e0, before the moved-cell step,
ran as CI runs it (CI=true, empty HOME): "8 passed, 0 failed", its steps taking 697 s. The moved-cell step has not run in CI yet. Other targets:

| Target | Does |
|---|---|
| `make bench` | `signoff run signoff/fdb.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement under `build/fdb/` |
| `make signoff` | every stage to GDS, then the project's own scripts and `signoff run signoff/fdb.toml` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make model` | Python model self-test, vectors check and the Murphi models |
| `make eco` | revision B's ECO on `$(BUILD)/finish/fdb_final.odb` into `$(ECO_BUILD)/eco/` (default `build/fdb_revb`), see `runs/eco_f5.rst` |
| `make own-checks-revb` | the project's own checks on revision B's layout, with the share of cells that the ECO moved |
| `make check-eco-moved-test` | the moved-cell check on a database against itself, then on a copy with 4% moved, which must fail |

Each stage saves its database and runs again only when the content of its inputs changes. OpenROAD reads a stage's
script as it runs, so a script must not be edited while its stage runs: build f5's route stage read the last
214 bytes of an edited `flow/route.tcl` after writing its database and stopped on them.
