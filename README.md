# Clematis FDB

The FDB is the 6K-entry MAC address learning and forwarding table of an industrial managed Ethernet switch with
eight 1 GbE and two 2.5 GbE ports. For every frame it looks up the destination, learns or refreshes the source and
returns one forwarding result to the queue manager. It holds 6,144 entries in two hash tables of 512 buckets by 6
ways (12 single-port SRAM macros) with 2-bit ages in two two-port macros, and a host reaches it over a register
ring on its own clock. The block is one flat level, `fdb`, in IHP SG13G2 at 125 MHz.

<img src="doc/images/fdb_routed.png" width="420" alt="Routed FDB: two strips of six ways with their channels, the middle band with the queue, and the age macros at its east end">

The routed block (run route-f2, picture by `scripts/layout_picture.tcl` from `make finish`): table A's ways at the
top, table B's at the bottom, each strip facing its channel, the 120 um gaps between ways that carry the wires
between the channels and the middle band, and the age macros at the band's east end.

## Status

The block is **not signed off**. The first full pass has run: the block is routed with no router marker, the GDS
is streamed, and `signoff run signoff/fdb.toml` has run whole in both modes on it (run signoff-f2): SIGNOFF FAIL,
with every miss listed in `signoff/pending` by its figure. RTL freeze is declared at commit d646b4e
(`doc/plan.rst`, RTL freeze).

The layout that was signed off (route-f2) is one step behind the frozen RTL: it was built from the RTL of commit
e7bcb4d with the flow of commit 94479ed through detailed routing, then repaired and finished with the fix and
final stages of commit 3a0d3ad. The frozen RTL changes one register (a shared age code) and the synthesis keeps
state encodings; its layout is being routed with the current flow and is not in these figures. Runs are
described in `runs/`; layout figures below are from run signoff-f2 unless a row names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per 1,000 frames, every frame learning | 3,000 | 3,000 | bench `+test=workload`, signoff-f2 |
| Result latency without contention, cycles | 7 | 7 | bench `+test=workload`, `+test=smoke` (each phase) |
| Bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12; gatesim 24 of 24 | signoff-f2 |
| Mutants caught, all modules / control logic | 85% / 70% | 90% (27 of 30) / 85% (17 of 20) | signoff-f2; the same on the frozen RTL |
| Line and branch coverage | 90% / 90% | 99.6% / 99.0% | signoff-f2; the same on the frozen RTL |
| Logic cells (without ABC buffers and ties) | about 30,000 | 29,875 at `PENDING_DEPTH` 19 | `runs/size_pending_depth.rst` |
| Outline | 52% at 1.6:1 from the measured area | 2,947.2 x 1,840.86 um; 52.3% of the core | `doc/plan.rst`, Floorplan; own utilization check |
| Global route overflow | 0 | 0 | route-f2, `runs/route_full.rst` |
| Detailed route markers | 0 | 0 (after the fix stage) | route-f2 |
| Setup WNS / TNS, `func`, slow corner | 0 ns | -1.145 ns / -35.36 ns (183 endpoints) | signoff-f2 `slack` |
| Recovery, `func`, slow corner | 0 ns | -0.391 ns (12 endpoints, the core reset) | signoff-f2 `slack` |
| Hold, every mode and corner | 0 ns | met | signoff-f2 `slack` |
| Routing opens | 0 | 111 clock nets | signoff-f2 `routing`, `lvs` |
| Antenna | 0 | 1 net (ratio 219.8 of 200) | signoff-f2 `antenna` |
| DRC, the kit's deck on the GDS | 0 | 265: M4.d 65 and M5.d 133 on the open clock nets, NW.b1 67 at table B's age macro | signoff-f2 `drc` |
| Static IR drop, VDD / VSS | 3% | 0.07% / 0.06% | signoff-f2 `ir` |
| Clock insertion, `clk_core`, slow corner | 3.0 ns | 2.109 ns | own `clock_tree` on the final layout of route-f2 |
| Clock skew over every sink, SRAM pins included | 0.6 ns | 0.484 ns (slow), 0.379 (typ), 0.316 (fast) | own `clock_tree` |
| Hold buffers' share of cell area | 10% | 1.07% (562 cells) | own `hold_buffers` |
| Scan shift through all 8 chains | every bit | 8 chains, 5,992 flops, no wrong bit | own `scan_shift` |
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
- A whole sign-off run in both modes on a routed GDS, and the project's own checks on the final layout, all
  passing.

Open (figures in `signoff/pending`):
- Setup at the slow corner (-1.145 ns): queue paths into the entries' clock-gate enables and the HSH key
  compare, whose wires between the middle band and the channels run round the ways.
- 111 clock nets opened by the routed repair of route-f2, which moved clock cells; the flow now locks unchanged
  cells there. The fix is not yet proven on a routed layout.
- The layout of the frozen RTL: sign-off's `rtl` check fails on route-f2 (371 registers unproved, from the
  state-machine recoding and the merged age code that the frozen RTL and synthesis now avoid).
- DRC: 67 NW.b1 well-spacing markers along the south edge of table B's age macro, cause not yet found; the
  M4.d and M5.d markers come with the clock opens.
- Electrical: 95 pins over the 1.2 ns slew limit and 2 over the 300 fF limit at the slow corner; 2 clock pins
  over 150 ps at the typical corner.
- The hand-off views (`make views`) have not been written from a signed-off layout.
- A raw host write of a word whose key hashes to another bucket is treated as keyed for a few cycles (see the known
  limitations in `doc/interface.rst`).

## Using it

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow scripts' IHP platform in `$FLOW_HOME` (for tracks and RC). `rumur` is needed only for `make model`.

The test command, which CI runs:

    bash .ci/run

It runs `make ci`: the bench with coverage and mutants, synthesis through placement with the flow's checks, the
floorplan check and its bad-input test, and `signoff run --early` on the placed database. Other targets:

| Target | Does |
|---|---|
| `make bench` | `signoff run signoff/fdb.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement under `build/fdb/` |
| `make signoff` | every stage to GDS, then `signoff run signoff/fdb.toml` and the project's own scripts |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make model` | Python model self-test, vectors check and the Murphi models |

Each stage saves its database and runs again only when the content of its inputs changes.
