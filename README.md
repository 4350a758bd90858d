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

The block is **not signed off**. The last routed database is the third
pass (`build/flow_g`, flow of dc53e43 on the first pass's placement,
`runs/third_pass.rst`). A whole `signoff run` on it in both modes at SS,
TT and FF, with `signoff/pending` in place, ended SIGNOFF FAIL: 24 checks
passed, the RTL match, clock port skew and slew were open, and three
slack items (setup at TT, shift hold at TT and FF) were missing from the
list. Every failure of that run is now listed in `signoff/pending` with
its figure and cause, in rows written for the next run.

Since that pass, synthesis keeps every register (c5a22fc). The merged
duplicates had made the RTL-match proof fail for most of the design; with
them kept it passes on the synthesized netlist. The next `make signoff`
from a clean checkout is the first run of the whole flow with that
netlist, and it must be run with `SIGNOFF_ARGS=--record`, since its
figures move. `make signoff` has not yet completed from a clean checkout.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| picks per cycle, sustained workload | at least 1.0 | 1.0 | bench `test=workload`, whole run on `build/flow_g` |
| payload in and out per cycle | at least 64 bytes | 64 and 64 bytes | same |
| pick to south edge, uncontended | at most 7 cycles | 6 | bench `test=latency`, same |
| completion south to north | at most 6 cycles | 5 | same |
| bench coverage | 90% of lines and branches | pass: nothing left uncovered, 2 of 532 points excluded with a reason | same |
| mutants caught | 85% of 30, 70% of 20 | pass, both sets | same |
| Murphi models | each within 5 minutes without error | ordering 41 s, pick_credits 81 s, pick_order 108 s, no error | `make model`, 7150210 |
| gate-level bench | every run passes on both netlists | 24 of 24 | whole run on `build/flow_g` |
| setup at SS, 1.25 ns, both modes | slack at least 0 | -256.7 ps in functional mode at SS (308 endpoints) and -11.0 ps at TT (1); met in shift mode | same |
| hold at SS and FF, both modes | slack at least 0 | functional -24.7 ps at FF (501 endpoints), -7.5 ps at TT; shift -26.5 ps at FF (636), -8.7 ps at TT; met at SS | same |
| clk_core insertion delay | at most 350 ps | 502.6 ps at SS, 369.8 ps at FF | `make trunk-report` on `build/flow_g` |
| clock skew across regions | at most 80 ps | 205.0 ps at SS, 172.8 ps at FF | same |
| port registers against their mean | within 25 ps | -53.3 ps at SS, -46.6 ps at FF | same |
| clk_core flops behind a region gate | at least 85% | 90.7% of 15,659 | same |
| SLVT share | at most 32% of cells | 2.4% of 118,735 | `make slvt-share` on `build/flow_g` |
| utilization | 54% at the start | 54.0% at the floorplan, 56.7% routed without fill | `make utilization` on `build/flow_g` |
| cells | about 50,000 | 98,084 synthesized, 118,735 routed | `signoff` size, `build/flow_g` |
| scan chains | about 16 of at most 700 flops | 16, the longest 1,044 flops; all 16 flushed on the routed netlist | `make scan-flush` on `build/flow_g` |
| global-route overflow | none before detailed routing | 0 | `runs/third_pass.rst` |
| detailed-route markers | none | 0 after 8 iterations | same |
| static IR drop | at most 2% per rail | pass | whole run on `build/flow_g` |
| DRC, LVS, sign-off | SIGNOFF PASS | not signed off; DRC, LVS, equivalence, crossings, structure, grid, placement, power and IR drop pass; setup, hold, slew, clock port skew and the RTL match are open | same |

The planned size of 50,000 cells is missed by about a factor of two even at
the smallest `FUNCTIONS`. The flit packer (a 20-DW shifter into a 59-DW
accumulator, about 6,600 flops), the tag allocator's 1,024-bit map and the
1,024-bit ingress register do not scale with `FUNCTIONS`. The limits file
gives 100,000 planned cells, which the netlist meets. With 15,854 flops and
16 scan ports the plan's 700 flops a chain can't hold either.

Known weaknesses:

- Setup misses at SS on the payload macros' write-data and address pins
  and on the queue manager's ingress registers. The position select fans
  out to 76 loads, and long wires reach the macros' pins, which all lie on
  their west edges. Repair at global route reached -115.1 ps on its own
  estimate and -252.3 ps once the repaired nets were routed.
- 742 pins exceed the 320 ps slew limit at SS after routing, on the same
  nets, for the same reason.
- The routed clock trees are far from their placement estimate (502.6 ps
  of insertion and 205.0 ps of skew at SS, against 377.3 and 57.3 ps at
  the clock-tree stage). The worst are the QM leaf-6 tree, whose first
  net runs about 40 um along the core's north edge, and some PK trees.
  Hold misses at FF and the port skew come from there.
- Shift-mode hold needed 3,709 buffers, because the APB tree's scan clock
  can't track the core trunk at every corner with pad buffers.
- Repair put RVT buffers on some clock nets (`wire*` cells), against the
  plan's LVT clock buffers.
- The trunk uses double spacing at the minimum width, not the planned
  double width, which the kit's rules forbid (even-multiple widths and
  wide M5 bends).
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
| `make signoff` | every stage to GDS, the layout picture (`make layout-image`), then the own checks (log in `build/own_checks.log`) beside `signoff run signoff/hiiaka_vcs.toml -D flow=$(FLOW_BUILD) -j 12 $(SIGNOFF_ARGS)`; after a change that moves the recorded figures, `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make model` | the three Murphi models (outside CI) |

The test command is `bash .ci/run`, which runs `make ci`. `build/` may be a
link to a cache folder; every stage is rebuilt from the committed files.
The sign-off command itself is not part of this repository; the project's
own checks measure only what it does not (clock trunk, gated share, SLVT
share, utilization, scan flush, four-state reset).
