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
