Clock tree on the SS targets
============================

The first full pass missed three of the four clock targets at SS
(``make trunk-report`` on ``cts.odb``, placement parasitics, clock wires
estimated on M5). This page measures where the insertion goes on that database
and changed ``flow/cts.tcl`` in three steps. Every run below is the
clock-tree stage alone on the scan-stitched database of 40aa8d7, with
4 threads, followed by the trunk report. None of these trees has been
routed yet.

Where the insertion goes
------------------------

Late rising arrivals at SS on the first tree, in ps:

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival
     - Budget
   * - root mux output (``core_root_mux``, AO22x2)
     - 45
     -
   * - trunk centre, after the drop down the payload channel
     - 106
     -
   * - level-2 trunk buffers
     - 196 to 200
     -
   * - gate or tap input
     - 201 to 233
     - 205 from the pin
   * - gate output (ICGx2)
     - 20 to 26 more, up to 58 with a slow input
     - 40
   * - regional tree, gate to sinks
     - 125 to 150 on the large trees
     - 105
   * - header store read clock (the latest pin)
     - 431.9
     - 350

Three causes stand out:

- The gates and taps were left free when the trunk was legalized, and the
  detailed placer pushed some of them up to 30 um off the trunk (33 ps of
  wire and about 100 ps of slew at their inputs).
- The regional trees used BUFx12 and BUFx8 (LVT), which cost 40 to 70 ps a
  level at these loads.
- Each macro clock pin (25 fF) hung at the end of a leaf net, 50 to 70 ps
  after the flops of that leaf.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - SS insertion / skew / port window (ps)
     - FF insertion / skew / port window (ps)
     - Stage SS setup WNS / TNS (ps)
     - FF hold WNS (ps)
   * - first pass
     - 
     - 431.9 / 111.4 / +29.5
     - 288.9 / 83.2 / +21.9
     - -28.4 / -782
     - +4.8
   * - 1
     - gates and taps held (FIRM) after trunk legalization, each macro pin
       on a buffer of its own near the nearest leaf buffer
     - 402.3 / 89.0 / +26.7
     - 269.1 / 70.2 / +20.1
     - -28.9 / -987
     - +6.1
   * - 2
     - 1 with sink clusters of 20 in place of 30
     - 402.3 / 84.4 / +25.9
     - 269.1 / 67.2 / +18.2
     - -30.2 / -737
     - +7.6
   * - 3
     - 1 with BUFx12f and BUFx16f (LVT) in the regional trees, ICGx5 gates,
       BUFx8 ungated taps, macro buffers fed from the tree level whose
       arrival fits, port budgets taken again after padding
     - 385.2 / 55.9 / +21.9
     - 253.0 / 40.7 / +14.9
     - -30.6 / -1,007
     - +2.2
   * - 3b
     - 3 without the tree builder's root buffer at each gate
     - 393.2 / 75.8 / +24.6
     - 259.1 / 54.8 / -13.6
     - -27.7 / -1,018
     - -0.4
   * - 3c
     - 3 with macro buffers fed only from tree buffers
     - 380.2 / 50.8 / +22.5
     - 253.0 / 40.4 / +14.8
     - -27.0 / -1,046
     - +2.9
   * - 3d (kept)
     - 3c with pad buffers counted at 30 ps in place of 25
     - 377.3 / 57.3 / +18.5
     - 253.0 / 41.9 / +15.9
     - -28.0 / -928
     - +1.9

The gated share was 90.7% of 15,659 flops in every run. Run 3d is now the
stage. It meets skew and the port window at SS and FF, and misses the
insertion target by 27 ps at SS. The latest pins are a lockup latch on an
ungated tap (377.3 ps), TB0's tracker SRAM (375.6 ps) and ungated
``fab_rxc_header`` flops (373.5 ps).

In 3d the trunk reaches the gates at 201 to 210 ps (budget 205) and the
gates take 25 to 40 ps (budget 40), so the rest of the miss is in the
regional trees, which still take 112 to 130 ps against 105. The plan
allows SLVT only on trunk buffers, and LVT regional trees as strong as
BUFx16f have not closed the gap. The target stays open with 377.3 ps as
its best figure.

Not done: these trees were not routed, and the figures come from
placement parasitics. The routed pass of c7705dd still has the first
tree.

The QM leaf-6 tree after routing
--------------------------------

On the routed database of the clean build of 10c28ef
(``runs/make_signoff.rst``, Run 3), the latest port register at SS is
``u_queue_manager.ingress_data[264]``. Its capture clock path, read with
``report_checks -format full_clock_expanded`` at SS on that build's
extracted parasitics (one corner loaded; the script was not committed):

.. code-block:: text

   Fanout   Cap   Slew  Delay   Time   Pin
                  24.0    4.5 1421.8 ^ u_gate_qm.clock_gate_leaf6/CLK (ICGx5_ASAP7_75t_L)
        1    0.6   9.6   22.0 1443.8 ^ u_gate_qm.clock_gate_leaf6/GCLK (ICGx5_ASAP7_75t_L)
        1   21.9  80.2   40.6 1484.4 ^ qm_clock_leaf6_pad0/Y (BUFx4_ASAP7_75t_L)
                 110.9   24.9 1509.4 ^ clkbuf_0_qm_clock_leaf6/A (BUFx16f_ASAP7_75t_L)
        8   50.8  27.6   39.6 1549.0 ^ clkbuf_0_qm_clock_leaf6/Y (BUFx16f_ASAP7_75t_L)
                 259.8   78.1 1627.1 ^ clkbuf_3_3__f_qm_clock_leaf6/A (BUFx16f_ASAP7_75t_L)
       18   12.0  26.8   47.0 1674.1 ^ clkbuf_3_3__f_qm_clock_leaf6/Y (BUFx16f_ASAP7_75t_L)
                  33.2    6.3 1680.5 ^ u_queue_manager.ingress_data[264]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

(times from the launch edge at 1,250 ps). From the gate's output to this
flop the tree takes 237 ps, of which 103 ps is on two wires: 24.9 ps on the net
from the tap's pad buffer, a BUFx4 that drives 21.9 fF, to the tree's
root buffer, and 78.1 ps on the root buffer's net to one of its eight
next-level buffers, which arrives with a 259.8 ps slew. A sibling on the
same root net (``clkbuf_3_2__f``, under ``ingress_data[782]``) is reached
in 1.7 ps. The tree builder ran with ``-distance_between_buffers 100``,
and the flow inserts no buffer on long clock nets after it; the pad
buffer is the smallest of the padding cells. Fixes to try at the clock
tree stage, judged by the routed arrivals: a shorter buffer distance or
``repair_clock_nets`` on the regional trees, and a pad cell sized to its
load.
