First full pass
===============

The RTL of 40aa8d7 (hold pointer, reload pointer, tracker sweep after
reset) taken through every stage of ``flow/flow.mk`` in ``build/flow``:
synthesis, floorplan with the 57.5 um payload gap, power grid, placement
on 6 threads, scan stitching, the clock tree, global route with repair,
and detailed route on 12 threads. Figures are the flow's own reports
(OpenSTA with estimated or global-route parasitics) unless a line says
otherwise.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS (ps)
     - Hold WNS, SS / FF (ps)
     - Note
   * - placement
     - -2.0 / -2.7
     - +27.6 / -7.8
     - ideal clocks, 31 minutes
   * - clock tree, before repair
     - -132.1 / -20,554
     - -57.3 / -52.9
     - pick-loop endpoints (``pick_credits``, ``hold_pointer``)
   * - clock tree, after repair
     - -28.4 / -782
     - +24.3 / +4.8
     - 

Scan stitching gave 16 chains: 15 of 1,043 or 1,044 flops on the core
trees and the APB chain of 202, with 7 lockup latches. The plan's limit of
700 flops a chain can't hold with 15,854 flops and 16 scan ports; the
chains are as short as the ports allow.

Clock tree
----------

The trunk report (``make trunk-report`` on ``cts.odb``, placement
parasitics, clock wires estimated on M5):

.. list-table::
   :header-rows: 1

   * - Target
     - SS
     - FF
   * - insertion at most 350 ps
     - 431.9 ps, FAIL (header store read clock, PK)
     - 288.9 ps
   * - skew at most 80 ps across regions
     - 111.4 ps, FAIL
     - 83.2 ps, FAIL
   * - port registers within 25 ps of their mean
     - +29.5 ps, FAIL (``fab_rxc_header``, ungated)
     - +21.9 ps
   * - flops behind a region gate, at least 85%
     - 90.7% of 15,659
     - 90.7%

Region means at SS run from 350 ps (TB0) to 385 ps (ungated), so most of
the skew comes from single late pins: the header store's read clock hung
at the far end of a PK tree, and ungated port flops at the ends of the
strip. The trunk is estimated on single-width M5 although it is planned
on M6 and M7 at double width, so the trunk figures are pessimistic.

Global route
------------

With the payload gap the router ended with no overflow after 30
congestion iterations (27 minutes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              778432        399439           51.31%             0 /  0 /  0
    M3             1073399        475858           44.33%             0 /  0 /  0
    M4              828689        332804           40.16%             0 /  0 /  0
    M5              872144        174899           20.05%             0 /  0 /  0
    M6              644292        196045           30.43%             0 /  0 /  0
    M7              682776         22888            3.35%             0 /  0 /  0
    Total          4879732       1601933           32.83%             0 /  0 /  0

A second run with a 15% adjustment in place of 25% also ended without
overflow and was stopped, since the stock adjustment leaves the detailed
router more room.

On global-route parasitics setup fell to -228.5 ps, and repair brought it
to -68.2 ps (endpoint TNS -967 ps over 56 endpoints), ending with "Unable to repair
all setup violations". The worst endpoints are the packer's credit return
and the payload macros' address pins, which cross the payload share.
Hold repair then found 1,260 endpoints, the worst -76.7 ps at the
``fab_tx_data`` ingress registers.

Hold repair on global-route parasitics ran for 30 minutes and ended with
"Unable to repair all hold checks within margin" after inserting only 8
buffers; the worst hold is -30.2 ps at the scan input of an ingress
register (``u_queue_manager.ingress_data[304]/SI``), where a chain's flop
feeds its neighbour directly across two clock trees' skew. The incremental
global route after repair then ended with 12 of overflow (M2 1, M4 9, M6 2),
so the stage stopped as it should and wrote ``grt.failed.odb``::

    Error: grt.tcl, 53 global route overflow of 12 after repair

Detailed routing was started on that database as a trial, outside the
flow's rule of no overflow, to learn the router's time and convergence on
this design; its result is not the first pass's result.

What the next pass changes, from these reports:

- scan: order each chain so that a flop's neighbour is on the same tree
  where it can, or put a delay cell on a direct QN to SI hop between trees,
  so that hold repair at global route has few endpoints left;
- clock tree: hang the header store's read clock and the ungated port
  flops nearer their leaves, and hold the trunk to M6 and M7;
- global route: give the incremental route after repair its own congestion
  iterations before the overflow check.

Sign-off checks on the way
--------------------------

Parts of the sign-off command were run on the intermediate databases, each
through a copy of the configuration whose ``files.odb`` names that
database (``--only``, so each run ends PARTIAL or FAIL and signs nothing
off):

.. list-table::
   :header-rows: 1

   * - Database
     - Check
     - Result
   * - ``scan.odb``
     - equiv, crossings
     - PASS (77 s each)
   * - ``scan.odb``
     - structure
     - FAIL: 7 lockup latches not listed; they are now allowed with a reason
   * - ``cts.odb``
     - size, lock
     - PASS, 98,084 synthesized cells
   * - ``cts.odb``
     - gatesim
     - the 12 runs on the synthesized netlist pass (613 s); the final
       netlist could not be read
   * - ``cts.odb``
     - rtl, structure, crossings, equiv
     - ERROR: Yosys could not read the netlist, because the clock-tree stage
       named a pad buffer's output net like the buffer
       (``core_clock_leaf2_pad0``)

The naming fault is mended in the clock-tree stage for new runs, and the
final stage renames any net named like a cell, so the routed database of
this pass can still be read.

Detailed-route trial
--------------------

``flow/route.tcl`` on ``grt.failed.odb`` (12 threads, ``build/flow_dr``),
started only to learn the router's time on this design:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed (min)
   * - 0
     - 90,817
     - 20.6
   * - 1
     - 17,278
     - 16.1
   * - 2
     - 13,035
     - 13.6
   * - 3
     - 2,652
     - 8.8
   * - 4
     - 1,793
     - 4.2
   * - 5
     - 1,364
     - 3.4
   * - 6
     - 1,006
     - 2.9
   * - 7
     - 827
     - 2.7
   * - 8
     - 577
     - 2.8

Peak memory was 19.9 GB. After 88 minutes the violations were still
falling by about a quarter an iteration, at about 3 minutes an iteration,
when the run was stopped. It left no routed database, and no DRC, GDS or
sign-off figure comes from it. A full detailed route of this design is
therefore about two hours on 12 threads, which the next pass plans for.
