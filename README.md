# Hiiaka-VCS

Hiiaka-VCS is the transmit virtual channel and unordered I/O scheduler of a
memory-expansion device's x4 PCIe 6 / CXL 3 port. It takes TLPs from the
device fabric into 16 queues (four functions, each with posted, non-posted,
completion and unordered queues), picks one queue head per cycle by weighted
round robin under PCIe ordering and the partner's flow-control credits,
packs the picked TLPs into 236-byte flits for the link layer, and retires
the completions of its own requests through four tag-tracker banks. It is one
flat block, `hiiaka_vcs`, in ASAP7 at 1.25 ns (SS, 0.63 V, 100 C), with ten
SRAM macros, 16,823 flops (to be scan flops on 16 chains), and a die of
435.40 x 90.72 um.

![Routed block, M2 to M7 (Run 16: Run 15's routed database, ECO stage and after at 6d230d7)](runs/run16_routed.png)

The design is described in `doc/`: the specification (`doc/specification.rst`),
the ports and registers (`doc/interface.rst`), integration notes
(`doc/integration.rst`), the pin order (`doc/pin_order.rst`), the design
review (`doc/design_review.rst`) and the Murphi models (`doc/models.rst`).

## Status

**Not signed off; no release yet. Run 16, the ECO stage and every step
after it at 6d230d7 on Run 15's routed database, ended SIGNOFF FAIL with
27 checks passing and one failing: the RTL match (`rtl`), which passed on
Run 15's final netlist, found two tag-allocator registers and the header
store's macro clock inputs different. Every timing, slew, layout and
function check passed. The RTL has changed since (the granule claim rule,
below) and is not laid out yet.**

While one channel couldn't send, the other channels' payload slowed to
10.67 to 21.33 bytes a cycle. A channel whose heads can't be picked
(posted writes without partner credits, or non-posted requests with every
tag in use) kept claiming until it held its reserve of 4 and all 48
shared granules, and every other channel then moved one TLP per
claim-to-release round trip. Each channel now has a reserve of 12
granules and 16 are shared, still 64 in all. Measured with the bench at
`FUNCTIONS` = 4 before the choice (private runs of the bench as it was,
whose claim checks follow the old sizes):

| Reserve, shared | Weighted shares, four posted queues under backpressure | Workload windows, bytes in and out |
| --- | --- | --- |
| 4, 48 (before) | within 0.05 | 64.00 and 64.00 |
| 16, 0 | 0.198, 0.269, 0.267, 0.267 against 0.1 to 0.4 (fails) | 64.00 and 64.00 |
| 14, 8 | 0.105, 0.208, 0.316, 0.370 | 63.98 in after a stall (fails) |
| 12, 16 | 0.103, 0.207, 0.312, 0.378 | 64.00 and 64.00 |

The RTL was repaired at seven faults found at the block's ports, each with
a testbench case that fails on the RTL before the repair and passes after
it (90b9479 before the first five, 316d33c before the sixth, 960a6d1
before the seventh):

| Fault | Repair | Test |
| --- | --- | --- |
| lone TLPs of two or four granules took 8 cycles from pick to flit | the packer reads the oldest granule of its window from either payload half and the ingress writes the other half (5b10e6a); no phase register | `test=latency`: pick to flit of lone TLPs of 1 to 4 granules, at most 7 |
| after a link stall the block stayed at 0.82 to 0.93 TLPs a cycle | the same | `test=workload`, window with a 100-cycle `lnk_flit_ready` stall |
| after a link stall, TLPs of two to four granules fell as low as 59.4 bytes a cycle in and out | granule claims stay within 64, one payload half, so both halves have room for the write while the packer reads either (d7b41b7); the packer no longer passes over granules | `test=workload`, windows of mixed 16 to 64-DW TLPs and of 48-DW TLPs after a 100-cycle stall, traffic to random ready queues, with the claims held at their bound; `test=backpressure`, cases R2 and P2 for the claim counts |
| tagged reads sustained 0.64 picks a cycle once their completions came back | tracker banks read first; allocations wait in a 3-entry queue per bank, completions that end their requests leave free marks (8 per bank), and the rare partial completion's word is held in the merge (5 words for all banks), with forwarding of the latest write (8f42777) | `test=workload`, window of reads with completions 20 to 60 cycles later |
| an APB reset made a request edge that the core took for a handshake | the core watches the registered APB reset, one clk_apb cycle ahead of the requests' clear, and takes each request one register later (82f786f, 6825782, c87fcfb) | `test=reset_apb`: resets at clk_core 9.4 and 8.0 ns, core reset inside an APB reset, power-up with clk_apb stopped |
| `STATUS.image_current` read 1 right after a weight write | compared with the registers as they are (82f786f) | `test=config`: STATUS read right behind a weight write |
| while one channel couldn't send, completions flowed at 10.67 to 21.33 bytes a cycle | a reserve of 12 granules per channel and 16 shared, 64 in all | `test=workload`, windows with the posted channel out of credits (16-DW and 64-DW completions) and with every tag in use; cases R2 and P2 and the stall windows' floor follow the new sizes |

The payload repair uses 64 of the 128 granules. At full load one half is
read and the other written in every cycle, so nothing steers how the halves
fill; with claims up to the whole pool, a backlog filled one half while the
packer's next granule lay in the other. Reading from the fuller half does
not help, because the window holds one unread granule at full rate
(`runs/rtl_repairs.rst`, Payload claims).

The tracker's first repair (23577e4) let every write wait in a 10-entry
queue per bank. It met the throughput but cost about 12,000 cells and put
the floorplan at 58.6%, over the 54% +/- 2 target, so the landing test
failed on it. The second repair (8f42777) keeps the reads-first rule and
stores each kind of write in what it needs; the floorplan stage now also
removes the synthesis buffers before it measures the starting utilization,
as the reference flow does before timing-driven placement. Together they
give 55.5%; the design change alone gives 56.8% (`runs/rtl_repairs.rst`).

A local `make ci` of 616f31e (the landing test, `runs/ci.rst`) passed all
17 steps in 1,388 s on a loaded machine: bench 17 of 17 (1.0 picks a cycle
and 64 bytes in and out as the least of the workload's six windows, 7
cycles pick to flit, 5 for a completion), coverage, mutants, the reset
check, early constraints, the floorplan and chain checks (utilization
55.4%), scan flush and the lockstep comparison. A local `make ci` of e7a93e4, with
the synthesis repair below, passed 17 of 17 as well (utilization 55.5%).

Run 14, the clean `make signoff SIGNOFF_ARGS=--record` of 616f31e, met
every layout and timing target, and its sign-off failed on the RTL match
alone (once the stale pending row was gone, Run 14b): synthesis had merged
the eight 8-bit `mark_index` words of each tracker bank into two 32-bit
words, whose flops the match paired wrongly. Synthesis now maps register
arrays word by word (`flow/synth.tcl`, e7a93e4), and the netlist names all
64 flops of each bank as the RTL does.

Run 15 was the clean `make signoff SIGNOFF_ARGS=--record` of that
repair (flow of 050d976, ECO stage and after at 7321d80). Its RTL match
passed (6 of 6: the synthesis repair holds on the final netlist), and it
failed two checks: slew at FF on the far sinks of one 83-sink net (327.4
ps against 320), and shift-mode hold at SS on one scan input (-0.44 ps).
The cause of the first was the flow's own timer: its sessions load the
slow and the fast corner together, and they read each extraction once,
without a corner, which left the fast corner's slew and hold off the
sign-off command's (285.7 against 327.4 ps on that pin). The flow now
reads each extraction for each corner (`flow/parasitics.tcl`, 0d76d5b);
the ECO stage aims under 310 ps and gives a net that sizing leaves over
that a buffer among its far sinks (`flow/eco_slew.tcl`, 6d230d7), and it
lists shift-mode hold endpoints at SS as well as FF (0e590be).

Run 16 (`runs/rtl_repairs.rst`, Layout runs) took Run 15's routed
database, unchanged, and ran the ECO stage and every step after it again
at 6d230d7, then `make signoff SIGNOFF_ARGS=--record`. The ECO stage
swapped 16 cells' flavours, resized 8, split one net (39 of 83 sinks onto
a BUFx6f) and added 6 functional and 2 shift-mode delay cells; its route
left 54 router markers, which one round of the marker repair cleared. Its
sign-off run (2 h 10 min) passed 27 checks, among them slack (36 of 36),
electrical (13 of 13), lvs, drc, routing, clocks, ir, equiv (6 of 6),
bench (17 of 17) and gatesim (24 of 24), and failed the RTL match:

- `registers`: `u_tag_allocator.stage_group` and `stage_in_group` differ
  from the RTL; `macros`: the clock inputs of the two header store macros
  differ.
- No cell that the ECO stage added or changed lies in the fan-in of those
  registers (OpenSTA on the final database), the ECO stage touches no
  clock net, and the same run's `equiv` proved the final netlist equal to
  the synthesized one, register by register. Run 15's final netlist, equal
  to the same synthesized netlist by its own `equiv`, passed the RTL match.
  The two runs paired the netlist's registers and clock gates with the
  RTL's differently (`points.txt` of the check).
- The RTL match gave opposite verdicts on identical inputs once before
  (Runs 3 and 4, `runs/make_signoff.rst`). A second whole sign-off run on
  Run 16's build was started and stopped after three minutes, since the
  RTL must change again.

`make handoff` on Run 16's build wrote every hand-off view and passed its
read-back and arc checks at SS, TT and FF; the pin order equals
`doc/pin_order.rst`.

### Targets

The first rows (bench, coverage, mutants, models) come from the current
RTL, each from the run the row names; "the claim repair's bench run" is
`signoff run signoff/hiiaka_vcs.toml --only lock,design,bench,coverage,mutants`
on this commit's RTL and bench. Every layout and sign-off figure below
them comes from the RTL before the claim repair, from Run 16's sign-off run (`make signoff
SIGNOFF_ARGS=--record` on Run 15's routed database, ECO stage and after at
6d230d7) or, where the row says so, from its own checks
(`build/own_checks.log` of the same build).

| Target | Specification | Measured | Met |
| --- | --- | --- | --- |
| picks per cycle, sustained workload | at least 1.0 | 1.0, the least of the four windows that judge picks: mixed, posted, one-granule TLPs after a 100-cycle link stall, tagged reads with completions (bench `test=workload`, the claim repair's bench run) | yes |
| payload in and out per cycle | at least 64 bytes | 64 and 64 bytes, the least of the eight windows with payload, three of them with a channel that can't send (same) | yes |
| pick to south edge, uncontended | at most 7 cycles | 7, the most over lone TLPs of 1 to 4 granules (bench `test=latency`, same) | yes |
| completion south to north | at most 6 cycles | 5 (same) | yes |
| bench coverage | 90% of lines and branches | 100% of lines (996) and branches (423), no exclusion (the claim repair's bench run) | yes |
| mutants caught | 85% of 30, 70% of 20 control | 29 of 30 (1 set aside), 19 of 20 (the claim repair's bench run); survivors: a free-mark count that ignores a cancel (only more cautious, invisible at the ports) and the parity check's forward guard (no parity error can be made at the ports) | yes |
| Murphi models | each within 5 minutes without error | ordering 35 s, pick_credits 76 s, pick_order 192 s (27,331,840 states), no error, 4 threads (`make model` at 616f31e) | yes |
| gate-level bench | every run on both netlists | 24 of 24 | yes |
| RTL match of the final netlist | proved equal | 4 of 6 items (7,482 s): `u_tag_allocator.stage_group` and `stage_in_group` and the header store macros' clock inputs differ; compared with `scan_en` and `scan_mode` at 0. Run 15's final netlist passed 6 of 6 (Status) | **no** |
| netlist equivalence, synthesis to final | proved equal | 6 of 6 items | yes |
| setup, 1.25 ns, both modes | slack at least 0 | +5.4 ps at SS in functional mode; +133.7 ps at TT, +191.0 ps at FF; shift mode +1.14 ns | yes |
| hold at SS, TT and FF, both modes | slack at least 0 | functional +26.6 ps at SS, +12.2 at TT, +5.0 at FF; shift mode +15.1 ps at SS, +12.2 at TT, +5.0 at FF | yes |
| slew and capacitance | none over | none over; worst slew 308.3 ps at FF and 306.0 ps at SS against 320, worst capacitance 18.8 fF against 23.04 | yes |
| clock slew | at most 60 ps at TT | 41.0 ps | yes |
| clock port skew | at most 62.5 ps | 21.5 ps at SS, 18.2 at TT, 16.6 at FF | yes |
| static IR drop | at most 2% per rail | 1.05% on VDD (7.37 mV), 0.80% on VSS | yes |
| power | no budget; reported | 81.44 mW on the workload at TT | - |
| clk_core insertion delay | at most 350 ps | 338.0 ps at SS, 235.7 ps at FF (own trunk report, routed); the same report on the grt stage's database, with global-route parasitics, gave 366.7 ps at SS (region SC), and that own check failed | yes, routed |
| clock skew across regions | at most 80 ps | 68.7 ps at SS, 58.6 ps at FF (same, routed) | yes |
| clk_core flops behind a region gate | at least 85% | 89.6% of 16,666 (same) | yes |
| SLVT share | at most 32% of cells | 3.0% of 120,755 (own check) | yes |
| utilization | 54% at the start | 55.5% at the floorplan, after the synthesis buffers are removed; 58.9% routed without tap and fill (own check) | yes |
| cells | about 50,000 | 107,354 synthesized by the sign-off command's count, 107,364 by the synthesis report (100,913 without buffers and ties, at most 150,000 in the limits), 120,755 routed | **no**, see below |
| scan chains | about 16 of at most 700 flops | 16, the longest 1,111 flops; 16 of 16 flushed on the routed netlist (own check) | chain length **no** |
| global-route overflow | none before detailed routing | 0 | yes |
| routing | no violation | sign-off routing 6 of 6; detailed route 0 markers; ECO route 54, 0 after the marker repair | yes |
| DRC, LVS | clean | DRC 0 (3 of 3 items), LVS 7 of 7 | yes |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; the RTL match fails | **no** |

The planned size of 50,000 cells is missed by more than a factor of two even
at the smallest `FUNCTIONS`. The flit packer (a 20-DW shifter into a 59-DW
accumulator, about 6,600 flops), the tag allocator's 1,024-bit map and the
1,024-bit ingress register do not scale with `FUNCTIONS`. The limits file
allows at most 150,000 cells, which the netlist meets. With about 16,000
flops and 16 scan ports the plan's 700 flops a chain can't hold either.

### How closure got here

Run 5a, the first whole pass, failed 23 items in four checks: setup -88.0
ps, hold -40.6 ps, 683 slew pins, clock port skew 143.2 ps, clock slew 62.3
ps and IR drop 2.07%. Each class was traced to its cause and the flow or RTL
changed there (`runs/closure.rst`, Runs 6 to 10): the ingress write enable
and the packer shifter's select fanout in the RTL (d0d0120); SLVT clock
cells and double-spaced clock nets on M5 to M7; scan chains stitched by
clock leaf and the APB branch of scan_clk padded; margins and a 100 um
wire limit for slew; M5 straps run up to the macros for IR drop; the
write-data pins over the payload pair that stores their bit; an ECO stage
on the routed database whose route takes the clock nets' spacing rule off;
shift-mode timing through the region gates in the project's own sessions
(`flow/shift_sdc.tcl`).

Known weaknesses:

- Two mutants survive (Targets). The bench now drives `scan_mode` over
  payload reads (case S2), which kills the payload-enable mutant.
- The formal harness (`make -C tests/formal formal`, outside CI) proves
  by k-induction that a completion sees the latest write of its tracker
  entry, that nothing overflows and that writes drain within 19 edges; its
  `strict` task fails, because a completion right behind the one that ended
  its request sees the update register's word with remaining count 0
  rather than an all-zero word (both are free, nothing differs at the
  ports). The merge offers the lowest-numbered held word, so one bank's
  held word can wait while others are written.
- A stray completion for a tag that has been allocated but whose request
  has not yet left is taken as that request's completion; the interface
  forbids such completions and the block can't tell them apart.
- The bench can't see the pick register, so pick to flit counts from the
  earliest pick edge that the specification gives for each TLP. The
  snapshot half of the APB reset repair has no case, because no error
  event can happen before the core runs in those cases. Inputs A and B of
  that repair fail on the old RTL only where the handshake's request
  happens to be 1 (3 of 12 and 3 of 8 cases).
- The scan-mode case S2 (`test=reset_apb`) rests on the specification's
  read edges of a lone TLP and on flops capturing on `scan_clk` with
  `scan_en` 0; the documents promise no flop state across `scan_mode`.
- The payload pool uses 64 of its 128 granules: claims stay within 4 x 12
  reserved and 16 shared granules, the bound that keeps a free granule in
  each half while one waits. A channel that can't send keeps up to 28
  granules, and the others keep 12 each, three largest TLPs in flight;
  the stalled-channel windows run at `FUNCTIONS` = 4 in the sign-off
  bench; at 6 and 8 they were run in private builds of the bench (the
  sign-off bench's Verilator command lines, with `FUNCTIONS` changed in
  copies of the top and the model), where the whole workload test passed. A bound nearer 128 would need a write rule
  that steers the halves at full load, which the design does not have.
- The workload's stall windows check that the backlog holds the claims at
  their bound: mean occupancy at the ports at least H + 3 + 2d, where H is
  the least claim total that closes every loaded queue (46 for three
  channels). The means were 55.3 and 56.3 against 51.0 at `FUNCTIONS` = 4,
  so the floor is loose. The backpressure case P2 checks that claims are
  held at 64 granules, but not a claim that ends early. The bench's
  expected counts in R2 and P2 come from the reference model's two sizes,
  so a change of sizes moves test and model together.
- Completions can bunch in one tracker bank. A Python model of the bank
  conflicts gives 0.998 of the full completion rate with 8 free marks per
  bank; in the bench's tagged window the tags in use stay at 50 (peak 55),
  so no pick is lost there, but a longer window was not run.
- The sign-off bench builds `FUNCTIONS` = 4 only; the payload claim
  figures at 6 and 8 come from private builds (`runs/rtl_repairs.rst`,
  Payload claims). A private build at 8
  passes all 12 runs since the credits case waits a whole turn of the
  queues for the credit hold (bf1169d); at 6 every run failed, and the cause
  was a Verilator fault in the model's array of queue lists at a size that is not a power of two; the lists are now sized for 8 functions and a private build at 6 passes all 12 runs.
- The ECO stage's route can end with markers in the router's own report
  (28 in Run 10, none in Run 14, 54 in Runs 15 and 16 before the marker
  repair),
  and it can stop on a pin without access (DRT-1231) before it routes that
  net again. The marker repair (825df17) routes the named nets again, kept
  ones too, but not clock nets; markers that it leaves make the stage warn
  and go on rather than fail, and the sign-off routing, DRC and LVS checks
  judge the result.
- The ECO stage's shift-mode delay cells are placed from a list made on
  the routed database before the functional changes, one cell per
  endpoint, and are judged only by the check session after the route.
  Its slew buffers stand at the centroid of the far sinks; the session
  that places them times the split nets without parasitics, so only the
  check session after the route judges them.
- Stage figures at FF in the run records before 0d76d5b come from
  sessions that read the extraction once for both corners; they are not
  the FF figures (Run 15: 285.7 against 327.4 ps of slew on one pin). The
  sign-off figures in the records are not affected.
- The sign-off RTL match pairs the netlist's registers and clock gates
  with the RTL's by its own rules, and the pairing has differed between
  netlists that its `equiv` check proves equal register by register (Runs
  15 and 16), and between runs on identical inputs (Runs 3 and 4).
- The `fab_tx_ready` path is about 45 logic levels after the register
  `granule_release_valid`. Placement decides whether it meets 1.25 ns at
  SS: in Run 14 it stood at -13.4 ps at global route together with
  `packer_credit_return[1]` and a payload address pin, +1.2 ps once routed
  and extracted (worst then in the packer's chunk register), and +11.6 ps
  after the ECO stage. In Run 15, from `granule_release_channel[0]`, it
  stood at -56.2 ps at global route with a launch clock 70 ps later than
  its capture clock, -2.0 ps routed and extracted, and +5.4 ps after the
  ECO stage.
- The payload macros' clock pins hang at the end of long leaf nets; the
  clock-tree stage puts a buffer beside each. Hold is met with little to
  spare at FF (5.0 ps in both modes in Run 16's sign-off), so a
  parent's flat timing (4 to 6 ps worse than the block alone, by the
  sign-off tool's notes) may find misses.
- The own clock trunk report on the grt stage's database, with
  global-route parasitics, failed in Runs 15 and 16 (one grt database):
  insertion 366.7 ps at SS in
  region SC (350.3 and 350.6 ps in QM and PK), over the 350 ps bound, and
  skew 78.3 ps across regions. The routed report of the same run passes
  (338.0 ps, 68.7 ps), as does the sign-off clock check; the estimate is
  pessimistic at SS by about 29 ps here, and no stage acts on it, so it
  warns of a tree that the route may still bring within the bound.
  `make signoff` exits non-zero on it.
- Shift-mode hold takes many buffers: the APB branch of scan_clk is padded
  to clock the APB sinks with the core sinks at SS, but at FF the APB tree
  still clocks early, and scan-in hops within the core trees need the 20 ps
  shift-mode margin.
- The sign-off RTL match gave opposite verdicts on identical inputs in
  Runs 3 and 4 (`runs/make_signoff.rst`); both netlists had the merged bank
  resets, which the match paired only sometimes. The lockstep comparison
  (`make rtl-lockstep`, `runs/rtl_lockstep.rst`) is a simulation, not a
  proof: four seeds of 3,000 random cycles, about a tenth of the output
  digits unknown in the RTL and so not judged; in a trial it caught 5 of 14
  single-gate changes to the routed netlist.
- The trunk uses double spacing at the minimum width, not the planned
  double width, which the kit's rules forbid (even-multiple widths and
  wide M5 bends). The global router drops the rule on a net where it
  cannot meet it (GRT-0273).
- CI places globally only, so the timing-driven placement and its repair
  are exercised by `make place` and `make signoff` alone, and
  `flow/global_place.tcl` repeats the scan-flop swap of `flow/place.tcl`.
- The SRAM views are typical only, derated for SS and FF; every path
  through a macro is an estimate (`doc/integration.rst`).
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
| `make ci` | the landing test (`scripts/ci_tests.sh`, in `build/ci`): lint, bench, coverage and mutants through `signoff` beside synthesis, the reset check and the checks' self-tests, global placement alone (`make global-place`) and scan stitching, `signoff --early` on the globally placed database, the floorplan, chain and scan flush checks, and the lockstep comparison of the scan-stitched netlist with the RTL and its own test; 1,051 s on the last hosted landing, 1,204 s locally on a loaded machine, the mutation check being the longest step (`runs/ci.rst`) |
| `make bench`, `make coverage`, `make mutants` | the sign-off tool's bench, coverage and mutation checks |
| `make place`, `scan`, `cts`, `shift-hold`, `grt`, `route`, `eco`, `final`, `gds` | each flow stage into `build/flow/` (or `FLOW_BUILD`), with the stages before it; `shift-hold` repairs hold in shift mode with the shift constraints alone; `grt` routes globally with the most critical nets first, repairs, and routes the repaired nets incrementally, in up to `GRT_ROUNDS` rounds until no overflow is left; `eco` repairs the routed database by flavour swaps, sizing, a buffer among the far sinks of a net still over its slew limit and a few delay cells, routes only the changed nets, and then routes again every signal net that a router marker names, for up to `ECO_MARKER_ROUNDS` rounds |
| `make own-checks` | the project's own checks: floorplan and chains, scan flush, clock trunk report at SS and FF on the routed and on the global-route database, SLVT share, utilization, four-state reset simulation on RTL and netlist, and the lockstep comparison of the routed netlist with the RTL (`make rtl-lockstep`) with its own test (`make rtl-lockstep-selftest`) |
| `make signoff` | every stage to GDS, the layout picture (`make layout-image`), then the own checks (log in `build/own_checks.log`) beside `signoff run signoff/hiiaka_vcs.toml -D flow=$(FLOW_BUILD) -j 12 $(SIGNOFF_ARGS)`; it exits non-zero when the verdict is SIGNOFF FAIL or any own check fails; after a change that moves the recorded figures, `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | after `make signoff`, every hand-off view from the final database into `build/flow/handoff`, each read back once: GDS, LEF abstract, Liberty at SS, TT and FF (each compared with the block's own port timing), netlists with and without supplies, SPEF per corner, stand-alone SDC for both modes, and the pin order (`make pin-order` copies it to `doc/pin_order.rst`; `runs/handoff.rst`); about 41 minutes at 4 threads |
| `make trunk-report`, `make trunk-table` | the clock trunk report on the routed database at SS and FF, and the specification's measured trunk table generated from it (`doc/trunk_measured.rst`) |
| `make trunk-report-grt` | the clock trunk report on the grt stage's database with global-route parasitics, at SS and FF, before detailed routing |
| `make model` | the three Murphi models (outside CI) |

The test command is `bash .ci/run`, which runs `make ci`. `build/` may be a
link to a cache folder; every stage is rebuilt from the committed files.
The sign-off command itself is not part of this repository; the project's
own checks measure only what it does not (clock trunk, gated share, SLVT
share, utilization, scan flush, four-state reset). The lockstep comparison
of netlist and RTL runs beside the command's RTL match as a simulation of
its own.
