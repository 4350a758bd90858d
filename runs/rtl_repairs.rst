RTL repairs: payload halves, tracker writes, APB reset
=======================================================

Six faults were found at the block's ports, and the RTL was repaired at
each cause. The testbench got a case for each, written from the
specification, that fails on the RTL before the repairs (90b9479 for the
first five, 316d33c for the payload claims) and passes after them. The
runs below are the sign-off bench, coverage and mutation checks, an early
constraint check, layout trials in ``build/`` that stop at placement, the
clock tree or global route, and the whole layout runs of the repaired RTL
(last section).

Cause and repair
----------------

- Payload halves (5b10e6a). A phase register chose the half that could be
  read in each cycle, so the packer read only granules of that half. A lone
  TLP of two or four granules had its first granule in the half being
  written on the packer's first read edge, and beat 0 left one edge late
  (8 cycles from pick to flit). After a link stall, weighted round robin
  picked out of arrival order and the four-granule window often held only
  granules of the half being written (0.82 to 0.93 TLPs a cycle). The packer
  now reads the oldest granule of its window from either half and the
  ingress writes the other half.
- Tracker banks (23577e4, then 8f42777). Allocation writes went ahead of
  completion reads and write-backs were fixed two edges after the read, so
  in-order issue stalled at about 0.6 completions a cycle and the tags ran
  out (0.64 picks a cycle). Reads now go first. The first repair let every
  write wait in a 10-entry queue per bank, with forwarding of the youngest
  queued word. It met the throughput but added about 12,000 cells, and the
  floorplan's utilization went to 58.6%, over the 54% +/- 2 target. The
  second repair keeps the reads-first rule and stores only what each kind
  of write needs: a 3-entry allocation queue per bank, 8 free marks per
  bank (an index whose word goes to zero when its request ends), and 5
  held words in the merge for the rare completion that leaves part of its
  request, shared by the four banks because only one completion is updated
  per cycle. Three allocations may now be on their way to a bank, not two,
  because an allocation counts until it is written (below).
- APB reset (82f786f, 6825782, c87fcfb). The reset cleared the request
  toggles, and the core took the edge for a handshake and loaded an image
  that no write had set. The core now watches the registered APB reset
  through a ``sync_cell``, the requests clear on the reset's second edge,
  and the core takes each request through one register more than the
  reset, so it sees the reset no later than any request edge the reset
  makes. A first version synchronized the ``apb_presetn`` port itself; the
  early sign-off check failed it (below). Clearing on the third edge
  instead left the requests unknown for two edges after power-up, and the
  four-state reset check failed it (the block never started).
- ``STATUS.image_current`` (82f786f) was registered one edge late and read
  1 right after a weight write; it is now compared with the registers as
  they are.

Function checks on the merged RTL
---------------------------------

Each at a5b389f (RTL and testbench as landed), from the project's root.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (90b9479)
     - After (a5b389f)
   * - bench, ``--only lock,design,bench``
     - 13 of 17 items with the new testbench: ``BENCH FAIL latency``
       (pick to flit 8 for lone TLPs of 17 to 32 and 49 to 64 DW),
       ``workload`` (stall window 0.9301 picks and 59.53 bytes a cycle,
       tagged window 0.6001 picks, 1,016 tags in use at the peak),
       ``config`` (``image_current`` 1 after 16 of 16 writes) and
       ``reset_apb`` (3 of 12 input A cases and 3 of 8 power-ups start with
       ``apb_presetn`` low, ``fab_tx_ready`` 0xdfff)
     - 17 of 17; pick rate 1.0, 64 and 64 bytes, pick to flit 7,
       completion 5
   * - coverage, ``--only coverage``
     - 100% with one exclusion in ``config_sync``
     - 100% of lines and branches, no exclusion
   * - mutants, ``--only mutants``
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20

The workload run's windows, from its log::

    WINDOW stall: 3953 TLPs sent over edges 3356 to 7309, 3999 taken over edges 3322 to 7321, pick rate 1.0000, in 64.00 B/cycle, out 64.00 B/cycle
    tagged: 50 tags in use at the end of the window, peak 55
    WINDOW tagged: 3953 TLPs sent over edges 11415 to 15368, 3999 taken over edges 11387 to 15386, pick rate 1.0000, in 0.00 B/cycle, out 0.00 B/cycle

Two mutants survive: ``scan_mode`` stuck at 0 in a payload macro's enable
(the bench never raises ``scan_mode``) and the eighth entry of tracker bank 3's
write queue inverted (no case fills one bank's queue that deep and reads
the words back).
Both want better tests; the bars (26 of 30, 14 of 20) are met.

Tracker area
------------

The write-queue repair (23577e4) put 42 bits and a three-way select on
each of 10 entries per bank, plus the forwarding compare and select: one
bank synthesized alone (the flow's script, macro as a black box) came to
916 um2 against 511 um2 before the repair. The whole floorplan of a5b389f
held 21,948 um2 of cells and macros in the 37,432 um2 core, 58.6%, where
the check allows 56.0%.

A shallower queue was the first thing tried, on the bench's tagged window
(local builds, ``test=workload``). The load limit sets the depth, and the
tags in use at the window's end show whether the banks keep up:

.. list-table::
   :header-rows: 1

   * - Load limit (depth)
     - Tags in use at the end, peak
     - Bank area (um2)
   * - 8 (10)
     - 50, 55
     - 916
   * - 6 (8)
     - 135, 140
     - 
   * - 4 (6)
     - 595, 599
     - 738

Below a depth of 10 the completions fall behind the picks and the tags
climb, so depth alone could not pay for the area. A Python model of the
bank conflicts (reads first, one completion a cycle in random banks, one
allocation a cycle in rotating bank order, not committed) agreed: 0.9986
of the full rate at depth 10, 0.9922 at 6.

The second repair (8f42777) stores each kind of write in what it needs.
Completions that end their requests are the common case, and their write
is a zero word, so a free mark is 9 bits. Allocations are one per pick and
the scheduler bounds them per bank. Only a completion that leaves part of
its request needs a whole word, and one completion is updated per cycle,
so 5 held words in the merge serve every bank. The model gave full rate
with 8 marks (0.9984, against 0.9948 with 6).

Its first version kept the 2-entry allocation register and the limit of
two allocations on their way, counted until written. The bench failed it:
``WINDOW tagged: 3937 TLPs sent over edges 11397 to 15344``, pick rate
0.9975, because an allocation now waits for an edge without a read. With
three on their way and a 3-entry queue the window is back to 3953 TLPs over
3953 edges, tags in use 50 at the end and 55 at the peak, as with the write
queues. The pick-order model checks the new count (27,331,840 states, no
error).

.. list-table::
   :header-rows: 1

   * - Figure
     - Write queues (a5b389f)
     - Marks and held words (8f42777)
   * - one bank, synthesized alone
     - 916 um2, 380 flops more than before the repair
     - 643 um2 with 2 allocation entries
   * - completion merge, synthesized alone
     - 769 um2
     - 963 um2
   * - synthesized cells, flops
     - 113,107; 17,581
     - 107,306; 16,823 (trial t3)
   * - floorplan utilization with the synthesis buffers
     - 58.6%
     - 56.8% (trial t3; 466 um2 of 6,394 buffers)
   * - floorplan utilization without them
     - 57.3%
     - 55.5% (trial t3)

The design change alone left the floorplan at 56.8%, still over 56.0%. The
rest comes from the floorplan stage: it now removes the buffers that ABC
put in for fanout (6,394 in t3) before the utilization is measured, as the
reference flow does before timing-driven placement, and the resizer
buffers those nets after global placement from their wire loads. The
placement of t3 then inserted 81 timing buffers and resized 1,272 cells,
and met setup at SS after repair (+0.103 ps at ``packer_credit_return[1]``,
-333.3 ps before repair at a payload write enable). t3 was stopped after
placement, because the clean run of the same commit started then.

Payload claims
--------------

After a link stall with TLPs of two to four granules, the block still lost
reads. At full load a granule is read and another written in every cycle,
so the write always goes to the half not read and nothing steers how the
halves fill. With claims allowed up to the whole pool of 128, the backlog
after a stall filled one half while the next granule of the packer's window
lay in the other, and the read waited. A trace of the 48-DW case at
``FUNCTIONS`` = 4 shows the free counts of the halves swinging further
apart after each turnover of the backlog (12 and 13 free at edge 1300, 20
and 5 at edge 2120) until one reaches 0 and reads stop for up to 8 cycles.
Choosing the packer's read by the fuller half did not help, because in
steady state the window holds one unread granule, and a scratch model of
that rule lost more reads than the oldest-first rule.

The repair (d7b41b7) keeps claims within 48 shared and 4 x 4 reserved
granules, 64 in all. While a granule waits, at most 63 are in use, so each
half has a free granule, and the packer's pass-over rule and the
``half_free`` signals are gone. The testbench's workload got two windows
after a 100-cycle stall, traffic to random ready queues, one of mixed
16/32/48/64-DW TLPs and one of 48-DW TLPs, with a check that the backlog
holds the claims at their bound; the backpressure run's R2 and P2 cases
check the new claim counts.

Local Verilator builds of the testbench, ``+test=workload``, seeds 1 to 4,
payload bytes a cycle in / out:

.. list-table::
   :header-rows: 1

   * - ``FUNCTIONS``
     - mixed sizes, before (316d33c)
     - 48 DW, before
     - both windows, after (0e86710)
   * - 4
     - 64.00/64.00, 64.00/64.00, 62.55/62.38, 62.59/62.09
     - 59.82/59.39, 60.52/60.00, 59.88/59.41, 60.82/60.51
     - 64.00/64.00 on every seed
   * - 6
     - 62.91/62.68, 63.59/63.39, 64.00/64.00, 63.06/62.93
     - 62.83/62.54, 62.27/61.88, 62.04/62.15, 60.67/60.26
     - 64.00/64.00 on every seed
   * - 8
     - 61.97/61.64, 62.80/62.51, 61.31/61.01, 62.78/62.60
     - 62.31/62.13, 62.19/61.77, 61.55/61.21, 64.00/63.98
     - 64.00/64.00 on every seed

Before the repair the mean occupancy counted at the ports was 113 to 126
granules; after it, 64.3 at ``FUNCTIONS`` = 4 and 60.3 at 6 and 8, against
floors of 62 and 58 for claims held at their bound. The other eleven bench
tests pass on 0e86710 at ``FUNCTIONS`` = 4. The sign-off bench, coverage
and mutation figures of this RTL are in Run 13 below.

Early constraint check
----------------------

``signoff run --early`` on the synthesized netlist of the first APB reset
repair, which took ``apb_presetn`` into the core domain with a 0 ps
``clk_core`` arrival and a setup false path from ``clk_apb``::

    FAIL  exceptions   2 of 3 items passed, 308 s
            fail paths: 1 of 15 exceptions match no path in any mode: set_false_path at constraints/func.sdc:100
    FAIL  constrained  18 of 19 items passed, 308 s
            fail crossings/func: clk_apb to clk_core: no bound on the paths to u_config_sync.u_apb_reset_sync.first_stage/D

With the registered reset crossing instead (6825782), the same check on
that commit's netlist passed lock, exceptions, constrained and sdc, with
12 exceptions where there had been 15.

Layout trials
-------------

Trial t1 is the RTL with the payload and APB repairs (ccf4891), trial t2
the merged RTL (a5b389f). Both use the placement stage without the
register pull of 344a3ea, at 6 and 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (586d47a)
     - t1
     - t2
   * - synthesized cells, flops
     - 99,758; 15,985
     - 
     - 113,107; 17,581
   * - floorplan utilization
     - 54.5%
     - 54.7%
     - 58.6%
   * - placement, SS setup before repair
     - -338.3 ps
     - -230.4 ps (payload write enable)
     - -282.0 ps (``packer_credit_return``)
   * - placement, SS setup after repair
     - +2.3 ps
     - +0.238 ps
     - -0.072 ps on 1 endpoint (``fab_tx_ready[0]``)
   * - clock tree, SS setup after repair
     - 
     - +0.278 ps
     - stopped unfinished
   * - global route
     - +1.1 ps, overflow 0
     - +11.7 ps at SS (``packer_credit_return[1]``), FF hold +5.4 ps,
       overflow 0, no slew or capacitance miss
     - not run

The picture of t2's placement (``runs/trial_t2_place.png``) shows the
tracker banks' logic (purple) filling the west end more densely than
before.

Not run: detailed routing, the ECO stage and sign-off of either trial, the
own checks, and gate-level simulation of the repaired RTL.

Stalled channels
----------------

With a reserve of 4 granules per channel and 48 shared, a channel whose
heads can't be picked kept claiming until it held 52. Every other channel
was then ready only while it held no granule. In the bench's new windows
(``test=workload``, seed 1) the completions flowed at 10.67 bytes a cycle
with the posted channel out of credits (16-DW completions), 21.33 with
64-DW completions, and 10.67 with every tag in use, at ``FUNCTIONS`` = 4,
6 and 8 (6 and 8 in private builds of the bench as it was).

Each channel now has a reserve of 12 and 16 are shared, still 64 in all
(960a6d1 is the commit before). Four sizes were tried with the bench as it
was, at ``FUNCTIONS`` = 4, before its claim checks followed the sizes:

.. list-table::
   :header-rows: 1

   * - Reserve, shared
     - Weighted shares, four posted queues (0.1 to 0.4, within 0.05)
     - Workload windows, bytes a cycle
   * - 4, 48
     - pass
     - 64.00 in and out
   * - 16, 0
     - 0.198, 0.269, 0.267, 0.267 (fail)
     - 64.00 in and out
   * - 14, 8
     - 0.105, 0.208, 0.316, 0.370
     - 63.98 in after a stall (fail)
   * - 12, 16
     - 0.103, 0.207, 0.312, 0.378
     - 64.00 in and out

A reserve of 16 leaves one channel too few granules to keep its queues
backlogged, so the picks follow the arrivals rather than the weights. The
bench's reference model now takes the two sizes as constants, and cases
R2 and P2 and the stall windows' occupancy floor derive their expected
figures from them. On the repaired RTL, at ``FUNCTIONS`` = 4 (seed 1):

.. list-table::
   :header-rows: 1

   * - Window
     - Before (bytes a cycle in, out)
     - After
   * - posted channel out of credits, 16-DW completions
     - 10.67, 10.67
     - 64.00, 64.00
   * - the same, 64-DW completions
     - 21.33, 21.33
     - 64.00, 64.00
   * - every tag in use, 16-DW completions
     - 10.67, 10.67
     - 64.00, 64.00
   * - stall, mixed sizes (occupancy mean against floor)
     - 64.00, 64.00
     - 64.00, 64.00 (55.3 against 51.0)
   * - stall, 48 DW
     - 64.00, 64.00
     - 64.00, 64.00 (56.3 against 51.0)

The weighted shares there were 0.103, 0.207, 0.312 and 0.378. R2 held 10
TLPs of 256 bytes in two stalled channels and took 9 one-granule TLPs into
a channel at its reserve, P2 16 TLPs holding 64 granules, each as the
model expected. In private builds at ``FUNCTIONS`` = 6 and 8 (the sign-off
bench's Verilator command lines, with ``FUNCTIONS`` changed in copies of
the top and the model) the whole workload test passed on the repaired RTL:
every window at 64.00 bytes a cycle in and out, the stall windows' means
44.3 against a floor of 42.0 for two loaded channels at both sizes. The
RTL is not laid out yet.

Layout runs of the repaired RTL
-------------------------------

Run 12 was a clean ``make signoff SIGNOFF_ARGS=--record`` of 7616cb0, the
first five repairs without the payload claim bound. Its global route stood
at -16.7 ps on 18 endpoints at SS (worst ``fab_tx_ready[12]``) after its
first repair round, and its ECO stage ended at +6.2 ps at SS with no
failing endpoint. Of its sign-off checks, size, design, structure,
crossings, bench, placement, lvs and grid had passed when it was stopped
before its verdict, since the claim repair (d7b41b7) had changed the RTL.
Its figures stand for no target.

Run 13 was the flow of d7b41b7 (``make gds layout-image`` in a tree of its
own): 107,070 synthesized cells, floorplan utilization 55.4%, SS setup
+1.7 ps after placement and +2.0 ps after the clock tree (-122.6 ps before
its repair), and -13.4 ps on 9 endpoints after global route
(``packer_credit_return[1]``, payload address pins, ``fab_tx_ready``) with
no overflow and FF hold +3.0 ps. It was lost in detailed routing, with the
machine that ran it, before its ECO stage and sign-off.

Run 14 is a clean ``make signoff SIGNOFF_ARGS=--record`` of 616f31e,
whose RTL, flow and constraints are those of d7b41b7, on an idle 15-core
machine beside a local ``make ci`` and ``make model``. Its stages repeated
Run 13's figures exactly up to global route, and the flow took 2 h 23 min
to the layout picture (``runs/run14_routed.png``):

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup, functional
     - FF hold, functional
     - Other
   * - synthesis
     -
     -
     - 107,070 cells
   * - floorplan
     -
     -
     - 55.4% of the core, cells and macros, buffers removed
   * - placement
     - +1.7 ps
     - -9.1 ps on 84 endpoints, ideal clocks, not repaired before the tree
     - 20 slew pins
   * - clock tree
     - +2.0 ps
     - +5.5 ps
     - no slew or capacitance miss
   * - global route
     - -13.4 ps on 9 endpoints (``packer_credit_return[1]``, a payload
       address pin, seven ``fab_tx_ready`` bits)
     - +3.0 ps
     - overflow 0
   * - detailed route, extracted
     - +1.2 ps (``u_flit_packer.chunk_data[313]``)
     - +3.1 ps
     - 0 markers after its last iteration, 41 min at 12 threads
   * - ECO stage
     - +10.6 ps
     - +5.3 ps, shift mode +5.3 ps
     - 0 router markers, no slew or capacitance miss
   * - final
     - +11.6 ps
     - +5.3 ps
     - 119,487 standard cells, 58.3% of the core without tap and fill

The own checks of the same build (``build/own_checks.log``) passed all 10:
floorplan and chains (16 chains of 202 to 1,108 flops, every scan flop on
one), scan flush of 16 of 16 chains on the routed netlist, the trunk
reports after global route and routed (routed: insertion 325.4 ps at SS
and 222.2 ps at FF, skew across the regions 58.0 and 46.4 ps, 89.8% of
16,626 ``clk_core`` flops behind a region gate), SLVT 2.9% of 119,487
cells, utilization 55.4% at the floorplan and 58.3% routed, the four-state
reset check on the RTL and on the synthesized netlist, and the lockstep
comparison with its self-test.

Run 14's sign-off run (``signoff run signoff/hiiaka_vcs.toml -D
flow=build/flow -j 12 --out build/signoff/hiiaka_vcs --record``, from
``make signoff``) started at the end of the flow and took 2 h 0 min, beside
the own checks and, from its 52nd minute, the second sign-off run below.
Its lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 61 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  placement    4 of 4 items passed, 1001 s
   PASS  crossings    6 of 6 items passed, 1138 s
   PASS  bench        17 of 17 items passed, 1170 s
   PASS  coverage     3 of 3 items passed, 2118 s
   PASS  lvs          7 of 7 items passed, 2491 s
   PASS  gatesim      24 of 24 items passed, 2493 s
   PASS  drc          3 of 3 items passed, 2630 s
   PASS  mutants      2 of 2 items passed, 2729 s
   PASS  power        4 of 4 items passed, 2823 s
   PASS  grid         7 of 7 items passed, 2861 s
   PASS  equiv        6 of 6 items passed, 2968 s
   PASS  parasitics   3 of 3 items passed, 3047 s
   PASS  electrical   13 of 13 items passed, 3048 s
   FAIL  slack        36 of 37 items passed, 3052 s
   PASS  corners      11 of 11 items passed, 3052 s
   PASS  ir           2 of 2 items passed, 3111 s
   PASS  macros       15 of 15 items passed, 4488 s
   PASS  exceptions   3 of 3 items passed, 4671 s
   PASS  clocks       13 of 13 items passed, 4671 s
   PASS  constrained  19 of 19 items passed, 4672 s
   PASS  sdc          24 of 24 items passed, 4675 s
   PASS  routing      6 of 6 items passed, 5091 s
   FAIL  rtl          4 of 6 items passed, 7208 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
           fail pending/setup/func/SS: nothing fails under the pending row hiiaka_vcs:slack:setup/func/SS: remove the row
           fail registers (rtl): 186 of 16863 registers' next states differ from the RTL: g_tracker[0].u_tracker_bank.mark_index[1][0], ... and 181 more
           fail macros (rtl): 36 of 1532 macro inputs differ from the RTL: u_header_store.low_half/rclk, ..., g_tracker[3].u_tracker_bank.u_sram.bank/addr_in[0] and 31 more
   SIGNOFF FAIL hiiaka_vcs (not signed off): 26 passed; failed: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS was +11.58 ps (``u_flit_packer.consumed[1]`` to
``packer_credit_return[1]``), so the pending row for it covered nothing and
``slack`` failed on the row alone; 661b0c4 removes it. The worst hold was
+1.9 ps in shift mode at SS (``scan_in[15]`` to an APB status flop) and
+4.8 ps in functional mode at FF. Power was 80.66 mW at TT on the workload,
IR drop 1.01% on VDD and 0.89% on VSS, clock port skew at most 17.2 ps.

The RTL match failed where synthesis had built the tracker banks' free-mark
indices. ``mark_index`` is an array of eight 8-bit words in each bank; the
generic synthesis took it as a memory, and its port sharing merged
adjacent words into two 32-bit words, so the netlist's
``mark_index[1][0]`` holds the RTL's ``mark_index[4][0]`` and
``mark_index[0][8]`` to ``[0][31]`` have no RTL partner (32 RTL and 57
netlist registers unpaired; the netlist's others are scan lockups, packer
select copies and a leaf clock gate that the flow adds). The rest of the
list runs through the banks' pending words, the tracker SRAM addresses and
the header store's clock pins. The same
netlists passed the synthesis-to-final equivalence and 24 of 24 gate-level
runs. e7a93e4 maps register arrays word by word before the generic
synthesis (``memory -nowiden``); its netlist names ``mark_index[0..7][0..7]``
in each bank, at 107,364 cells against 107,070. Whether the match then
passes, including ``u_tag_allocator.stage_group`` and ``stage_in_group``,
which it also listed as differing, needs the next layout run.

Run 14b is a second sign-off run on Run 14's routed database, unchanged,
at 661b0c4 (the same tree with the pending row removed), in a tree of its
own with its ``build/flow`` linked to Run 14's. It ran ``signoff run
signoff/hiiaka_vcs.toml -D flow=build/flow -j 12 --out
build/signoff/hiiaka_vcs --record`` from 22:57 to 00:58 and ended::

   PASS  slack        36 of 36 items passed, 2329 s
   FAIL  rtl          4 of 6 items passed, 7074 s
           fail registers: 186 of 16863 registers' next states differ from the RTL: g_tracker[0].u_tracker_bank.mark_index[1][0], ...
           fail macros: 36 of 1532 macro inputs differ from the RTL: u_header_store.low_half/rclk, ...
   SIGNOFF FAIL hiiaka_vcs (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 18 recorded figures equal Run 14's in ``runs/signoff.csv``. ``make handoff`` on Run
14's build wrote every hand-off view and passed its arc checks at the
three corners (18 of 18 each); the worst clock-to-output difference
between a model and the block was 2.29 ps (``lnk_flit_data[0]`` at SS,
within its wire's 10.70 ps), and the pin order equalled the committed one.

Run 15 is a clean ``make signoff SIGNOFF_ARGS=--record`` of the synthesis
repair, in a tree of its own with ``build`` on an empty folder: the flow
of 050d976 (RTL, synthesis, flow and constraints as e7a93e4) from 01:22,
and, after its ECO stage had left router markers, the ECO stage and every
step after it again at 7321d80, which changes only the ECO stage (below).
Stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup, functional
     - FF hold, functional
     - Other
   * - synthesis
     -
     -
     - 107,364 cells, 16,861 flops
   * - floorplan
     -
     -
     - 55.5% of the core, cells and macros, buffers removed
   * - placement
     - +0.6 ps
     - -5.6 ps on 72 endpoints, ideal clocks, not repaired before the tree
     - 23 slew pins
   * - clock tree
     - -35.2 ps on 55 endpoints (``u_queue_manager`` ready counts)
     - -4.5 ps on 1 endpoint
     - no slew or capacitance miss
   * - global route
     - -56.2 ps on 19 endpoints (16 ``fab_tx_ready`` bits, three payload
       address pins)
     - +6.6 ps
     - overflow 0; shift mode FF hold +6.8 ps
   * - detailed route, extracted
     - -2.0 ps on 3 endpoints (``fab_tx_ready[7]``)
     - +3.1 ps
     - 0 markers after its last iteration, 38 min at 12 threads; 28 slew
       pins
   * - ECO stage at 050d976
     - +5.7 ps
     - +5.1 ps, shift mode +5.1 ps
     - 20 cells new, resized or moved; the route left 54 router markers
   * - ECO stage at 7321d80
     - +5.4 ps (``eco.summary.txt``; before it -2.0 ps on 3 endpoints)
     - +5.1 ps, shift mode +5.1 ps
     - 14 flavour swaps, 7 cells resized, 12 functional and 1 shift-mode
       delay cells, 20 cells new, resized or moved; its route 52 markers,
       then one repair round of 39 nets, 0 markers; no slew or capacitance
       miss
   * - final
     - +5.4 ps
     - +5.1 ps
     - 120,759 standard cells (own SLVT check), 58.9% of the core without
       tap and fill

The worst global-route path, ``granule_release_channel[0]`` to
``fab_tx_ready[7]``, took 1,181.9 ps from the launching clock pin to the D
pin, through 46 cells, and its launch clock arrived 70.1 ps later than its
capture clock (345.4 against 275.3 ps). Routed and extracted it stood at
-2.0 ps; in Run 14 the ``fab_tx_ready`` bits stood at -5.0 ps and better
after global route.

The ECO route at 050d976 stopped once on two scan-enable pins without
access (DRT-1231) and routed their nets again, and then ended with 54
markers in the router's report (22 shorts, 27 end-of-line keep-outs, 3
spacing, 1 cut short, 1 end-of-line spacing) between the nets of the
resized cells and kept wires next to them; 30 iterations did not change
the count. The flow went on (the stage warns), and its sign-off run was
stopped after its first checks, since shorts fail LVS. On a copy of that
``eco.odb``, taking the wires off the 39 signal nets that the markers name
and routing them again (the stage's route settings, clock spacing rule
off) gave 205 markers after the first iteration and 0 after the fifth.
825df17 put that step at the end of the ECO session itself
(``flow/eco_markers.tcl``, at most ``ECO_MARKER_ROUNDS`` rounds). Run
again from the routed database, the ECO route then ended with 52 markers,
and the repair rounds in the same session began from those 52 and ended
each with 52 (the first iteration of each round already counted 52 at
its 10% mark, before any of the new wires); why a second route in the same
session starts from the old markers was not looked into further. The run
was stopped in the second round. 7321d80 runs the repair in a session
of its own that reads the written ``eco.odb``, as the trial did, and
extracts the result for the check sessions.

Before the layout was finished, the sign-off RTL match was run on the
floorplan database of Run 15, whose netlist is the synthesized one with
its buffers removed (``signoff run signoff/hiiaka_vcs.toml -D
flow=<folder with that database as final.odb> --only rtl``): ``PASS rtl
6 of 6 items passed, 117 s``, every register proved, no random runs.
This is a probe of the synthesis repair, not a sign-off figure.

The own checks of the same build (``build/own_checks.log``) passed 10 of
11 and failed one:

- passed: floorplan and chains (16 chains of 202 to 1,111 flops, every
  one of the 16,861 scan flops on one), scan flush of 16 of 16 chains on
  the routed netlist, the routed trunk report (insertion 338.0 ps at SS
  and 235.7 ps at FF, skew across the regions 68.7 and 58.6 ps, 89.6% of
  16,666 ``clk_core`` flops behind a region gate), SLVT 3.0% of 120,759
  cells, utilization 55.5% at the floorplan and 58.9% routed, the
  four-state reset check on the RTL and on the synthesized netlist, and
  the lockstep comparison (4 of 4 seeds) with its self-test (2 of 2);
- failed: the trunk report on the grt stage's database with global-route
  parasitics, at SS: insertion 366.7 ps in region SC, 350.3 ps in QM and
  350.6 ps in PK, over the 350 ps bound (skew across the regions 78.3 ps,
  within 80). At FF it passed (256.9 ps, 66.3 ps). In Run 14 the same
  report had passed.

Run 15's sign-off run (``signoff run signoff/hiiaka_vcs.toml -D
flow=build/flow -j 12 --out build/signoff/hiiaka_vcs --record``, from
``make signoff``) started at 06:16 and ended at 08:11 (``make signoff`` 2 h 29 min from the ECO stage on, exit 2). Its lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  lvs          7 of 7 items passed, 310 s
   PASS  coverage     3 of 3 items passed, 918 s
   PASS  bench        17 of 17 items passed, 937 s
   PASS  crossings    6 of 6 items passed, 980 s
   PASS  placement    4 of 4 items passed, 987 s
   PASS  grid         7 of 7 items passed, 1860 s
   PASS  gatesim      24 of 24 items passed, 1989 s
   PASS  drc          3 of 3 items passed, 2031 s
   PASS  mutants      2 of 2 items passed, 2128 s
   PASS  equiv        6 of 6 items passed, 2284 s
   FAIL  electrical   11 of 13 items passed, 3062 s
           fail slew/func/FF: 16 pins over; worst _170320_/A 0.3274 ns (at most 0.32), _170221_/A 0.3273 ns (at most 0.32)
           fail slew/shift/FF: 16 pins over; worst _170320_/A 0.3274 ns (at most 0.32), _170221_/A 0.3273 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 3062 s
   FAIL  slack        35 of 36 items passed, 3065 s
           fail hold/shift/SS: -0.000437 ns (at least 0), scan_in[15] to u_apb_registers.status_tags_in_use[2]$_SDFFE_PN0P_/SI; 1 of 35119 endpoints miss, by 0.000437 ns in all
   PASS  corners      11 of 11 items passed, 3065 s
   PASS  macros       15 of 15 items passed, 3065 s
   PASS  rtl          6 of 6 items passed, 4753 s
           note: compared only with scan_en = 0, scan_mode = 0
   PASS  constrained  19 of 19 items passed, 5864 s
   PASS  exceptions   3 of 3 items passed, 5864 s
   PASS  clocks       13 of 13 items passed, 5864 s
   PASS  sdc          24 of 24 items passed, 5866 s
   PASS  power        4 of 4 items passed, 5998 s
   PASS  ir           2 of 2 items passed, 6217 s
   PASS  routing      6 of 6 items passed, 6261 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hiiaka_vcs (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The RTL match now passes on the final netlist. From its ``report.json``:
setup +5.4 ps at SS, +133.9 at TT, +191.0 at FF, shift mode +1.14 ns;
functional hold +28.3 ps at SS, +14.7 at TT, +5.7 at FF; shift-mode hold
-0.44 ps at SS, +9.9 at TT, +5.7 at FF; clock slew 41.0 ps at TT; clock
port skew 21.5, 18.2 and 16.6 ps at SS, TT and FF; IR drop 1.05% on VDD
(7.37 mV) and 0.80% on VSS; 81.44 mW at TT on the workload; 107,354
synthesized cells (100,913 without buffers and ties) and 120,759 placed.
``runs/signoff.csv`` holds its recorded figures.

The 16 slew pins are the farthest of the 83 sinks of ``net21255``
(driver ``place21255``, BUFx12 SLVT), one of the 39 nets that the marker
repair routed again after the ECO stage's own electrical repair. On the
final database and its extraction (``final.spef``, whose total for that
net, 13.5 fF, equals the sign-off command's FF extraction), the flow's
timer with its two corners in one session gives the first pin 285.7 ps at
the fast corner and 300.4 ps at the slow one, and reports no slew miss; a
session that reads the FF views alone gives 326.98 to 327.4 ps on the same
pins, as the sign-off command does. The flow's fast-corner figures are
therefore not the FF figures while both corners share a session, and the
flow's hold and slew repairs at FF run in such sessions; how far their hold
figures are off was not measured.

The hold miss is an input path from ``scan_in[15]`` into the APB chain at
SS in shift mode; the ECO stage lists shift-mode hold endpoints at the
fast corner only (its shift-mode hold at FF ended at +5.1 ps in the
flow's own figures). In Run 14 the same endpoint had +1.9 ps at SS.

0e590be lists shift-mode hold endpoints at SS as well as FF; its list
session on Run 15's ``route.odb`` names that SI pin at -0.6 ps beside the
13 endpoints that the FF list had. The slew miss has no change in the flow
yet. A new ECO stage and sign-off run would not have ended within this
session, so none was started.

Run 16 takes Run 15's routed database unchanged and runs the ECO stage
and every step after it again at 6d230d7, then the own checks and a whole
sign-off run (``make signoff SIGNOFF_ARGS=--record``, in a tree of its
own, ``build`` on a copy of Run 15's build). Every input of the stages up
to the route is the same at 6d230d7 as at 050d976; only the ECO stage, the
final stage's parasitics and ``flow/eco_trial.tcl`` changed. The changes
answer Run 15's two misses:

- Every session that reads an extraction reads it once for each corner
  (``flow/parasitics.tcl``, 0d76d5b). On Run 15's final database and
  extraction, a two-corner session that read the file once, without
  ``-corner``, gave the farthest sinks of ``net21255`` 285.7 ps of slew at
  FF; read for each corner, the same session gives 327.4 ps, as the
  FF-only session and the sign-off command do, and +5.7 ps as the worst
  functional FF hold slack, as sign-off gave. On Run 15's routed
  database, read so, 34 pins are over 320 ps (up to 353.6 ps at FF, and
  333.9 ps at SS on the same pin), where the ECO stage had counted 28.
- The ECO's repairs aim under 310 ps (``ECO_SLEW_LIMIT_PS``); the figures
  before and the check sessions after use the cells' limits. A first ECO
  session at 0d76d5b, with sizing alone, left 39 pins over 310 ps (the
  one driver it could size, ``net21255``'s, moved one pin), and was
  stopped during its route. A net that sizing leaves over the limit now
  gets a BUFx6f among its far sinks, which then drives them alone
  (``flow/eco_slew.tcl``, 6d230d7). In a trial session on Run 15's routed
  database that split three nets and left no pin over 310 ps on placement
  estimates.
- Shift-mode hold endpoints are listed at SS as well as FF (0e590be).

The ECO stage at 6d230d7, from 09:36 to 10:28:

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup, functional
     - FF hold, functional
     - Other
   * - routed database, extracted (read for each corner)
     - -2.0 ps on 3 endpoints
     - +3.6 ps
     - shift mode FF hold +1.8 ps; 34 slew pins over 320 ps, 48 over
       310 ps
   * - flavour swaps, sizing
     - +5.7 ps
     - +3.6 ps
     - 16 swaps; 7 cells resized for setup and slew, 39 pins still over
       310 ps
   * - slew split
     - +5.7 ps
     - +3.6 ps
     - one BUFx6f takes 39 of the 83 sinks of ``net21255`` (worst setup
       slack at those sinks 238.2 ps)
   * - delay cells
     - +5.7 ps
     - +5.0 ps
     - 1 buffer made a delay cell, 6 functional delay cells; 8 shift-mode
       endpoints listed (the APB status flop's SI pin at +0.2 ps among
       them), 2 delay cells, 6 behind functional ones
   * - ECO route
     -
     -
     - 17 instances new, resized or moved; the router stopped once on two
       scan-enable pins without access (DRT-1231) and routed their nets
       again; 54 markers, then one marker-repair round of 44 nets: 0
   * - after, extracted (``eco.summary.txt``)
     - +5.4 ps
     - +5.0 ps
     - shift mode FF hold +5.0 ps; no slew or capacitance pin over the
       cells' limits
   * - final
     - +5.4 ps (FF setup +190.5 ps)
     - +5.0 ps (SS +26.6 ps)
     - 120,755 standard cells (own SLVT check), 58.9% of the core without
       tap and fill

A session on the ECO's database and extraction in shift mode gave +15.1 ps
as the worst hold slack at SS (a synchronizer's first stage) and +28.1 ps
on the APB status flop's SI pin that failed in Run 15.

The own checks of the same build (``build/own_checks.log``) passed 10 of
11, with the same figures as Run 15's where the database is the same: the
floorplan and chain checks, scan flush of 16 of 16 chains on the routed
netlist, the routed trunk report (insertion 338.0 ps at SS and 235.7 ps at
FF, skew across the regions 68.7 and 58.6 ps, 89.6% of 16,666 ``clk_core``
flops behind a region gate), SLVT 3.0% of 120,755 cells, utilization 55.5%
at the floorplan and 58.9% routed, the four-state reset check on the RTL
and the synthesized netlist, and the lockstep comparison (4 of 4 seeds)
with its self-test (2 of 2). The trunk report on the grt stage's database
failed at SS as in Run 15 (366.7 ps in region SC), since that database is
Run 15's.

Run 16's sign-off run (``signoff run signoff/hiiaka_vcs.toml -D
flow=build/flow -j 12 --out build/signoff/hiiaka_vcs --record``, from
``make signoff``) started at 10:34 and ended at 12:44. ``make handoff`` ran
beside it from 10:36. Its lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  placement    4 of 4 items passed, 120 s
   PASS  lvs          7 of 7 items passed, 396 s
   PASS  bench        17 of 17 items passed, 1029 s
   PASS  crossings    6 of 6 items passed, 1051 s
   PASS  coverage     3 of 3 items passed, 1063 s
   PASS  grid         7 of 7 items passed, 2264 s
   PASS  gatesim      24 of 24 items passed, 2388 s
   PASS  drc          3 of 3 items passed, 2452 s
   PASS  mutants      2 of 2 items passed, 2550 s
   PASS  equiv        6 of 6 items passed, 2790 s
   PASS  power        4 of 4 items passed, 3481 s
   PASS  parasitics   3 of 3 items passed, 3855 s
   PASS  electrical   13 of 13 items passed, 3856 s
   PASS  slack        36 of 36 items passed, 3861 s
   PASS  corners      11 of 11 items passed, 3862 s
   PASS  macros       15 of 15 items passed, 3900 s
   PASS  exceptions   3 of 3 items passed, 7147 s
   PASS  constrained  19 of 19 items passed, 7148 s
   PASS  clocks       13 of 13 items passed, 7148 s
   PASS  sdc          24 of 24 items passed, 7155 s
   PASS  ir           2 of 2 items passed, 7225 s
   PASS  routing      6 of 6 items passed, 7384 s
   FAIL  rtl          4 of 6 items passed, 7482 s
           fail registers: 2 of 16895 registers' next states differ from the RTL: u_tag_allocator.stage_group, u_tag_allocator.stage_in_group
           fail macros: 4 of 1532 macro inputs differ from the RTL: u_header_store.low_half/rclk, u_header_store.low_half/wclk, u_header_store.high_half/rclk, u_header_store.high_half/wclk
           note: compared only with scan_en = 0, scan_mode = 0
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hiiaka_vcs (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both of Run 15's misses are gone. From its ``report.json``: setup +5.4 ps
at SS, +133.7 at TT, +191.0 at FF, shift mode +1.14 ns; functional hold
+26.6 ps at SS, +12.2 at TT, +5.0 at FF; shift-mode hold +15.1 ps at SS,
+12.2 at TT, +5.0 at FF; no pin over the slew limits (worst 308.3 ps at
FF, ``_187543_/A2``) or the capacitance limits (worst 18.8 fF); clock slew
41.0 ps at TT; clock port skew 21.5, 18.2 and 16.6 ps at SS, TT and FF; IR
drop 1.05% on VDD (7.37 mV) and 0.80% on VSS; 81.44 mW at TT on the
workload; 107,354 synthesized cells (100,913 without buffers and ties) and
120,755 placed. ``runs/signoff.csv`` holds its recorded figures.

The RTL match, which passed on Run 15's final netlist, failed on Run 16's:

- The final netlists of the two runs differ only in the ECO stage's cells
  (a diff of the two ``final.v``: 6 functional and 2 shift-mode delay
  cells and the slew buffer in Run 16 against 12 and 1 in Run 15, three
  cells of other flavours or sizes, and fill). OpenSTA's fan-in of the 32
  D pins of ``stage_group`` and ``stage_in_group`` on Run 16's final
  database (4,383 cells, 1,060 start registers) holds none of them.
- The same run's ``equiv`` check proved Run 16's final netlist equal to
  the synthesized one, register by register (6 of 6), as Run 15's did for
  its own; and Run 15's RTL match proved its final netlist equal to the
  RTL.
- The two runs paired the netlist's registers with the RTL's differently
  (``points.txt`` in the check's folder): in Run 15 ``stage_group[0]``,
  ``stage_in_group[0]`` and the clock gate ``u_gate_sc.clock_gate`` were
  left without a partner; in Run 16 the first two are compared as words
  and differ, three other region clock gates are left without a partner,
  the header store macros' clock inputs are unmatched, 15 select
  registers of the packer's accumulator are left without a partner, and
  the tracker banks' ``room_for_two`` registers are undecided. The clock
  tree, which the ECO stage does not touch, is the same in both runs.

A second sign-off run on the same build (``--out
build/signoff/hiiaka_vcs_b``) was started at 12:44 to see whether the RTL
match gives the same verdict on the same inputs, and stopped at 12:47,
after its first five checks, because the RTL must change again for the
claim rule (README, Status). So whether the verdict depends on the run
here is not known.

``make handoff`` on Run 16's build (10:36 to 11:05, 4 threads, beside the
sign-off run) wrote every hand-off view and passed each read-back check
and the arc checks at SS, TT and FF (18 of 18 each); the largest
clock-to-output difference between a model and the block was 2.88 ps
(``lnk_flit_data[0]`` at FF, within its wire's 14.39 ps), and the pin order
equalled ``doc/pin_order.rst``.
