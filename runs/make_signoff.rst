make signoff from a clean checkout
==================================

``make signoff`` rebuilds every stage from the committed sources, runs the
project's own checks and then the sign-off command. This page records the
first run of it from a clean checkout, where it stopped, the change that
followed, the pass that took the same database from there to a whole
sign-off run, and the second clean run, which went from the sources to the
sign-off verdict in one command (Run 3). Runs 4 and 5 are whole sign-off
runs on Run 3's routed database; Run 5 is the first to end SIGNOFF OPEN.

Run 1: clean checkout at be06598
--------------------------------

A new clone of be06598 with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record`` (8 flow threads, 12 for detailed
routing and 12 sign-off jobs, the Makefile's defaults). Trial runs of up
to six threads (``runs/eco_trial.rst``) shared the machine from placement on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
     - Result
   * - synthesis
     - 07:43:39
     - 2.3
     - 98,235 cells, 15,904 flops (the same netlist as ``build/flow_h``)
   * - floorplan, power grid
     - 07:45:28
     - 1.8
     - 
   * - placement
     - 08:11:39
     - 26.2
     - SS setup -0.1 ps, FF hold -9.5 ps
   * - scan stitching
     - 08:12:28
     - 0.8
     - ``scan.odb`` identical to ``build/flow_h/scan.odb`` (same MD5)
   * - clock tree and repair
     - 08:23:04
     - 10.6
     - SS setup -26.7 / -659.4 ps, FF hold -0.0 ps; 5,553 hold buffers
   * - shift-mode hold
     - 08:25:20
     - 2.3
     - shift hold -287.9 to +43.4 ps (SS), -251.5 to +10.8 ps (FF);
       3,773 hold buffers
   * - global route
     - 09:28:20
     - 63.0
     - stopped: overflow 28 after 50 congestion iterations

The run ended with make's exit status 2 after 1 h 47 min. No database was
routed, so neither the own checks nor the sign-off command ran, and
``--record`` wrote nothing. The router's last table:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              777515        390554           50.23%             1 /  0 /  5
   M3             1073234        490734           45.72%             0 /  0 /  0
   M4              829063        356492           43.00%             2 /  0 / 18
   M5              870880        180010           20.67%             0 /  0 /  0
   M6              644292        202778           31.47%             1 /  0 /  5
   M7              682618         24036            3.52%             0 /  0 /  0
   Total          4877602       1644604           33.72%             4 /  0 / 28
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 20%
   [INFO GRT-0303] Global routing runtime = 01:01:25
   round 1: global route overflow 28
   Error: grt.tcl, 64 global route overflow of 28 in round 1

Diagnosis
~~~~~~~~~

All 24 congested GCells of the report lie in one column, x = 341.43 to
342.00 um, from y = 6.3 to 42.2 um: the band below the first payload
pair's low half (x = 335.23 to 368.48 um, from y = 41.76 um), each one or
two horizontal tracks over a capacity of 15 to 25. The nets named there
are payload write data and packer nets crossing that column towards the
macros' west-edge pins. Overall use is 34%, so the shortage is local.
The third pass (``runs/third_pass.rst``) had routed the first
synthesis's placement with no overflow at the same settings; the new
synthesis, which keeps 50 more registers, moves a few cells and tips that
column over.

Fix
~~~

Two global routes ran from the clean run's ``shift_hold.odb`` (copied to
``build/flow_i`` and ``build/flow_j``), each with the whole ``grt`` stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustment
     - First route
     - After repair
   * - ``flow_i``
     - 0.20 on M2 and M4, 0.25 on M3 and M5 to M7
     - overflow 0 after 18 iterations (12 min 23 s); SS setup -166.3 ps
     - stopped in repair: ``[ERROR GRT-0229] Vertical edge usage exceeds
       the maximum allowed. (370, 70) usage=65535 limit=3400``
   * - ``flow_j``
     - 0.20 on every layer
     - overflow 0 after 12 iterations (5 min 21 s); SS setup
       -184.0 / -53,492 ps, FF hold -29.3 ps
     - overflow 0; SS setup -59.1 / -847.3 ps, FF hold +0.5 ps

The ``flow_i`` failure is the incremental router's usage counter running
below zero (65535 in 16 bits), the same fault as the GRT-0228 of the
second pass. ``flow/flow.mk`` now sets 0.20 on every layer. The stage took
33 minutes in all, against 63 minutes to fail at 0.25, and its setup after
repair is better than the third pass's (-252.3 / -15,029 ps), since the
first route needs fewer detours. The adjustment leaves the detailed
router less room; the detailed route below shows what it cost.

Run 2: from global route to sign-off
------------------------------------

``build/flow_j`` continued with the committed stages from ``grt.odb``:
detailed route on 12 threads, final, GDS and the layout picture, then the
own checks and ``signoff run`` whole.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
     - Result
   * - global route, repair and incremental route
     - 10:16:14
     - 33.3
     - overflow 0 in round 1, before and after repair; 275 repair
       buffers, 95 timing buffers, 1,007 resized, 239 hold buffers
   * - detailed route (12 threads)
     - 11:07:00
     - 49.5
     - 0 markers after iteration 8 (49,915 after iteration 0); 19.4 GB
       peak; 928,814 um of wire
   * - final (fill, extraction)
     - 11:09:36
     - 2.6
     - SS setup -79.9 / -3,784.7 ps, FF hold -0.2 ps
   * - GDS and layout picture
     - 11:17:20
     - 7.7
     - ``runs/final.png``
   * - own checks and ``signoff run`` whole
     - see below
     - 
     - 

Congestion after the first route of this pass:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              821035        400846           48.82%             0 /  0 /  0
   M3             1098541        453233           41.26%             0 /  0 /  0
   M4              837077        333451           39.84%             0 /  0 /  0
   M5              879518        146037           16.60%             0 /  0 /  0
   M6              732770        219351           29.93%             0 /  0 /  0
   M7              780858         24367            3.12%             0 /  0 /  0
   Total          5149799       1577285           30.63%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:05:21

Detailed routing took 9 iterations where the third pass took 8, from
about the same start:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 49915.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 10546.
   [INFO DRT-0199]   Number of violations = 8052.
   [INFO DRT-0199]   Number of violations = 572.
   [INFO DRT-0199]   Number of violations = 52.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.       (iteration 8)

The worst setup paths at SS are now in the flit packer, no longer on the
payload write data:

.. code-block:: text

   u_flit_packer.chunk_data[108]$_DFFE_PP_/D                    1523.2 1603.1  -79.9
   u_flit_packer.chunk_data[271]$_DFFE_PP_/D                    1521.4 1596.1  -74.7
   u_flit_packer.u_accumulator.accumulator[1071]$_DFFE_PP_/D    1524.7 1580.9  -56.3
   u_flit_packer.u_accumulator.accumulator[143]$_DFFE_PP_/D     1525.1 1575.0  -49.9

Own checks
~~~~~~~~~~

``make own-checks`` ran beside the sign-off command (log
``build/own_checks.log``) on ``build/flow_j``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and chains (``check-floorplan``, ``check-scan``)
     - pass; 16 chains of 202 to 1,047 flops, 15,904 scan flops
   * - scan flush on the routed netlist
     - pass, 16 of 16
   * - trunk report, SS
     - fail: insertion 400.8 ps, skew 120.2 ps, port registers -46.3 ps
       from their mean; 90.6% of 15,709 flops gated
   * - trunk report, FF
     - fail: insertion 279.0 ps (passes), skew 94.2 ps, port registers
       -34.1 ps
   * - SLVT share
     - pass, 1.6% of 116,623 cells
   * - utilization
     - pass, 54.0% at the floorplan, 55.7% routed without tap and fill
   * - four-state reset on the RTL and the synthesized netlist
     - pass, 11 of 11 each

The trunk figures are better than the third pass's (502.6 ps, 205.0 ps
and -53.3 ps at SS) but still miss every bar except the gated share.

Whole sign-off run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/hiiaka_vcs.toml -D flow=build/flow_j -j 12
--record`` (signoff 1.6d), started by ``make signoff
FLOW_BUILD=build/flow_j SIGNOFF_ARGS=--record`` at fe14ffc, both modes at
SS, TT and FF, with ``signoff/pending`` as committed there (the rows of
the third pass). The files that it reads did not change while it ran.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, size, design, structure, placement, grid, lvs, coverage,
       bench, crossings, gatesim, drc, power, mutants, parasitics,
       macros, corners, equiv, exceptions, constrained, sdc, routing
     - pass
     - 
   * - electrical
     - 1 of 13: slew over 320 ps at 359 pins at SS, 71 at TT, 47 at FF
       (both modes), worst 457.6 ps at ``place19248/A``; capacitance
       over at one pin, ``_124018_/Y`` at 23.48 fF against 23.04 (every
       corner and mode, not on the list)
     - routed nets longer than repair's estimate
   * - slack
     - 33 of 36: setup -79.9 ps at SS (228 endpoints, -3.487 ns in all);
       functional hold -4.2 ps at FF (4); shift hold -7.9 ps at FF (55)
     - flit packer paths; the late QM leaf-6 tree at the ingress
       registers
   * - clocks
     - 11 of 14: clock slew 73.9 ps at TT against 60 ps at 9 of 15,911
       pins, both modes (not on the list); the port-skew row was stale,
       since port skew now passes
     - the QM leaf-6 tree
   * - ir
     - 1 of 2: VDD drop 2.28% (16 mV) against 2% at ``wire34320``
       (352.8, 39.7 um), not on the list
     - clock and repair buffers in the row below the first payload
       pair's low half
   * - rtl
     - pass, 6 of 6 after 5,081 s
     - 

The run ended at 12:42:54, 1 h 25 min after it started:

.. code-block:: text

   SIGNOFF FAIL hiiaka_vcs (not signed off): 24 passed; failed: ir, clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst paths, from the command's own reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. code-block:: text

   func SS setup  -79.9 ps  u_flit_packer.u_aligner.header_head[1] -> u_flit_packer.chunk_data[108]
   func SS setup  -74.7 ps  u_flit_packer.u_aligner.header_head[1] -> u_flit_packer.chunk_data[271]
   func SS setup  -56.3 ps  u_flit_packer.u_accumulator.position[0] -> u_flit_packer.u_accumulator.accumulator[1071]
   shift SS setup  met; worst +1138.5 ps, rst_core_n -> u_reset_sync.first_stage
   func FF hold    -4.2 ps  fab_tx_data[294] -> u_queue_manager.ingress_data[294]
   func FF hold    -1.7 ps  fab_tx_data[1019] -> u_queue_manager.ingress_data[1019]
   shift FF hold   -7.9 ps  fab_tx_data[294] -> u_queue_manager.ingress_data[294]

It is FAIL rather than OPEN because the list, written from the third pass,
missed three classes that this layout brought (one pin's capacitance,
clock slew at TT, IR drop) and held a port-skew row under which nothing
failed any more. ``--record`` wrote the run's 18 figures to
``runs/signoff.csv`` (generated by the sign-off command). ``signoff/pending``
now holds a row for each failure of this run with its figure and cause,
and no other.

Against the third pass, setup at SS went from -256.7 to -79.9 ps (308 to
228 endpoints), functional hold at FF from -24.7 to -4.2 ps (501 to 4
endpoints), shift hold at FF from -26.5 to -7.9 ps (636 to 55), slew
misses at SS from 742 to 359, and port skew now passes. Power is 80.9 mW
and the cell area 15,089 um2 (sign-off's figures).

The next clean run (Run 3) has the freeze's outline, since the flow now
holds it (320 rows of 8,023 sites), where this pass was one site narrower.

Run 3: clean checkout at 10c28ef
--------------------------------

A new clone of 10c28ef with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record`` with the Makefile's defaults (8 flow
threads, 12 for detailed routing, 12 sign-off jobs), alone on the machine
until the sign-off command had run for an hour. It started at 14:38:18.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
     - Result
   * - synthesis
     - 14:40:11
     - 1.9
     - 98,235 cells, 15,904 flops
   * - floorplan, power grid
     - 14:41:58
     - 1.8
     - core 433.24 x 86.40 um, die 435.40 x 90.72 um; 54.0% starting
       utilization
   * - placement
     - 15:05:29
     - 23.5
     - SS setup -7.7 ps, FF hold -10.1 ps
   * - scan stitching
     - 15:06:21
     - 0.9
     - ``scan.odb`` identical to ``build/flow_fp/scan.odb``, the test of
       the frozen outline (same MD5)
   * - clock tree and repair
     - 15:19:27
     - 13.1
     - SS setup -23.2 / -322.5 ps, FF hold -2.1 ps; 5,221 hold buffers
   * - shift-mode hold
     - 15:21:25
     - 2.0
     - shift hold +43.8 ps (SS), +12.6 ps (FF); 3,766 hold buffers
   * - global route, repair and incremental route
     - 15:56:05
     - 34.7
     - overflow 0 in round 1 (first route 9 min 45 s), 0 after repair;
       SS setup -343.3 ps before repair, -62.3 / -5,655.0 ps after, FF
       hold -33.5 ps; 338 repair buffers, 116 timing buffers, 1,116
       resized, 10 hold buffers
   * - detailed route (12 threads)
     - 16:43:50
     - 47.8
     - 0 markers after iteration 8 (52,477 after iteration 0); 19.8 GB
       peak; 955,602 um of wire
   * - final (fill, extraction)
     - 16:47:50
     - 4.0
     - SS setup -103.0 / -13,461.6 ps, FF hold -38.0 ps (the flow's own
       extraction)
   * - GDS and layout picture
     - 16:49:31
     - 1.7
     - ``runs/final.png``
   * - own checks (beside the sign-off command)
     - 16:59:38
     - 10.1
     - every check passes but the trunk report; see below
   * - ``signoff run`` whole
     - 18:55:34
     - 126.0
     - SIGNOFF FAIL: port skew failed and was not on the list; see below

The first route's congestion, all layers with room in the payload
channels:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              821157        425522           51.82%             0 /  0 /  0
   M3             1098946        480576           43.73%             0 /  0 /  0
   M4              836752        350952           41.94%             0 /  0 /  0
   M5              880563        137939           15.66%             0 /  0 /  0
   M6              732770        217830           29.73%             0 /  0 /  0
   M7              780858         20372            2.61%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:09:45
   round 1: global route overflow 0
   round 1: overflow after repair 0

Detailed routing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 52477.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 11566.
   [INFO DRT-0199]   Number of violations = 9390.
   [INFO DRT-0199]   Number of violations = 662.
   [INFO DRT-0199]   Number of violations = 59.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.       (iteration 8)

Own checks
~~~~~~~~~~

From ``build/own_checks.log`` of this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and chains (``check-floorplan``, ``check-scan``)
     - pass; core 433.24 x 86.40 um, 54.0% at the floorplan; 16 chains of
       202 to 1,047 flops, 15,904 scan flops
   * - scan flush on the routed netlist
     - pass, 16 of 16
   * - trunk report, SS
     - fail: insertion 499.6 ps, skew 191.1 ps, port registers -25.2 ps
       from their mean; 90.6% of 15,709 flops gated
   * - trunk report, FF
     - fail: insertion 358.6 ps, skew 153.0 ps, port registers +26.4 ps
   * - SLVT share
     - pass, 1.9% of 116,959 cells
   * - utilization
     - pass, 54.0% at the start, 56.0% routed without tap and fill
   * - four-state reset on the RTL and the synthesized netlist
     - pass, 11 of 11 each

The latest clock pin at SS is ``u_queue_manager.ingress_data[264]`` at
499.6 ps, on the QM leaf-6 tree; the mean of the QM region is 348.5 ps.
On ``build/flow_j`` the same report gave 400.8 ps and 120.2 ps: that tree
moves with each placement, and this one is worse.

Sign-off verdict
~~~~~~~~~~~~~~~~

``signoff run signoff/hiiaka_vcs.toml -D flow=build/flow -j 12 --out
build/signoff/hiiaka_vcs --record`` (signoff 1.6d), both modes at SS, TT
and FF, with ``signoff/pending`` as committed at 10c28ef (the rows of
``build/flow_j``). From 17:52 a second whole run (below) shared the
machine with it, which is why the RTL match took 7,560 s against 5,081 s
on ``build/flow_j``.

.. code-block:: text

   FAIL  clocks       8 of 13 items passed, 3647 s
           fail port_skew/func/SS/clk_core: 0.14318 ns (at most 0.0625), u_queue_manager.ingress_data[264]$_DFFE_PP_/CLK at 0.465, mean 0.3218; 39 of 5540 port registers over
   PASS  rtl          6 of 6 items passed, 7560 s
   SIGNOFF FAIL hiiaka_vcs (not signed off): 24 passed; failed: clocks; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   Elapsed (wall clock) time (h:mm:ss or m:ss): 4:17:35
   Exit status: 2

``make signoff`` ran to the end, 4 h 17 min 35 s from the empty build
folder to the verdict, with make's exit status 2 from the verdict. Every
failure but one was on the list: port skew, which had passed on
``build/flow_j`` and whose row had been taken out as stale, failed again
(143.2 ps at SS against 62.5 ps, 39 of 5,540 port registers, the latest
``u_queue_manager.ingress_data[264]`` on the QM leaf-6 tree). The list
written from one placement did not hold for the next: the QM leaf-6 tree
is the cause of port skew, clock slew and the hold misses on both passes,
and its spread changes with each placement.

The failures of this run, from the command's report:

.. list-table::
   :header-rows: 1

   * - Check
     - Items failing
     - Worst
   * - electrical, slew
     - 6 (every mode and corner): 683 pins at SS in functional mode, 686
       in shift mode, 334 at TT, 328 at FF
     - 501.0 ps against 320 ps at ``place21371/A``
   * - electrical, capacitance
     - 6: one pin at every corner and mode
     - ``_123975_/Y`` 24.02 fF against 23.04 fF at SS (24.13 at FF)
   * - slack, setup
     - 1: functional mode at SS, 489 endpoints, -10.17 ns in all
     - -88.0 ps, ``fab_tx_valid`` to ``u_queue_manager.ingress_data[877]``
   * - slack, hold
     - 4: both modes at TT (7 endpoints) and FF (22 functional, 53 shift)
     - -40.6 ps at FF, ``ingress_data[778]/QN`` to ``ingress_data[286]/SI``
   * - clocks, port skew
     - 3: functional mode at SS, TT and FF, 39 of 5,540 port registers
     - 143.2 ps at SS against 62.5 ps
   * - clocks, slew
     - 2: both modes at TT, 10 of 15,911 clock pins
     - 62.3 ps against 60 ps at ``u_queue_manager.ingress_data[782]``
   * - ir
     - 1: VDD
     - 2.07% (14.5 mV) against 2% at ``clkload146`` (351.5, 39.7 um)

Worst paths, from ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``:

.. code-block:: text

   func SS setup   -88.0 ps  fab_tx_valid -> u_queue_manager.ingress_data[877]
   func SS setup   -74.5 ps  u_flit_packer.u_accumulator.position[2] -> u_flit_packer.u_accumulator.accumulator[778]
   func SS setup   -67.9 ps  u_flit_packer.u_accumulator.position[2] -> u_flit_packer.u_accumulator.accumulator[782]
   shift SS setup  met; worst +1142.5 ps, rst_core_n -> u_reset_sync.first_stage
   func FF hold    -40.6 ps  u_queue_manager.ingress_data[778] -> u_queue_manager.ingress_data[286] (SI)
   func FF hold    -39.9 ps  u_queue_manager.ingress_data[302] -> u_queue_manager.ingress_data[273] (SI)
   shift FF hold   -40.6 ps  u_queue_manager.ingress_data[778] -> u_queue_manager.ingress_data[286] (SI)

The worst setup path runs from the input ``fab_tx_valid`` (0.5 ns of
external delay) through the ingress write-enable tree: a ``BUFx2`` that
takes 157.5 ps into a ``BUFx10`` driving 86 loads, then 147.1 ps in the
``NAND2x1`` after it. The input's external delay counts from a clock
arrival of 347.9 ps (the SDC's reference for the core's mean), while the
capture register, on the QM leaf-7 tree, is clocked at 303.3 ps.
The hold misses are scan-in hops between ingress registers whose clocks
differ by the QM leaf-6 tree's spread; hold was repaired before routing
on the estimate, and the routed tree is later at the capture end.

Against ``build/flow_j`` this placement has more slew misses at SS (683
against 359), a worse setup (-88.0 against -79.9 ps), worse hold at FF
(-40.6 against -4.2 ps) and fails port skew, with a lower IR drop (2.07
against 2.28%) and lower clock slew (62.3 against 73.9 ps). Power is
81.7 mW and the cell area 15,172 um2 (sign-off's figures). The outline is
the frozen one: die 435.40 x 90.72 um (39,499.7 um2), core 433.24 x
86.40 um.

Run 4: whole sign-off run with the list brought up to date
-----------------------------------------------------------

At 17:52, once the clock checks had failed, ``signoff/pending`` got a
port-skew row back and every row the figures of this build (6d3cd7c).
A fresh clone of 6d3cd7c, with its ``build`` linked to Run 3's build
folder, ran ``signoff run signoff/hiiaka_vcs.toml -D flow=build/flow -j 12
--out build/signoff/hiiaka_vcs_open --record`` on Run 3's routed database,
unchanged. Its ``--record`` wrote ``runs/signoff.csv``.

It ran alone on the machine from 18:55 and ended at 19:57:01:

.. code-block:: text

   OPEN  electrical   1 of 13 items passed, 1564 s
   OPEN  slack        31 of 36 items passed, 1567 s
   OPEN  ir           1 of 2 items passed, 1926 s
   OPEN  clocks       8 of 13 items passed, 3225 s
   PASS  routing      6 of 6 items passed, 3477 s
   FAIL  rtl          4 of 6 items passed, 7436 s
           fail registers: 179 of 15956 registers' next states differ from the RTL: g_tracker[1].u_tracker_bank.result_events, g_tracker[2].u_tracker_bank.result_events, g_tracker[3].u_tracker_bank.result_events, u_tag_allocator.stage_group, u_tag_allocator.stage_in_group and 174 more
           fail macros: 136 of 1532 macro inputs differ from the RTL: u_header_store.low_half/rclk, u_header_store.low_half/wclk, u_header_store.high_half/rclk, u_header_store.high_half/wclk, g_tracker[3].u_tracker_bank.u_sram.bank/addr_in[0] and 131 more
           note: 15 registers of the RTL have no partner: g_tracker[3].u_tracker_bank.result_events[2], ...
           note: 23 registers of the final netlist have no partner: g_tracker[1].u_tracker_bank.result_events[0], ...
   SIGNOFF FAIL hiiaka_vcs (not signed off): 23 passed; failed: rtl; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failure of the timing, electrical, clock and IR checks was on the
list, with no stale row: those four groups ended OPEN. The run as a whole
ended SIGNOFF FAIL on the RTL match, which had passed 6 of 6 in Run 3 on
the same database. The two runs' ``report.json`` give the same hash for
each of their 30 inputs, and the RTL match's read scripts differ only in
the output folder; Run 3 left no register without a partner, Run 4 left
15 of the RTL and 23 of the netlist. The same inputs gave a proof once and
a list of differences once, so the verdict of that check depends on the
run. The cause inside the command has not been found. ``signoff/pending``
now carries two rows for it whose reason starts with ``tool:``; no own
check stands in for the RTL match yet, and the gate-level bench (24 of
24 on the routed netlist in both runs) is the command's, not the
project's. If the next whole run passes the RTL match, those rows are
stale and must go.

So a whole run that ends SIGNOFF OPEN, the goal of this page, is not met
yet: Run 3 missed it on a row taken out too early, Run 4 on the RTL
match. ``runs/signoff.csv`` holds the 18 figures that Run 4 recorded;
they equal Run 3's.

Run 5: whole sign-off runs at 3eebdb6, SIGNOFF OPEN
---------------------------------------------------

Two fresh clones, each with its ``build`` linked to Run 3's build folder,
ran ``signoff run signoff/hiiaka_vcs.toml -D flow=build/flow -j 7 --out
build/signoff/hiiaka_vcs_run5a --record`` (and ``_run5b``) side by side
from 21:00:35 on Run 3's routed database, unchanged:

- Run 5a: commit 3eebdb6, ``signoff/pending`` as committed, with the two
  RTL-match rows of Run 4.
- Run 5b: the same tree with those two rows taken out (a local commit,
  809833b, not on the main line), for the case that the RTL match passed.

Both ended SIGNOFF OPEN, Run 5a at 22:16:05 (1 h 15 min 30 s) and Run 5b
at 22:19:01. Run 5a's lines for the open checks and the RTL match:

.. code-block:: text

   OPEN  electrical   1 of 13 items passed, 1842 s
           fail slew/func/SS: 683 pins over; worst place21371/A 0.501 ns (at most 0.32), _132444_/A 0.4642 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst _123975_/Y 24.02 fF (at most 23.04)
           ... the same two kinds at TT and FF and in shift mode: 12 failing items in all
   OPEN  slack        31 of 36 items passed, 1845 s
           fail setup/func/SS: -0.087973 ns (at least 0), fab_tx_valid to u_queue_manager.ingress_data[877]$_DFFE_PP_/D; 489 of 33228 endpoints miss, by 10.17 ns in all
           fail hold/func/TT: -0.018819 ns (at least 0), u_queue_manager.ingress_data[302]$_DFFE_PP_/QN to u_queue_manager.ingress_data[273]$_DFFE_PP_/SI; 7 of 33222 endpoints miss
           fail hold/func/FF: -0.040598 ns (at least 0), u_queue_manager.ingress_data[778]$_DFFE_PP_/QN to u_queue_manager.ingress_data[286]$_DFFE_PP_/SI; 22 of 33222 endpoints miss
           fail hold/shift/TT: -0.018819 ns (at least 0), ...; 7 of 33207 endpoints miss
           fail hold/shift/FF: -0.040598 ns (at least 0), ...; 53 of 33207 endpoints miss
   OPEN  ir           1 of 2 items passed, 1986 s
           fail drop/VDD: 2.0681 % (at most 2), 14.5 mV at clkload146 (351.486, 39.69)
   OPEN  clocks       8 of 13 items passed, 3123 s
           fail port_skew/func/SS/clk_core: 0.14318 ns (at most 0.0625), u_queue_manager.ingress_data[264]$_DFFE_PP_/CLK at 0.465, mean 0.3218; 39 of 5540 port registers over
           fail slew/func/TT: 62.266 ps (at most 60), u_queue_manager.ingress_data[782]$_DFFE_PP_/CLK; 10 of 15911 pins over
           fail port_skew/func/TT/clk_core: 0.12886 ns (at most 0.0625), ...
           fail port_skew/func/FF/clk_core: 0.12128 ns (at most 0.0625), ...
           fail slew/shift/TT: 62.266 ps (at most 60), ...
   PASS  rtl          6 of 6 items passed, 4522 s
           note: nothing fails under the pending row hiiaka_vcs:rtl:registers in signoff 1.6d: remove the row if its fault is mended
           note: nothing fails under the pending row hiiaka_vcs:rtl:macros in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF OPEN hiiaka_vcs (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

(Each failing line also quotes its row of ``signoff/pending``; those
quotes and the repeated lines are cut here.) Run 5b printed the same lines
without the two notes, its RTL match passing 6 of 6 in 4,699 s. The 30
input hashes of Run 5a's ``report.json`` equal Run 4's, and its
``--record`` left ``runs/signoff.csv`` unchanged; every figure but the
RTL simulation time equals Run 4's.

The failures, 23 items in four checks, all on the list:

.. list-table::
   :header-rows: 1

   * - Class
     - Items
     - Worst
   * - setup
     - 1 (functional mode, SS)
     - -88.0 ps, 489 endpoints, -10.17 ns in all
   * - hold
     - 4 (TT and FF, both modes)
     - -40.6 ps at FF (22 functional, 53 shift endpoints); -18.8 ps at TT (7 each)
   * - slew
     - 6 (every corner, both modes)
     - 683 pins at SS (686 in shift mode), 334 at TT, 328 at FF; 501.0 ps against 320
   * - capacitance
     - 6 (every corner, both modes)
     - 1 pin, 24.02 fF at SS (24.13 at FF) against 23.04
   * - clock port skew
     - 3 (SS, TT, FF)
     - 143.2 ps at SS against 62.5; 39 of 5,540 port registers
   * - clock slew
     - 2 (TT, both modes)
     - 62.3 ps against 60; 10 of 15,911 clock pins
   * - IR drop
     - 1 (VDD)
     - 2.07% (14.5 mV) against 2%

The RTL match has now passed in Runs 3, 5a and 5b and failed in Run 4, on
the same inputs each time. The command treats a ``tool:`` row under which
nothing fails as a note, not as a stale row, so the two rows stay on the
list: nothing shows that the cause of Run 4's result is gone. The
project's lockstep comparison of the routed netlist with the RTL
(``runs/rtl_lockstep.rst``) stands in for the check meanwhile. After
Run 5 the two rows' reasons were rewritten to give the four runs' record
and name that check (ddeca86); their keys are unchanged, and no other
file that the command reads has changed since 3eebdb6.

This meets the goal of this page: ``make signoff`` rebuilt every stage
from a clean checkout (Run 3), and a whole sign-off run in both modes on
that build ended SIGNOFF OPEN with every failure on the list (Run 5a, at
3eebdb6). The block is not signed off: SIGNOFF PASS needs the 23 items
above closed.
