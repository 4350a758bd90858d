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

TARGETS_TABLE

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
