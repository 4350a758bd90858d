Third full pass
===============

The second pass (``runs/second_pass.rst``) left five failure classes that
came from the flow rather than the design. The flow changed at dc53e43,
and the placed database of the first pass (40aa8d7, unchanged scripts up
to placement) went through every later stage again in ``build/flow_g``. Flow threads were 8, and detailed routing ran on 8
threads because a sign-off run shared the machine.

Changes
-------

- ``scan_out`` passes an AND with ``scan_mode`` at the end of each chain
  (``flow/scan.tcl``), so the outputs are low in functional mode as the
  RTL has them. The bench had flagged every gate-level run on the routed
  netlist with "scan_out is 9e1a in functional mode".
- Every ``repair_design`` after stitching frees ``scan_en`` and
  ``scan_mode`` from case analysis (``repair_design_all`` in
  ``flow/setup.tcl``). The timer gives a constant net no slew, so their
  nets had stayed single long wires (1.90 ns at the region gates' test
  enables).
- The trunk rule keeps double spacing at the minimum width. The kit's
  deck forbids a width that is an even multiple of the minimum (M4.W.3,
  M5.W.3) and any bend in a wide M5 wire (M5.AUX.3), which gave 22 DRC
  shapes and 71 router markers on the trunk.
- The APB tree gets pad buffers at its root, up to the core taps' mean
  arrival at SS.
- A stage of its own (``flow/shift_hold.tcl``) repairs hold in shift
  mode, with the shift constraints alone in the session.
- Global route and repair run in one session (``flow/grt.tcl``). Each
  round routes every net with the 10% most critical nets served first,
  repairs with the router tracking the changed nets from before repair,
  and routes them incrementally. A round that leaves overflow starts
  another, up to two.
- The functional SDC gives ``scan_in`` and ``scan_out`` the fabric
  ports' budget, and the sign-off configuration lists that budget.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - SS setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - scan stitching
     - 1
     - 
     - 
     - 16 chains, 7 lockups, 16 output ANDs
   * - clock tree and repair
     - 11
     - -23.7 / -559
     - +26.8 (SS), +1.1 (FF)
     - 5,708 hold buffers, taps' mean 350.5 ps at SS
   * - shift-mode hold
     - 3
     - 
     - shift -275.5 to +37.2 (SS), -243.5 to +11.2 (FF)
     - 3,709 hold buffers
   * - global route, before repair
     - 35
     - -300.6 / -296,708
     - -167.1 (SS), -194.8 (FF)
     - 0 overflow after the congestion iterations
   * - global route, after repair and incremental route
     - 54
     - -252.3 / -15,029
     - +21.3 (SS), -20.0 (FF)
     - 0 overflow in round 1; 541 repair buffers, 153 timing buffers,
       1,884 resized, 8 hold buffers

Clock tree and shift mode
-------------------------

The APB tree's mean arrival was 203.7 ps at SS. Five pad buffers brought
it to 328.6 ps against the taps' 350.5 ps. This is not enough in shift
mode. There ``scan_clk`` reaches the core root through two repair buffers
on its long input net (85 ps at FF), and the trunk's wire delay does not
shrink at FF as the pads do. Before shift repair the worst hold path ran
from the APB tree at 180 ps to the core tree at 461 ps at FF:

.. code-block:: text

   u_config_sync.image[44]$_DFFE_PP_/CLK   180.3   (clk at the APB flop)
   u_config_sync.weights[44]$_SDFFE_PP1P_/CLK   461.4   (clk at the core flop)
   slack -243.5 ps (FF)

At zero margin only 106 endpoints missed hold in shift mode at FF: 66
``u_config_sync`` inputs, 35 APB outputs, 4 scan inputs and one data
input. The shift stage fixed them with 3,709 hold buffers (1.2% of cell
area). A scan clock for the APB tree taken from a trunk tap would track
the core tree at every corner and save most of those buffers.

Global route
------------

Round 1 needed no second round: the incremental route after repair left
no overflow. Repair did not hold its figures, though. Setup after repair
was -115.1 ps on the repair's own estimate and -252.3 ps once the
repaired nets were routed. The worst paths run from the queue manager's
position registers to the payload macros' write data and to the ingress
registers. A BUFx3 driving 35.5 fF toward a payload macro's pins takes
313 ps:

.. code-block:: text

   place22240/Y (BUFx10_ASAP7_75t_L)     fanout 76   277.4   1086.2
   _105030_/Y (AO21x2_ASAP7_75t_R)                    104.3   1268.4
   place19226/Y (BUFx3_ASAP7_75t_L)      35.5 fF      313.2   1581.6
   place19225/Y (BUFx2_ASAP7_75t_L)      17.9 fF      188.3   1770.0
   u_payload_half_0.high_half/wd_in[205]                        1778.0
   slack -252.3 ps

FF hold is -20.0 ps at scan inputs in the queue manager, where
``clknet_0_qm_clock_leaf6`` runs about 40 um along the core's north edge
from its root buffer (95 ps of wire at FF on the second pass's route as
well).

Detailed route and final
------------------------

Detailed routing converged for the first time. With the trunk at the
minimum width no marker was left on the trunk, and the router stopped at
0 after its 8th iteration (71 minutes on 8 threads, 19.1 GB peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54133.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 11463.
   [INFO DRT-0199]   Number of violations = 9458.
   [INFO DRT-0199]   Number of violations = 444.
   [INFO DRT-0199]   Number of violations = 68.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.       (iteration 7)

On the extracted final database the flow's own report gives SS setup
-266.7 ps (TNS -24,235 ps) and FF hold -20.1 ps. The picture is
``runs/final.png`` (M2 to M7).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and chains (``check-floorplan``, ``check-scan``)
     - pass; 16 chains of 202 to 1,044 flops, 7 lockups
   * - scan flush on the routed netlist
     - pass, 16 of 16
   * - trunk report, SS
     - fail: insertion 502.6 ps, skew 205.0 ps, port registers -53.3 ps
       from their mean; 90.7% of flops gated
   * - trunk report, FF
     - fail: insertion 369.8 ps, skew 172.8 ps, port registers -46.6 ps
   * - SLVT share
     - pass, 2.4% of 118,735 cells
   * - utilization
     - pass, 54.0% at the floorplan, 56.7% routed without fill
   * - four-state reset on the synthesized netlist
     - pass

The trunk report's regions at SS show where the routed tree went wrong.
The means lie between 321.6 and 385.6 ps, but single trees stretch far
above them:

.. code-block:: text

   region    sinks      min      max     mean  latest pin
   QM         3500    314.8    502.6    352.3  u_queue_manager.ingress_data\[772\]$_DFFE_PP_/CLK
   PK         7252    297.6    421.2    385.6  u_flit_packer.u_accumulator.accumulator\[1380\]$_DFFE_PP_/CLK
   UNGATED    1462    321.0    413.3    341.3  u_payload_half_1.high_half/clk
   APB         202    308.8    312.8    310.6  u_apb_registers.status_tags_in_use\[9\]$_SDFFE_PN0P_/CLK

The clock-tree stage estimated 377.3 ps and 57.3 ps of skew with M5's
resistance for every clock wire. The router is free to use M4 to M7 for
clock nets, and the QM leaf-6 tree's first net runs along the core's north
edge. How much of the gap each cause explains has not been measured yet.

Whole sign-off run
------------------

``signoff run signoff/hiiaka_vcs.toml -D flow=build/flow_g -j 12
--record`` ran at a2a005a (signoff 1.6d), both modes, SS, TT and FF, with
``signoff/pending`` as committed there. The files that it reads did not
change while it ran.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, size, design, structure, placement, lvs, grid, crossings,
       coverage, bench, macros, parasitics, corners, equiv, mutants,
       exceptions, constrained, sdc, goals
     - pass
     - 
   * - gatesim
     - pass, 24 of 24 (scan_out now low in functional mode)
     - 
   * - drc
     - pass, 3 of 3 on 88 of 440 windows
     - 
   * - routing
     - pass, 6 of 6
     - 
   * - power, ir
     - pass
     - 
   * - electrical
     - 7 of 13: slew over 320 ps at 742 pins (SS, functional), 746
       (SS, shift), worst 718.2 ps at ``place19226/A``
     - long routed nets to the payload macros' pins after repair
   * - slack
     - 30 of 36: setup -256.7 ps at SS (308 endpoints) and -11.0 ps at
       TT (1); functional hold -24.7 ps at FF (501), -7.5 ps at TT (3);
       shift hold -26.5 ps at FF (636), -8.7 ps at TT (12)
     - payload write-data paths; the late QM leaf-6 tree
   * - clocks
     - 10 of 13: port skew 129.9 ps at SS against 62.5 ps (82 of 5,535
       port registers), latest ``ingress_data[772]`` at 465.6 ps
     - the QM leaf-6 tree
   * - rtl
     - 3 of 6, after 8,037 s: 3 outputs, 14,101 registers and 1,263
       macro inputs not proved
     - merged duplicate registers in synthesis (below)

The run ended after 2 h 15 min:

.. code-block:: text

   SIGNOFF FAIL hiiaka_vcs (not signed off): 24 passed; failed: slack; open: rtl, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It is FAIL rather than OPEN because three slack items were not on the
list: setup at TT (-11.0 ps, one endpoint) and shift-mode hold at TT and
FF. The list had been written from the flow's own timing at SS and FF,
which showed shift mode clean (+7.1 ps at FF); sign-off's port budgets
and its TT corner found the misses. The pending rows for ``rtl`` gave
register names as the cause, which the investigation below disproved.
``--record`` wrote the run's 18 figures to ``runs/signoff.csv``
(generated by the sign-off command).

``signoff/pending`` now holds the rows for the next run on the new
synthesis: setup, functional hold and shift hold with wildcards over the
corners, slew and port skew. The ``rtl`` rows are removed, since c5a22fc
removes their cause. Those rows rest on this run's figures, and the next
run may differ.

RTL match and the synthesis fix
-------------------------------

The RTL-match check failed on the second pass's database
(``runs/second_pass.rst``). The cause is in synthesis, not in the names: ``opt_merge`` folded 50 registers into
identical ones, among them the seven region resets (``reset_top``,
``reset_qm`` and the rest, all loaded from ``core_reset``) into one flop,
and ``issue_tag[9:2]`` into ``issue_index``. Each merged register is a
free variable in the proof, the registers that read it can't be shown
equal, and the check then loses its pairing for most of the design.

c5a22fc sets ``keep`` on every register before ``synth``. On a
netlist-only build (the synthesized netlist linked into a database, no
layout) ``signoff run --only rtl`` then gave:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 413 s

with every output (1,131), register (15,990) and macro input (1,532)
proved, where the unchanged netlist, built the same way, failed after
6,198 s as on the routed database. The netlist has 15,904 flops (50 more)
and 98,235 cells (141 more).

The same synthesis was taken through placement and scan in
``build/flow_h``. Placement gives SS setup -0.1 ps and FF hold -9.5 ps
(the first pass had -2.0 and -7.8 ps). The chain check passes with 16
chains of 202 to 1,047 flops, and the scan flush passes 16 of 16 on the
stitched database. The rest of the flow has not been run on it.
