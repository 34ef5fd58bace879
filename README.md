# Clematis FDB

The FDB is the 6K-entry MAC address learning and forwarding table of an industrial managed Ethernet switch with
eight 1 GbE and two 2.5 GbE ports. For every frame it looks up the destination, learns or refreshes the source and
returns one forwarding result to the queue manager. It holds 6,144 entries in two hash tables of 512 buckets by 6
ways (12 single-port SRAM macros) with 2-bit ages in two two-port macros, and a host reaches it over a register
ring on its own clock. The block is one flat level, `fdb`, in IHP SG13G2 at 125 MHz.

<img src="doc/images/fdb_routed.png" width="420" alt="Routed FDB: two strips of six ways with their channels, the middle band with the queue, and the age macros at its east end">

The routed block (run signoff-f4, picture by `scripts/layout_picture.tcl` from `make finish`): table A's ways at
the top, table B's at the bottom, each strip facing its channel, the 120 um gaps between ways that carry the
wires between the channels and the middle band, and the age macros at the band's east end.

## Status

The block is **not signed off**. The first full pass is complete on the frozen RTL: the layout of RTL freeze
commit d646b4e is routed with no router marker, streamed to GDS, and `make signoff` has run every stage and the
whole `signoff run signoff/fdb.toml` in both modes on it (run signoff-f4, flow of commit 77bfaa2): SIGNOFF FAIL,
with 20 checks passing and every miss listed in `signoff/pending` by its figure. RTL freeze is declared at
commit d646b4e (`doc/plan.rst`, RTL freeze). The figures below are from run signoff-f4 unless a row names
another; `runs/signoff_f4.rst` gives the causes found since.

The flow has changed since signoff-f4 (commit 79e7344; the current flow is the same): rebuffer delay lines are
removed after each buffering repair (setup -0.99 ns on the routed and extracted layout of build f5, against
-1.53 ns in f4), the routed repair routes every clock net with the trunk rule from scratch, and a separate
extraction finds nets left open. Build f5 of that flow is not yet signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per 1,000 frames, every frame learning | 3,000 | 3,000 | bench `+test=workload`, signoff-f4 |
| Result latency without contention, cycles | 7 | 7 | bench `+test=workload`, `+test=smoke` (each phase) |
| Bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12; gatesim 24 of 24 | signoff-f4 `bench`, `gatesim` |
| Mutants caught, all modules / control logic | 85% / 70% | 90% (27 of 30) / 85% (17 of 20) | signoff-f4; CI |
| Line and branch coverage | 90% / 90% | 99.6% / 99.0% | signoff-f4; CI |
| Logic cells (without ABC buffers and ties) | about 30,000 | 29,875 at `PENDING_DEPTH` 19 | `runs/size_pending_depth.rst` |
| Outline | 52% at 1.6:1 from the measured area | 2,947.2 x 1,840.86 um; 52.38% of the core | `doc/plan.rst`, Floorplan; own utilization check |
| Global route overflow | 0 | 0 | route-f4, `runs/route_full.rst` |
| Detailed route markers | 0 | 0 (after the fix stage) | route-f4 |
| Setup WNS / TNS, `func`, slow corner | 0 ns | -1.372 ns / -62.78 ns (212 endpoints) | signoff-f4 `slack` |
| Setup, `func` typ / fast; `shift` slow | 0 ns | +2.125 / +3.001 ns; +6.506 ns | signoff-f4 `slack` |
| Hold, `func` slow / typ / fast | 0 ns | +0.175 / +0.074 / +0.020 ns | signoff-f4 `slack` |
| Hold, `shift` slow / typ / fast | 0 ns | +0.252 / +0.121 / +0.042 ns | signoff-f4 `slack` |
| Recovery, `func`, slow corner | 0 ns | +2.645 ns | signoff-f4 `slack` |
| RTL against layout netlist | every register | every register and SRAM input proved | signoff-f4 `rtl`, `equiv` |
| Routing opens | 0 | 113 clock nets with the trunk rule | signoff-f4 `routing`, `lvs`, `parasitics` |
| Antenna | 0 | 0 nets | signoff-f4 `antenna` |
| DRC, the kit's deck on the GDS | 0 | 290: M4.d 63 and M5.d 160 on the open clock nets, NW.b1 67 under table B's age macro | signoff-f4 `drc` |
| Electrical, slow corner | 1.2 ns slew, 300 fF | 115 pins over in slew (2.147 ns), 2 in capacitance (331 fF) | signoff-f4 `electrical` |
| Static IR drop, VDD / VSS | 3% | 0.050% / 0.065% | signoff-f4 `ir` |
| Clock insertion, `clk_core`, slow corner | 3.0 ns | 2.062 ns | own `clock_tree` on the final layout of signoff-f4 |
| Clock skew over every sink, SRAM pins included | 0.6 ns | 0.367 ns (slow), 0.295 (typ), 0.264 (fast) | own `clock_tree` |
| Clock pin slew | 150 ps | 1 pin at 152.8 ps (typ) | signoff-f4 `clocks` |
| Hold buffers' share of cell area | 10% | 1.10% (586 cells) | own `hold_buffers` |
| Scan shift through all 8 chains | every bit | 8 chains, 6,005 flops, no wrong bit | own `scan_shift` |
| Four-state reset | no unknown control output | 684 cycles, none | own `four_state` |

## Closed and open

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`) and
  integration notes (`doc/integration.rst`).
- Python reference model and two Murphi models (`make model`, outside CI; about 5.5 minutes). Their findings are
  rules in the specification and named cases in the bench.
- Full RTL at full size, frozen at commit d646b4e; a self-checking bench of 12 runs; coverage and mutants in CI.
- The outline derived from the measured cell area, and a floorplan that routes with no overflow.
- The flow from RTL to GDS: synthesis, floorplan, grid, placement, scan stitching, clock trees, repair, global
  and detailed routing, the routed repair, the final stage and the GDS, each stage saved and rebuilt only when
  its inputs change.
- A whole sign-off run in both modes on the routed GDS of the frozen RTL (signoff-f4), and the project's own
  checks on the final layout, all passing. The layout netlist proves equal to the frozen RTL.

Open (figures in `signoff/pending`):
- Setup at the slow corner (-1.372 ns in signoff-f4). The worst path ran through a 48-cell rebuffer delay line;
  with the lines removed, build f5 stands at -0.99 ns routed and extracted before its routed repair. The
  remaining family runs from `host_table` through the pending queue's wait logic (about 50 levels) to the
  request registers.
- 113 clock nets with the trunk rule left open by the routed repair's incremental route, with their Min_Area
  DRC markers (M4.d 63, M5.d 160). The flow now routes those nets from scratch there; trials on the f4 layout
  closed every open (`runs/signoff_f4.rst`).
- DRC: 67 NW.b1 markers inside way 2 of strip B under table B's age macro, which stands 1.44 um above it.
  Moving the macro one halo clear made the repair at global route stop (GRT-0267, build f6); not yet solved.
- Electrical: 115 pins over the 1.2 ns slew limit and 2 over 300 fF at the slow corner; 1 clock pin at 152.8 ps.
  The repair at global route now keeps a 40% slew margin.
- `runs/signoff.csv` is not yet written (a whole run with `--record`).
- The hand-off views (`make views`) have not been written from a signed-off layout; the script has written the
  typical corner's Liberty and the LEF from the final layout of signoff-f4.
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
placement with the flow's checks, the floorplan check and its bad-input test, and `signoff run --early` on the
placed database. A clean checkout of commit 9714ac3, whose CI steps and inputs are those of the current commit,
ran it as CI does (CI=true, empty HOME): "8 passed, 0 failed" in 18 minutes. Other targets:

| Target | Does |
|---|---|
| `make bench` | `signoff run signoff/fdb.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement under `build/fdb/` |
| `make signoff` | every stage to GDS, then the project's own scripts and `signoff run signoff/fdb.toml` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make model` | Python model self-test, vectors check and the Murphi models |

Each stage saves its database and runs again only when the content of its inputs changes. OpenROAD reads a stage's
script as it runs, so a script must not be edited while its stage runs: build f5's route stage read the last
214 bytes of an edited `flow/route.tcl` after writing its database and stopped on them.
