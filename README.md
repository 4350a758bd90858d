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

![Placed block](runs/place.png)

The design is described in `doc/`: the specification (`doc/specification.rst`),
the ports and registers (`doc/interface.rst`), integration notes
(`doc/integration.rst`), the design review (`doc/design_review.rst`) and the
Murphi models (`doc/models.rst`).

## Status

The RTL is frozen at commit 40aa8d7: from there on an RTL change needs a
reason from a report, a review or a failing test. The outline is fixed
with it (core 433.24 x 86.40 um, die 435.40 x 90.72 um, 39,499 um2, from 54%
starting utilization). The first full pass has been placed, stitched and
clock-tree built, and its global route stopped on 12 of overflow after
timing repair; detailed routing, GDS and a whole sign-off run are not
finished, so the block is **not signed off**. `runs/first_pass.rst`
records how far it got, including a detailed-route trial on the
overflowing database that was stopped while still converging.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| picks per cycle, sustained workload | at least 1.0 | 1.0 | bench `test=workload`, 2538528 |
| payload in and out per cycle | at least 64 bytes | 64 and 64 bytes | bench `test=workload`, 2538528 |
| pick to south edge, uncontended | at most 7 cycles | 6 | bench `test=latency`, 2538528 |
| completion south to north | at most 6 cycles | 5 | bench `test=latency`, 2538528 |
| bench coverage | 90% of lines and branches | 100% and 100%, one exclusion | `signoff --only coverage`, 2538528 |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `signoff --only mutants`, 2538528 |
| Murphi models | each within 5 minutes without error | ordering 41 s, pick_credits 81 s, pick_order 108 s, no error | `make model`, 7150210 |
| setup at SS, 1.25 ns, functional mode | slack at least 0 | -68.2 ps after global-route repair (TNS -967 ps) | `runs/first_pass.rst`, 40aa8d7 |
| hold at SS and FF, both modes | slack at least 0 | FF +4.8 ps after the clock tree; -30.2 ps on global-route parasitics after hold repair; shift mode not yet timed | `runs/first_pass.rst`, 40aa8d7 |
| clk_core insertion delay | at most 350 ps | 431.9 ps at SS, 288.9 ps at FF | `make trunk-report` on the clock tree, 40aa8d7 |
| clock skew across regions | at most 80 ps | 111.4 ps at SS, 83.2 ps at FF | same |
| port registers against their mean | within 25 ps | +29.5 ps at SS, +21.9 ps at FF | same |
| clk_core flops behind a region gate | at least 85% | 90.7% of 15,659 | same |
| SLVT share | at most 32% of cells | 0.9% after placement | `scripts/slvt_share.tcl`, 7c544de's placement |
| cells | about 50,000 | 97,768 synthesized at FUNCTIONS = 4 | `signoff --only size`, 40b0bb0 |
| scan chains | about 16 of at most 700 flops | 16, the longest 1,044 flops | `reports/scan.chains.txt`, 40aa8d7 |
| global-route overflow | none before detailed routing | 0 after the first route, 12 after timing repair, so the stage stopped | `runs/first_pass.rst`, 40aa8d7 |
| static IR drop | at most 2% per rail | not run | |
| routing, DRC, LVS, power, sign-off timing | SIGNOFF PASS | not run | |

The planned size of 50,000 cells is missed by about a factor of two even at
the smallest `FUNCTIONS`. The flit packer (a 20-DW shifter into a 59-DW
accumulator, about 6,600 flops), the tag allocator's 1,024-bit map and the
1,024-bit ingress register do not scale with `FUNCTIONS`. The limits file
gives 100,000 planned cells, which the netlist meets. With 15,854 flops and
16 scan ports the plan's 700 flops a chain can't hold either.

Known weaknesses:

- Setup misses by 68 ps at SS on global-route parasitics, in the packer's
  credit return and the payload macros' address pins, which cross the
  payload share.
- The clock tree misses its insertion, skew and port-window targets at SS.
  The worst pins are the header store's read clock and ungated port flops
  at the ends of the strip. The trunk's double-width rule is assigned, but
  clock wires are estimated on single-width M5 and the trunk is not held to
  M6 and M7 by the router.
- Hold repair at global route took 30 minutes for 1,260 endpoints and left
  -30.2 ps at scan inputs where a chain hops between clock trees, and its
  buffers left 12 of global-route overflow.
- The clock-tree stage of this pass named a net like a cell, which stopped
  Yosys reading the netlist in the sign-off checks; the stage is mended for
  new runs and the final stage renames such nets.
- Shift mode is not timed by the flow itself, because OpenSTA leaves the
  registers behind a clock gate untimed when its test enable is held at 1.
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
| `make place`, `scan`, `cts`, `grt`, `route`, `final`, `gds` | each flow stage into `build/flow/` (or `FLOW_BUILD`), with the stages before it; `grt` routes globally twice, before and after repair |
| `make own-checks` | the project's own checks: floorplan and chains, scan flush, clock trunk report at SS and FF, SLVT share, utilization, four-state reset simulation on RTL and netlist |
| `make signoff` | every stage to GDS, the layout picture (`make layout-image`), the own checks, then `signoff run signoff/hiiaka_vcs.toml -D flow=$(FLOW_BUILD)` |
| `make model` | the three Murphi models (outside CI) |

The test command is `bash .ci/run`, which runs `make ci`. `build/` may be a
link to a cache folder; every stage is rebuilt from the committed files.
The sign-off command itself is not part of this repository; the project's
own checks measure only what it does not (clock trunk, gated share, SLVT
share, utilization, scan flush, four-state reset).
