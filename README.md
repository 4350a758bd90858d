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

The RTL was frozen at commit 40aa8d7 and changed once since, at d0d0120,
for the two timing paths that the first full pass named: the ingress
register no longer takes `fab_tx_valid` into its 1,152-bit write enable,
and the flit accumulator's shifter takes its selects from 13 copies of
`position` (design review row T1). The outline is fixed (core 433.24 x
86.40 um, die 435.40 x 90.72 um, 39,499.7 um2, from 54% starting
utilization; 320 rows of 8,023 sites, which the flow holds), and the
locked limits now bound the die area at 39,500 um2.

The block is **not signed off**. The last whole sign-off run is Run 5a
(`runs/make_signoff.rst`): at 3eebdb6, on the routed database of the clean
`make signoff` build of 10c28ef, it ended **SIGNOFF OPEN** with 24 checks
passed and every failure of the four open checks (slack, electrical,
clocks, IR) on the list in `signoff/pending`. Since then each failing class
has been traced to its cause and the flow changed there (`runs/closure.rst`,
Runs 6 to 9):

- the RTL change above for setup;
- SLVT clock cells and double-spaced clock nets on M5 to M7 for the trees,
  which now measure 325.9 ps insertion and 64.4 ps skew at SS (Run 8);
- scan chains stitched by clock leaf and scan_clk's APB branch padded for
  shift-mode hold, margins and a 100 um wire limit for slew, and the
  core's M5 straps run up to the macros' low edges for IR drop;
- the write-data pins over the payload pair that stores their bit (Run 8:
  the floorplan had put all 1,024 over the other pair, and detailed
  routing had not converged; with the fix it converged with no marker
  after 6 iterations);
- an ECO stage on the routed database (`runs/eco_stage.rst`), whose route
  now takes the clock nets' double-spacing rule off while it runs (Run 9:
  a second router session held their pin-access wires to that rule
  against the rails and left 185 markers; now the sign-off routing check
  passes on its result);
- shift-mode timing through the region gates in the project's own
  sessions (Run 9: with `scan_en` held at 1 on the port, OpenSTA clocks no
  register behind a region gate, so the shift-mode repair had seen only
  the ungated tenth of the registers; `flow/shift_sdc.tcl`).

Run 9's ECO stage on a copy of Run 8's routed database (`build/flow_r9d`),
followed by `signoff run --only routing,slack,electrical` on its final
database: setup +5.378 ps at SS, functional hold met at every corner, no
slew or capacitance miss, routing 6 of 6, and one shift-mode hold miss of
-2.5 ps at FF (`scan_in[3]` to a scheduler register's SI), which the ECO
stage's new shift-mode list now covers. The clean `make signoff` of
586d47a (Run 10, `runs/closure.rst`) had, by the time of this writing,
passed every hold item in both modes, every electrical item, clocks (port
skew and clock slew), IR drop, DRC, LVS and routing, and failed one: setup at SS by 4.145 ps on 2 ingress-register endpoints,
where its ECO stage had put a large shift-mode delay cell (now mended in
f9bed72, not yet run clean); the RTL match and the own checks had not ended.
`signoff/pending` lists that item. The sign-off command's RTL match proved
the netlist equal to the RTL in Runs 3, 5a and 5b but found 179 registers
different in Run 4, on identical inputs; Run 10 tries it again, and the
project's lockstep comparison (`make rtl-lockstep`,
`runs/rtl_lockstep.rst`) stands beside it.

Measurements since Run 5a (`runs/closure.rst`, Runs 8 and 9). Run 8:
`signoff run --only slack,clocks,electrical,ir,routing` on `build/flow_r8n`,
the final stage of Run 8's routed database without the ECO stage (built
from b736545 with 7 threads up to detailed routing, 12 in it, 8 after),
and the project's own checks on it. Run 9: the ECO stage on a copy of that
routed database (`build/flow_r9d`, working tree before 586d47a, 7 threads),
then `signoff run --only routing,slack,electrical` on its final database.
Neither is a clean `make signoff` or a whole run; the RTL match, DRC, LVS
and the other checks were not run on them.

| Class | Run 5a | Run 8, `flow_r8n` | Run 9, `flow_r9d` |
| --- | --- | --- | --- |
| setup at SS, both modes | -88.0 ps, 489 endpoints | +5.5 ps (met in every mode and corner) | +5.378 ps |
| hold | -40.6 ps at FF, -18.8 ps at TT | -3.3 ps at FF (2 functional, 3 shift endpoints, tracker write data); met at SS and TT | functional met at every corner; shift mode -2.5 ps at FF on 1 endpoint |
| slew, capacitance | 683 pins, 1 pin | 2 pins at SS (worst 329.3 ps against 320), none | none, none |
| static IR drop | 2.07% on VDD | 0.98% on VDD, 0.87% on VSS (PASS) | not run |
| routing | 0 markers | 6 of 6 items pass; 0 router markers after 6 iterations | 6 of 6 items pass (the ECO route's own checker left 13 markers) |
| clk_core insertion, skew across regions | 499.6 / 191.1 ps at SS | 325.9 / 64.4 ps at SS, 225.3 / 53.6 ps at FF (PASS) | not run (clock nets unchanged by the ECO stage) |
| SLVT share, routed utilization | 1.9%, 56.0% | 3.7%, 55.3% | not run |
| clock port skew, clock slew | 143.2 ps, 62.3 ps | not measured: the clocks check had not ended after 57 minutes and was stopped | not run |

The figures below come from Run 5a (clean build of 10c28ef, whole
sign-off run at 3eebdb6) unless a row names another. The failure classes,
23 items in all: setup at SS (1 item, -88.0 ps, 489 endpoints), hold at TT
and FF in both modes (4 items, -40.6 ps at FF), slew (6 items, 683 pins at
SS, worst 501.0 ps) and capacitance (6 items, 1 pin, 24.02 fF against
23.04), clock port skew (3 items, 143.2 ps at SS), clock slew (2 items,
62.3 ps at TT) and IR drop on VDD (1 item, 2.07%).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| picks per cycle, sustained workload | at least 1.0 | 1.0 | bench `test=workload`, whole run at 3eebdb6 on the clean build of 10c28ef (Run 5a) |
| payload in and out per cycle | at least 64 bytes | 64 and 64 bytes | same |
| pick to south edge, uncontended | at most 7 cycles | 6 | bench `test=latency`, same |
| completion south to north | at most 6 cycles | 5 | same |
| bench coverage | 90% of lines and branches | 100% of 917 lines and 392 branches; one exclusion with a reason, matching 2 points | same |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30 and 20 of 20 | same |
| Murphi models | each within 5 minutes without error | ordering 41 s, pick_credits 81 s, pick_order 108 s, no error | `make model`, 7150210 |
| gate-level bench | every run passes on both netlists | 24 of 24 | whole run at 3eebdb6 on the clean build of 10c28ef (Run 5a) |
| setup at SS, 1.25 ns, both modes | slack at least 0 | -88.0 ps in functional mode at SS (489 endpoints, -10.17 ns in all); met at TT and FF and in shift mode | same |
| hold at SS, TT and FF, both modes | slack at least 0 | -40.6 ps at FF (22 functional, 53 shift endpoints), -18.8 ps at TT (7 in each mode); met at SS | same |
| electrical limits | none over | slew over 320 ps at 683 pins at SS (686 in shift mode), 334 at TT, 328 at FF, worst 501.0 ps; capacitance over at 1 pin (24.02 fF against 23.04 at SS) | same |
| clock slew | at most 60 ps at TT | 62.3 ps at 10 of 15,911 clock pins | same |
| clock port skew | at most 62.5 ps | 143.2 ps at SS, 128.9 at TT, 121.3 at FF; 39 of 5,540 port registers over | same |
| static IR drop | at most 2% per rail | 2.07% on VDD (14.5 mV), VSS passes | same |
| power | no budget in the specification; reported only | 81.7 mW on the workload at TT | same |
| clk_core insertion delay | at most 350 ps | 499.6 ps at SS, 358.6 ps at FF | `make trunk-report` in the clean run of 10c28ef |
| clock skew across regions | at most 80 ps | 191.1 ps at SS, 153.0 ps at FF | same |
| clk_core flops behind a region gate | at least 85% | 90.6% of 15,709 | same |
| SLVT share | at most 32% of cells | 1.9% of 116,959 | `make slvt-share`, same |
| utilization | 54% at the start | 54.0% at the floorplan, 56.0% routed without tap and fill | `make utilization`, same |
| cells | about 50,000 | 98,225 synthesized, 116,959 routed | whole run at 3eebdb6 on the clean build of 10c28ef (Run 5a) |
| scan chains | about 16 of at most 700 flops | 16, the longest 1,047 flops; all 16 flushed on the routed netlist | `make scan-flush` in the clean run of 10c28ef |
| global-route overflow | none before detailed routing | 0 | `runs/make_signoff.rst`, Run 3 |
| detailed-route markers | none | 0 after 9 iterations | same |
| DRC, LVS, sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 24 checks passing (DRC, LVS, RTL match, equivalence, crossings, structure, grid, placement, routing, power, gate-level bench, coverage among them); slack, electrical, clocks and ir open with each failure listed in `signoff/pending` | whole run at 3eebdb6 on the clean build of 10c28ef (Run 5a) |

The planned size of 50,000 cells is missed by about a factor of two even at
the smallest `FUNCTIONS`. The flit packer (a 20-DW shifter into a 59-DW
accumulator, about 6,600 flops), the tag allocator's 1,024-bit map and the
1,024-bit ingress register do not scale with `FUNCTIONS`. The limits file
gives 100,000 planned cells, which the netlist meets. With 15,854 flops and
16 scan ports the plan's 700 flops a chain can't hold either.

Known weaknesses:

- The ECO stage's route ends with markers in the router's own report (13
  on Run 9's copy of the routed database: shorts and end-of-line markers
  on six nets, which no later iteration took up), and it stops once on a
  pin without access (DRT-1231) before it routes that net again. The
  sign-off routing check, which runs its checker afresh, passed on that
  result; the stage warns and goes on rather than failing on them.
- The ECO stage's shift-mode delay cells are placed from a list made on
  the routed database before the functional changes, one cell per
  endpoint, and are judged only by the check session after the route. In
  Run 10 (586d47a) two of them, HB4xp67 cells before ingress-register D
  pins, cost 116.5 ps at SS and left functional setup at -4.1 ps on 2
  endpoints; the stage now uses HB1xp67 and asks for room for the cell
  over the setup guard.
- Up to 586d47a the project's shift-mode sessions timed no register
  behind a region gate (`flow/shift_sdc.tcl`); the clean run of Run 10 is
  at that commit, so its shift-hold and grt-shift repairs saw only the
  ungated registers and its ECO stage alone repairs the others. From
  34e740a the shift-hold stage reads them too (332 hold buffers against
  774 on the same database); no build with it has been routed.
- The payload macros' clock pins hung at the end of their taps' long
  leaf nets and clocked 35 to 40 ps after the registers on global-route
  parasitics, which left 392 hold misses (-39.4 ps at FF) at their
  write-data pins in a fresh timing session of the grt database, where
  the stage's own report after repair had shown none. The clock-tree
  stage now puts a buffer beside each of those pins; no build with it has
  been routed.
- Run 8's and Run 9's figures come from builds that are not the flow's
  clean one and from sign-off runs of a few checks; no clean `make
  signoff` has ended since Run 5a, whose figures the targets table below
  keeps.
- The ECO stage left 265 slew misses and one setup miss of -0.9 ps on the
  clean build of 10c28ef, has no slew or capacitance buffering of its own,
  and twice stopped the router on pins of kept nets without access
  (DRT-1231, about 11 minutes each) before it routed them again. It was
  run step by step there, not by `make eco` end to end
  (`runs/eco_stage.rst`).
- Shift-mode hold needed about 3,400 buffers in Run 5a's build (counted
  before the shift-mode sessions saw the gated registers). The APB branch of
  scan_clk is padded to clock the APB sinks with the core sinks at SS, but
  the core branch and trunk are mostly wire and the pads mostly cell
  delay, so at FF the APB tree still clocks about 185 ps early and about
  940 of the buffers remain on paths launched there. About 1,390 sit on
  scan-in hops within the core trees, which the 20 ps shift-mode margin
  asks for beyond the functional 10 ps.
- The sign-off command's RTL match gave opposite verdicts on identical
  inputs: a proof in Runs 3, 5a and 5b of `runs/make_signoff.rst`, 179
  differing registers in Run 4. It stays open with a `tool:` reason. The
  lockstep comparison that stands in is a simulation, not a proof: four
  seeds of 3,000 random cycles, with about a tenth of the output digits
  unknown in the RTL and so not judged, and in a trial it caught 5 of 14
  single-gate changes to the routed netlist (`runs/rtl_lockstep.rst`).
  Until 764253f its random TLPs never carried payload, because of a width
  error in the bench.
- The trunk uses double spacing at the minimum width, not the planned
  double width, which the kit's rules forbid (even-multiple widths and
  wide M5 bends). The global router drops the rule on a net where it
  cannot meet it (GRT-0273).
- CI places globally only, so the timing-driven placement and its repair
  are exercised by `make place` and `make signoff` alone, and
  `flow/global_place.tcl` repeats the scan-flop swap of `flow/place.tcl`.
- The credit hold's bound holds only while tag waits are fair: a long tag
  shortage on one queue keeps the hold pointer there (`doc/models.rst`).

## Building

The tools are Yosys 0.69 (with its built-in `read_slang`), OpenROAD 26Q2,
KLayout 0.30.8, Verilator 5.046, Icarus Verilog 13.0, Python 3.11, rumur
v2025.02.02 (installed by `make model`), and the sign-off command
`signoff` 1.6d, which judges every result; only its verdict SIGNOFF PASS is
a sign-off. ASAP7 comes from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `make ci` | the landing test (`scripts/ci_tests.sh`, in `build/ci`): lint, bench, coverage and mutants through `signoff` beside synthesis, the reset check and the checks' self-tests, global placement alone (`make global-place`) and scan stitching, `signoff --early` on the globally placed database, the floorplan, chain and scan flush checks, and the lockstep comparison of the scan-stitched netlist with the RTL and its own test; 670 s on 6 cores (`runs/ci.rst`) |
| `make bench`, `make coverage`, `make mutants` | the sign-off tool's bench, coverage and mutation checks |
| `make place`, `scan`, `cts`, `shift-hold`, `grt`, `route`, `eco`, `final`, `gds` | each flow stage into `build/flow/` (or `FLOW_BUILD`), with the stages before it; `shift-hold` repairs hold in shift mode with the shift constraints alone; `grt` routes globally with the most critical nets first, repairs, and routes the repaired nets incrementally, in up to `GRT_ROUNDS` rounds until no overflow is left; `eco` repairs the routed database by flavour swaps, sizing and a few delay cells and routes only the changed nets |
| `make own-checks` | the project's own checks: floorplan and chains, scan flush, clock trunk report at SS and FF on the routed and on the global-route database, SLVT share, utilization, four-state reset simulation on RTL and netlist, and the lockstep comparison of the routed netlist with the RTL (`make rtl-lockstep`) with its own test (`make rtl-lockstep-selftest`) |
| `make signoff` | every stage to GDS, the layout picture (`make layout-image`), then the own checks (log in `build/own_checks.log`) beside `signoff run signoff/hiiaka_vcs.toml -D flow=$(FLOW_BUILD) -j 12 $(SIGNOFF_ARGS)`; it exits non-zero when the verdict is SIGNOFF FAIL or any own check fails; after a change that moves the recorded figures, `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | after `make signoff`, every hand-off view from the final database into `build/flow/handoff`, each read back once: GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without supplies, SPEF per corner, stand-alone SDC for both modes, and the pin order (`doc/pin_order.rst`, `runs/handoff.rst`) |
| `make trunk-report-grt` | the clock trunk report on the grt stage's database with global-route parasitics, at SS and FF, before detailed routing |
| `make model` | the three Murphi models (outside CI) |

The test command is `bash .ci/run`, which runs `make ci`. `build/` may be a
link to a cache folder; every stage is rebuilt from the committed files.
The sign-off command itself is not part of this repository; the project's
own checks measure only what it does not (clock trunk, gated share, SLVT
share, utilization, scan flush, four-state reset). The lockstep comparison
of netlist and RTL stands in for the command's RTL match while that
check's verdict is open (see `signoff/pending`).
