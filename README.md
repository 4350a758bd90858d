# Hiiaka-VCS

Hiiaka-VCS is the transmit virtual channel and unordered I/O scheduler of a
memory-expansion device's x4 PCIe 6 / CXL 3 port. It takes TLPs from the
device fabric into 16 queues (four functions, each with posted, non-posted,
completion and unordered queues), picks one queue head per cycle by weighted
round robin under PCIe ordering and the partner's flow-control credits,
packs the picked TLPs into 236-byte flits for the link layer, and retires
the completions of its own requests through four tag-tracker banks. It is one
flat block, `hiiaka_vcs`, in ASAP7 at 1.25 ns (SS, 0.63 V, 100 C), with ten
SRAM macros.

![Routed block, M2 to M7](runs/final.png)

The design is described in `doc/`: the specification (`doc/specification.rst`),
the ports and registers (`doc/interface.rst`), integration notes
(`doc/integration.rst`), the design review (`doc/design_review.rst`) and the
Murphi models (`doc/models.rst`).

## Status

The RTL is frozen at commit 40aa8d7: from there on an RTL change needs a
reason from a report, a review or a failing test. The outline is fixed
with it (core 433.24 x 86.40 um, die 435.40 x 90.72 um, 39,499 um2, from 54%
starting utilization).

The block has been routed to GDS once, and a whole `signoff run` in
both modes at SS, TT and FF was started on it. It is **not signed off**.
The run started with no pending list in place, and had not finished its
routing, RTL-match and project checks when this was written. Every item
that had failed by then is listed in `signoff/pending` with its figure and
cause; no run has yet been made with that list in place.

The routed database (`build/flow_a`) was made by the flow of 4048738 to
b4a77cd on the first pass's repaired global route: a second global route
without overflow, 30 detailed-route iterations on 12 threads (73 markers
left, all on clock-trunk nets), fill, and a GDS with the macros as black
boxes. `runs/second_pass.rst` records it, and `runs/clock_tree.rst` the
clock-tree change of 52cb7ea, which has been taken only to global route so
far. `make signoff` has been started once from a clean clone (c7705dd)
and stopped in detailed routing, so no complete record of it exists yet.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| picks per cycle, sustained workload | at least 1.0 | 1.0 | bench `test=workload`, 2538528 |
| payload in and out per cycle | at least 64 bytes | 64 and 64 bytes | bench `test=workload`, 2538528 |
| pick to south edge, uncontended | at most 7 cycles | 6 | bench `test=latency`, 2538528 |
| completion south to north | at most 6 cycles | 5 | bench `test=latency`, 2538528 |
| bench coverage | 90% of lines and branches | pass: nothing left uncovered, 2 of 532 points excluded with a reason | whole sign-off run on `build/flow_a` |
| mutants caught | 85% of 30, 70% of 20 | pass, both sets | same |
| Murphi models | each within 5 minutes without error | ordering 41 s, pick_credits 81 s, pick_order 108 s, no error | `make model`, 7150210 |
| setup at SS, 1.25 ns, both modes | slack at least 0 | -264.8 ps in functional mode at SS (829 endpoints); met at TT and FF and in shift mode | same |
| hold at SS and FF, both modes | slack at least 0 | functional -5.0 ps at SS, -42.3 ps at TT, -61.8 ps at FF (scan inputs); shift -293.5 ps at SS (paths between the APB and core trees), output hold -164.3 ps on `apb_prdata` | same |
| clk_core insertion delay | at most 350 ps | 478.3 ps at SS, 342.8 ps at FF on the routed first tree; 377.3 ps at SS on the clock-tree stage of 52cb7ea | `make trunk-report` on `build/flow_a` with its SPEF; `runs/clock_tree.rst` |
| clock skew across regions | at most 80 ps | 161.1 ps at SS, 145.0 ps at FF routed; 57.3 ps and 41.9 ps at the clock-tree stage of 52cb7ea | same |
| port registers against their mean | within 25 ps | -45.0 ps at SS, -30.7 ps at FF routed; +18.5 ps and +15.9 ps at the clock-tree stage of 52cb7ea | same |
| clk_core flops behind a region gate | at least 85% | 90.7% of 15,659 | same |
| SLVT share | at most 32% of cells | 2.1% of 114,810 | `make slvt-share` on `build/flow_a` |
| utilization | 54% at the start | 54.0% at the floorplan, 55.2% routed without fill | `make utilization` on `build/flow_a` |
| cells | about 50,000 | 98,084 synthesized, 114,810 routed | `signoff` size, `build/flow_a` |
| scan chains | about 16 of at most 700 flops | 16, the longest 1,044 flops; all 16 flushed on the routed netlist | `make scan-flush` on `build/flow_a` |
| global-route overflow | none before detailed routing | 0 after the second route | `runs/second_pass.rst` |
| detailed-route markers | none | 73, on clock-trunk nets | same |
| static IR drop | at most 2% per rail | not measured: the workload run fails on the routed netlist (scan_out, below) | whole sign-off run |
| DRC, LVS, sign-off | SIGNOFF PASS | not signed off; LVS, equivalence, crossings, structure, grid and placement pass; DRC fails 3 rules (22 markers) and the routing check 71 markers, all on the clock trunk; gate-level bench, clock port skew and scan port constraints fail; the RTL-match check had not finished | same |

The planned size of 50,000 cells is missed by about a factor of two even at
the smallest `FUNCTIONS`. The flit packer (a 20-DW shifter into a 59-DW
accumulator, about 6,600 flops), the tag allocator's 1,024-bit map and the
1,024-bit ingress register do not scale with `FUNCTIONS`. The limits file
gives 100,000 planned cells, which the netlist meets. With 15,854 flops and
16 scan ports the plan's 700 flops a chain can't hold either.

Known weaknesses:

- Setup misses at SS on the payload macros' address pins and the packer's
  chunk registers. The second global route, which removed the
  incremental route's overflow, detoured the payload address nets through
  the crowded payload channels and took setup from -68.2 to -191.8 ps at
  global route. Repair after that route in a new session stops with
  GRT-0228.
- All 73 markers that the detailed router left are on the clock trunk's
  double-width nets (69 "Rect Only", 4 spacing), where the trunk drops to
  its buffers on M2, M4 and M5.
- The routed first clock tree misses insertion, skew and the port window.
  The clock-tree change of 52cb7ea meets skew and the port window at the
  clock-tree stage and leaves insertion 27 ps over, in the LVT regional
  trees; it has not been routed.
- The flow's SDC holds `scan_en` and `scan_mode` by case analysis, so
  repair never buffered their nets (up to 1.9 ns of slew at the region
  gates' test enables) and never saw shift mode, whose hold misses by up to
  294 ps between the APB and core trees.
- After stitching, `scan_out` carries the chain ends in functional mode,
  while the RTL ties it low; the bench flags it, so the gate-level bench,
  power and IR drop fail on the routed netlist. Gating `scan_out` with
  `scan_mode` at stitching is the planned fix.
- Repair put RVT buffers on some clock nets (`wire*` cells), against the
  plan's LVT clock buffers.
- The credit hold's bound holds only while tag waits are fair: a long tag
  shortage on one queue keeps the hold pointer there (`doc/models.rst`).

## Building

The tools are those of the `chip` machine: Yosys 0.69, OpenROAD, Verilator
5.046, KLayout, rumur (installed by `make model`), and the sign-off command
`signoff`, which judges every result; only its verdict SIGNOFF PASS is a
sign-off. ASAP7 comes from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `make ci` | the landing test: lint, bench, coverage and mutants through `signoff`, the reset check and the checks' self-tests, synthesis through placement and scan stitching, `signoff --early` on the placed database, and the floorplan, chain and scan flush checks |
| `make bench`, `make coverage`, `make mutants` | the sign-off tool's bench, coverage and mutation checks |
| `make place`, `scan`, `cts`, `shift-hold`, `grt`, `route`, `final`, `gds` | each flow stage into `build/flow/` (or `FLOW_BUILD`), with the stages before it; `shift-hold` repairs hold in shift mode with the shift constraints alone; `grt` routes globally with the most critical nets first, repairs, and routes the repaired nets incrementally, in up to `GRT_ROUNDS` rounds until no overflow is left |
| `make own-checks` | the project's own checks: floorplan and chains, scan flush, clock trunk report at SS and FF, SLVT share, utilization, four-state reset simulation on RTL and netlist |
| `make signoff` | every stage to GDS, the layout picture (`make layout-image`), the own checks, then `signoff run signoff/hiiaka_vcs.toml -D flow=$(FLOW_BUILD)` |
| `make model` | the three Murphi models (outside CI) |

The test command is `bash .ci/run`, which runs `make ci`. `build/` may be a
link to a cache folder; every stage is rebuilt from the committed files.
The sign-off command itself is not part of this repository; the project's
own checks measure only what it does not (clock trunk, gated share, SLVT
share, utilization, scan flush, four-state reset).
