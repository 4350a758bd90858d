Second full pass
================

The first pass stopped at global route, where timing repair left 12 of
overflow (``runs/first_pass.rst``). In c7705dd the global-route stage was
split in two. ``flow/grt.tcl`` routes, repairs on the routed parasitics
and legalizes, and ``flow/grt_reroute.tcl`` routes the repaired database
again from scratch in a session of its own, failing on any overflow.

``make signoff`` from a clean clone
-----------------------------------

``make signoff`` was started at c7705dd in a fresh clone with an empty
build folder (8 flow threads, 12 routing threads). Its stages repeated
the first pass exactly up to the clock tree (placement SS WNS -2.0 ps,
clock tree SS WNS -28.4 ps and FF hold +4.8 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 2.5
     - 
   * - floorplan and power grid
     - 2.5
     - 
   * - placement
     - 28.7
     - SS WNS -2.0 ps, TNS -2.7 ps, 60% utilization
   * - scan stitching
     - 1
     - 16 chains
   * - clock tree
     - 10.5
     - SS WNS -28.4 ps, FF hold +4.8 ps
   * - global route and repair
     - 72
     - 0 overflow after the first route, 28.5 minutes
   * - second global route
     - 42
     - 0 overflow after 38 congestion iterations
   * - detailed route
     - 
     - stopped after 5 minutes

The run was stopped in detailed routing. A detailed route of the same
global route on 8 threads (below) had grown to 33 GB and was still
running, and two routers don't fit in the machine's 47 GB. With 64
router iterations the run would also have ended well after the time
left for this pass, so no ``make signoff`` record exists yet.

Global route after repair
-------------------------

The second route has no overflow, but its detours cost timing. On its
parasitics SS setup fell from -68.2 ps (after repair, on the first route)
to -191.8 ps, and FF hold from -30.2 to -47.7 ps:

::

   slow  setup wns   -191.8 ps tns   -28370.4 ps  hold wns     13.1 ps
   fast  setup wns    103.0 ps tns        0.0 ps  hold wns    -47.7 ps

The worst path ends on a payload macro's address pin. Its last net
(``place14672``, a BUFx12f) loads 84.3 fF and has 668.6 ps of slew and
297 ps of wire delay at ``u_payload_half_1.low_half/addr_in[2]``. The
payload address nets run through the crowded payload channels, where the
second route's congestion iterations take them round. The repair ran on
the first route, so it never saw these nets.

Repairing again after the second route in a new session failed. With the
routes read back from the database, ``global_route -start_incremental``
and the repair ran, but the incremental route stopped with GRT-0228
(an edge usage of 65535 against a limit of 3300). A repair after the
second route must therefore run in the same session as that route.

Detailed route
--------------

Two detailed routes were run on ``grt.odb`` of this pass
(``build/flow_a``, the first pass's repaired database routed again by
``flow/grt_reroute.tcl``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers, 8 threads
     - Minutes
   * - 0
     - 38,993
     - 22.3
   * - 1
     - 10,454
     - 20.5
   * - 2
     - 8,486
     - 15.8
   * - 3
     - 741
     - 6.8
   * - 4 to 9
     - 276, 182, 163, 155, 132, 123
     - 4.8 in all
   * - 10 to 20
     - 117, 91, 86, 86, 76, 76, 75, 136, 95, 82, 82
     - 33.6 in all

The first route started with less than half the markers of the
detailed-route trial on the first pass's overflowing database (90,817).
From iteration 14 on, the count stopped falling and the iterations took 1
to 7 minutes each. The run was stopped during iteration 21, at 33 GB. The
router's last iteration was then cut from 64 to 30 in ``flow/flow.mk``,
and the route was run again on 12 threads.

New clock tree at global route
------------------------------

The clock tree of 52cb7ea (``runs/clock_tree.rst``, run 3d) was taken
through both global-route stages in ``build/flow_c`` (4 threads), from
the same scan-stitched database:

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup WNS / TNS (ps)
     - FF hold WNS / TNS (ps)
     - Overflow
   * - first clock tree, after repair on the first route
     - -68.2 / -967
     - -30.2 / -270
     - 0, then 12 in the incremental route
   * - first clock tree, second route
     - -191.8 / -28,370
     - -47.7 / -377
     - 0 (42 minutes)
   * - new clock tree, after repair on the first route
     - -73.2 / -208
     - +3.6 / 0
     - 0 (repair inserted 17 hold buffers)
   * - new clock tree, second route
     - -285.8 / -7,052
     - -71.6 / -2,821
     - 0 (54 minutes)

TNS after repair is the repair table's endpoint figure (RSZ ``EnTNS``),
since the first pass wrote no timing report there. The new tree cuts it
from -967 to -208 ps and leaves no hold miss, but the second route again loses most of it on the payload
macro pins (``addr_in`` and ``wd_in`` of both payload pairs, -166 to
-286 ps). The second route as written is therefore the wrong cure for the
incremental route's overflow. The next pass keeps the repaired first
route and removes its overflow where it lies, or routes the payload pin
nets first, and judges the result at global route before any detailed
route.

Routed database
---------------

The second detailed route (12 threads, 30 iterations, ``build/flow_a``)
followed the first one's marker counts exactly and ended with 73 markers
after 94 minutes (peak 37.9 GB):

::

   [INFO DRT-0199]   Number of violations = 73.
   [INFO DRT-0267] cpu time = 12:15:58, elapsed time = 01:34:27, memory = 26801.39 (MB), peak = 37865.95 (MB)

All 73 lie on clock-trunk nets (``trunk_level2_*``, ``trunk_center``): 69
"Rect Only" markers, 63 of them on M5, and 4 spacing markers to the
rails on M2 and M4. These are the nets with the double-width,
double-spacing rule, where they drop from M6 and M7 to their buffers.

The final stage first stopped in filler placement (DPL-0050, no fillers
for LVT rows) and ran again with fillers of every flavour (b4a77cd). On
its own extraction the flow's timing was:

::

   slow  setup wns   -264.8 ps tns   -22923.7 ps  hold wns     -5.0 ps tns      -16.6 ps
   fast  setup wns    118.2 ps tns        0.0 ps  hold wns    -59.4 ps tns     -760.8 ps

The worst setup endpoints are ``u_flit_packer.chunk_data[273]``
(-264.8 ps), the address pins of ``u_payload_half_1.low_half`` (-113 to
-156 ps) and the ``ingress_data`` registers of the queue manager (about
-105 ps).

Own checks on the routed database
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and chains (``make check-floorplan``, ``check-scan``)
     - pass
   * - scan flush on the routed netlist
     - first run failed to compile, since the netlist held fillers and
       the clock-tree stage's ICGx2 gates, which had no model; with both
       mended, 16 of 16 chains pass
   * - SLVT share
     - 2.1% of 114,810 cells, pass; 99 clock cells not LVT, of which the
       trunk's SLVT buffers are planned and the repair's RVT ``wire*``
       buffers are not
   * - utilization
     - 54.0% at the floorplan, 55.2% routed without fill, pass
   * - four-state reset on the synthesized netlist
     - pass
   * - clock trunk report, SS
     - insertion 478.3 ps, skew 161.1 ps, port window -45.0 ps, gated
       90.7%: three of four fail
   * - clock trunk report, FF
     - insertion 342.8 ps, skew 145.0 ps, port window -30.7 ps, gated
       90.7%: two of four fail

The routed first tree is worse than its placement estimate (431.9,
111.4 and +29.5 ps at SS). Its latest pin is a queue-manager register
(``ingress_data[805]``, 478.3 ps) while the region's mean is 345.5 ps.

Whole sign-off run
------------------

``signoff run signoff/hiiaka_vcs.toml -D flow=build/flow_a -j 13`` on the
routed database and its GDS, both modes, SS, TT and FF (signoff 1.6d,
started 22:14). No pending list existed, so every failing item counts.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, size, design, structure, placement, grid, crossings, macros,
       parasitics, corners, equiv, bench, coverage, mutants, lvs
     - pass
     - 
   * - gatesim
     - 12 of 24: every run fails on the routed netlist, from every start
     - ``scan_out is 9e1a in functional mode``: after stitching,
       ``scan_out`` carries the chain ends, and the bench expects it low
       as the RTL drives it
   * - power, ir
     - error
     - the workload run fails on the routed netlist for the same reason
   * - drc
     - 3 of 6: M4.W.3 (8), M5.AUX.3 (8), M5.W.3 (6), on 88 of 440 windows
     - the clock trunk's double-width rule gives widths at an even
       multiple of the minimum, and bends on M5
   * - electrical
     - 1 of 13: slew over 320 ps at 836 pins (SS), worst 1.90 ns at
       ``u_gate_qm.clock_gate_leaf7/SE``; one pin over capacitance
       (25.4 fF against 23.04 fF)
     - the flow's SDC holds ``scan_en`` and ``scan_mode`` by case
       analysis, so repair never buffered their nets
   * - slack
     - 26 of 36: setup -264.8 ps in functional mode at SS (829
       endpoints); functional hold -5.0, -42.3 and -61.8 ps at SS, TT
       and FF (scan inputs); shift hold -293.5 ps at SS; shift output
       hold -164.3 ps at ``apb_prdata``
     - setup from the second global route's detours; functional hold at
       scan inputs repaired only before that route; shift mode never
       timed by the flow, whose SDC holds ``scan_mode`` at 0
   * - clocks
     - 8 of 13: port skew 111.8 ps at SS against 62.5 ps (49 of 5,528
       port registers, latest ``ingress_data[805]`` at 443.5 ps); clock
       slew 113 ps at TT against 60 ps at ``phase`` (46 pins)
     - the routed first clock tree
   * - constrained
     - 17 of 19: ``scan_in`` and ``scan_out`` have no delays in
       functional mode
     - the functional SDC was written while the RTL tied the scan ports
       off
   * - routing
     - 5 of 9: 71 markers (63 Rect Only on M5, 3 on M4, 3 on M2, 2
       spacing on M4), all on the clock trunk
     - the trunk's double-width rule
   * - sdc, exceptions
     - pass
     - 

At the time of writing the run had not finished its ``rtl`` check (the
proof that the routed netlist matches the RTL was still in ABC after 75
minutes), nor ``goals``, ``faults``, ``record`` and ``levels``, so it has
no verdict line yet. ``signoff/pending`` lists every item above that
failed. No run has yet been made with that list in place.

Whole sign-off run with the pending list
----------------------------------------

A second whole run on ``build/flow_a`` (signoff 1.6d, ``-j 7``, with
``--record``) started at 42a88b5 with ``signoff/pending`` in place and
ended after 2 h 15 min with SIGNOFF FAIL. The functional SDC and the
sign-off configuration were changed while it ran (dc53e43, 52eb23a), and
the checks that started after those changes read them. Its figures are
therefore not those of one commit, and the run is not the record of this
pass. What it showed:

- ``rtl`` failed for the first time, since the first run never finished
  it. Registers are paired by name, and 390 flops of the netlist carry
  the name of a top-level net that they drive (``bank_pending``,
  ``enqueue_queue``) instead of their register's hierarchical name, so
  817 registers went unpaired and the cones behind them were not proved:

  .. code-block:: text

     FAIL  rtl          3 of 6 items passed, 8100 s
         fail outputs: 3 of 1131 outputs differ from the RTL: fab_rxc_function[0], ...
         fail registers: 14089 of 15648 registers' next states differ from the RTL: ...
         fail macros: 1263 of 1532 macro inputs differ from the RTL: ...
         note: 427 registers of the RTL have no partner: g_tracker[3].u_tracker_bank.result_events[2], ...
         note: 390 registers of the final netlist have no partner: bank_pending[0], ...

  ``equiv`` (final netlist against the synthesized one) and the
  gate-level bench on the synthesized netlist pass.
- ``sdc`` failed on the new functional delays of the scan ports, which
  no ``[[timing.port]]`` entry covered then (mended in 52eb23a).
- ``crossings`` failed on ``u_config_sync.image[22]`` (clk_apb) to
  ``scan_out[15]`` (clk_core), a path that the new functional SDC
  created on this netlist, where the APB chain's end still drives
  ``scan_out`` directly.
- ``constrained`` passed under its two pending rows, which were then
  removed.
- ``goals`` passed, and ``faults``, ``record`` and ``levels`` had
  nothing to judge.
