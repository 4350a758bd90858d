Third full pass
===============

The second pass (``runs/second_pass.rst``) left five failure classes that
came from the flow rather than the design. We changed the flow at dc53e43
and took the placed database of the first pass (40aa8d7, unchanged
scripts up to placement) through every later stage again in
``build/flow_g``. Flow threads were 8, and detailed routing ran on 8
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
