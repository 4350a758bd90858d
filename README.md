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
starting utilization; 320 rows of 8,023 sites, which the flow now holds).
The netlist that keeps every register, sized anew, came out one site
narrower (core 433.19 um, die 39,494.8 um2): the runs of
`runs/make_signoff.rst` used that outline.

The block is **not signed off**. `make signoff` from a clean checkout
(be06598, `runs/make_signoff.rst`) stopped at global route after 1 h 47 min
with an overflow of 28, all in one column of GCells under the first payload
pair. Global route now holds back 0.20 of each layer instead of 0.25
(e6f90de). The same database then went through global route, detailed
route (0 markers), GDS, the own checks and a whole `signoff run` in both
modes at SS, TT and FF (`make signoff FLOW_BUILD=build/flow_j
SIGNOFF_ARGS=--record` at fe14ffc, stages up to the clock tree reused from
the clean run). That run ended SIGNOFF FAIL: three failures were not on the
pending list (capacitance at one pin, clock slew at TT, IR drop 2.28%
against 2%) and one row was stale (port skew now passes). The RTL match
passed on the routed netlist (5,081 s). Every failure of
that run is now listed in `signoff/pending` with its figure and cause. A
whole run that ends SIGNOFF OPEN, from a clean checkout of the present
flow, has not been made yet.

The figures below come from that run on `build/flow_j` unless a row
names another.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| picks per cycle, sustained workload | at least 1.0 | 1.0 | bench `test=workload`, whole run on `build/flow_j` |
| payload in and out per cycle | at least 64 bytes | 64 and 64 bytes | same |
| pick to south edge, uncontended | at most 7 cycles | 6 | bench `test=latency`, same |
| completion south to north | at most 6 cycles | 5 | same |
| bench coverage | 90% of lines and branches | pass: nothing left uncovered, 2 of 532 points excluded with a reason | same |
| mutants caught | 85% of 30, 70% of 20 | pass, both sets | same |
| Murphi models | each within 5 minutes without error | ordering 41 s, pick_credits 81 s, pick_order 108 s, no error | `make model`, 7150210 |
| gate-level bench | every run passes on both netlists | 24 of 24 | whole run on `build/flow_j` |
| setup at SS, 1.25 ns, both modes | slack at least 0 | -79.9 ps in functional mode at SS (228 endpoints, -3.49 ns in all); met at TT and FF and in shift mode | same |
| hold at SS and FF, both modes | slack at least 0 | functional -4.2 ps at FF (4 endpoints); shift -7.9 ps at FF (55); met at SS and TT | same |
| electrical limits | none over | slew over 320 ps at 359 pins at SS, 71 at TT, 47 at FF; capacitance over at 1 pin (23.48 fF against 23.04) | same |
| clock slew | at most 60 ps at TT | 73.9 ps at 9 of 15,911 clock pins | same |
| clock port skew | at most 62.5 ps | pass | same |
| static IR drop | at most 2% per rail | 2.28% on VDD (16 mV), VSS passes | same |
| clk_core insertion delay | at most 350 ps | 400.8 ps at SS, 279.0 ps at FF | `make trunk-report` on `build/flow_j` |
| clock skew across regions | at most 80 ps | 120.2 ps at SS, 94.2 ps at FF | same |
| port registers against their mean | within 25 ps | -46.3 ps at SS, -34.1 ps at FF | same |
| clk_core flops behind a region gate | at least 85% | 90.6% of 15,709 | same |
| SLVT share | at most 32% of cells | 1.6% of 116,623 | `make slvt-share` on `build/flow_j` |
| utilization | 54% at the start | 54.0% at the floorplan, 55.7% routed without tap and fill | `make utilization` on `build/flow_j` |
| cells | about 50,000 | 98,225 synthesized, 116,623 routed | own checks on `build/flow_j` |
| scan chains | about 16 of at most 700 flops | 16, the longest 1,047 flops; all 16 flushed on the routed netlist | `make scan-flush` on `build/flow_j` |
| global-route overflow | none before detailed routing | 0 | `runs/make_signoff.rst` |
| detailed-route markers | none | 0 after 9 iterations | same |
| DRC, LVS, sign-off | SIGNOFF PASS | not signed off, SIGNOFF FAIL with 24 checks passing (DRC, LVS, the RTL match, equivalence, crossings, structure, grid, placement, routing, power, gate-level bench, coverage among them); setup, hold, slew, capacitance, clock slew and IR drop now listed in `signoff/pending` | whole run on `build/flow_j` |

The planned size of 50,000 cells is missed by about a factor of two even at
the smallest `FUNCTIONS`. The flit packer (a 20-DW shifter into a 59-DW
accumulator, about 6,600 flops), the tag allocator's 1,024-bit map and the
1,024-bit ingress register do not scale with `FUNCTIONS`. The limits file
gives 100,000 planned cells, which the netlist meets. With 15,854 flops and
16 scan ports the plan's 700 flops a chain can't hold either.

Known weaknesses:

- Setup misses at SS in the flit packer, from the aligner's header
  position and the accumulator's position to `chunk_data` and the
  accumulator (-79.9 ps). Repair at global route reached -59.1 ps and
  detailed routing lost the rest; the flow has no repair after detailed
  routing yet. A trial of one (`runs/eco_trial.rst`) gained on its own
  estimate but has not been routed to the end.
- 359 pins exceed the 320 ps slew limit at SS after routing, and one pin
  its capacitance limit, where routed nets are longer than repair's
  estimate.
- The routed clock trees are far from their placement estimate (400.8 ps
  of insertion and 120.2 ps of skew at SS). The worst is the QM leaf-6
  tree: its gate's output and root buffer nets are long, and its root
  buffer drives 16 buffers over 58.7 fF (third pass). Hold misses at FF,
  the clock slew at TT and the port registers' spread come from there,
  and on the third pass the ingress registers' hold needed chains of up
  to 20 buffers, which cost setup at SS.
- IR drop on VDD is 2.28% in the row just below the first payload pair's
  low half, where that tree's macro pad buffers and a repair buffer on a
  clock net sit; the third pass, with another placement, stood at 2.00%.
- Shift-mode hold needed 3,773 buffers, because the APB tree's scan clock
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
