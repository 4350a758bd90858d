make signoff from a clean checkout
==================================

``make signoff`` rebuilds every stage from the committed sources, runs the
project's own checks and then the sign-off command. This page records the
first run of it from a clean checkout, where it stopped, the change that
followed, and the pass that took the same database from there to a whole
sign-off run.

Run 1: clean checkout at be06598
--------------------------------

A new clone of be06598 with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record`` (8 flow threads, 12 for detailed
routing and 12 sign-off jobs, the Makefile's defaults). Trial runs of up
to six threads shared the machine from the clock-tree stage on.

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
