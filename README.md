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

This is the trial netlist: full-size RTL, bench, models, constraints and the
flow through placement. Clock tree, routing, GDS and a whole sign-off run
are still to come, so the block is **not signed off**. Open items stand in
`signoff/pending`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| picks per cycle, sustained workload | at least 1.0 | 1.0 | bench `test=workload`, commit 90e7f36 |
| payload in and out per cycle | at least 64 bytes | 64 and 64 bytes | bench `test=workload`, 90e7f36 |
| pick to south edge, uncontended | at most 7 cycles | 6 | bench `test=latency`, 90e7f36 |
| completion south to north | at most 6 cycles | 5 | bench `test=latency`, 90e7f36 |
| setup at SS, 1.25 ns, functional mode | slack at least 0 | +2.3 ps after placement, ideal clocks | `runs/placement.rst`, c74c4c0 |
| hold at SS and FF, both modes | slack at least 0 | SS +27.6 ps, FF -5.5 ps after placement, before the clock tree; shift mode not yet timed | `runs/placement.rst`, c74c4c0 |
| clk_core insertion delay | at most 350 ps | not built yet | |
| clock skew across regions | at most 80 ps | not built yet | |
| SLVT share | at most 32% of cells | 0.9% after placement | `runs/placement.rst`, c74c4c0 |
| clk_core flops behind a region gate | at least 85% | 90.7% (14,194 of 15,651) on the placed database | `runs/placement.rst`, c74c4c0 |
| cells | about 50,000 | 97,778 synthesized at FUNCTIONS = 4 | `runs/trial_synthesis.rst`, c74c4c0 |
| static IR drop | at most 2% per rail | not run | |
| global-route overflow | none before detailed routing | 24,993, around the payload channels | `runs/congestion_trial.rst`, 68856f1 |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | `signoff --only mutants`, 90e7f36 |
| Murphi models | both finish within 5 minutes without error | ordering: no error, 2,466,851 states; pick pipeline: not finished | `make model`, `doc/models.rst` |
| routing, DRC, LVS, power, sign-off timing | SIGNOFF PASS | not run | |

The planned size of 50,000 cells is missed by about a factor of two even at
the smallest `FUNCTIONS`. The flit packer (a 20-DW shifter into a 59-DW
accumulator, about 6,600 flops), the tag allocator's 1,024-bit map and the
1,024-bit ingress register do not scale with `FUNCTIONS`. The limits file
gives 100,000 planned cells, which the netlist meets.

Known weaknesses:

- The Murphi pick pipeline model runs but does not finish within its five
  minutes (44 million states explored, no violation), so `make model` fails
  on it and its checks are not proved. The ordering model passes
  (2,466,851 states in 50 s). See `doc/models.rst`.
- A queue whose weight is set to 0 while it holds a TLP that lacks partner
  credits can't take the credit hold, so a stream of small TLPs of its
  channel could keep it waiting. This was found by reasoning while writing
  the pick pipeline model and is not yet tested or fixed.

- One mutant of the APB clock root's scan path survives, because no bench
  run toggles `scan_clk`.
- The global route estimate overflows around the payload channels.
- Shift mode is not timed by the flow itself, because OpenSTA leaves the
  registers behind a clock gate untimed when its test enable is held at 1.

## Building

The tools are those of the `chip` machine: Yosys 0.69, OpenROAD, Verilator
5.046, KLayout, rumur (installed by `make model`), and the sign-off command
`signoff`, which judges every result; only its verdict SIGNOFF PASS is a
sign-off. ASAP7 comes from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `make ci` | the landing test: lint, the bench and mutants through `signoff`, synthesis, floorplan, power grid, placement, `signoff --early` on the placed database, and the floorplan check |
| `make bench` | `signoff run signoff/hiiaka_vcs.toml --only lock,design,bench` |
| `make mutants` | the sign-off tool's mutation check |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make congestion` | global-route estimate of the placed database |
| `make model` | the two Murphi models (outside CI) |

The test command is `bash .ci/run`, which runs `make ci`. `build/` may be a
link to a cache folder; every stage is rebuilt from the committed files.
