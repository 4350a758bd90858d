Landing test in 11 minutes
==========================

The landing test (``make ci``, run by ``.ci/run``) took 2,816 s on the
last landing, against an aim of 20 minutes. We timed each of its steps
alone, one after another, and then changed the test so that its flow stops
at global placement and steps that share no files run side by side. It
keeps all 17 steps it had, and a step that fails or cannot run still fails
the test.

Every run here was held to six cores (``taskset``), with OpenROAD at 4
threads. Other long flow runs shared the 15-core machine (load average 7
to 19), so each time is longer than on an idle machine, and the steps that
ran side by side also waited for each other. The steps were timed alone on
the working tree of 5c6a63d, whose RTL changes were since committed as
d0d0120, with uncommitted changes to ``flow/setup.tcl``, ``flow/pdn.tcl``
and ``flow/scan.tcl``. The new test ran on a clean export of 764253f with
the changes below, with ``HOME`` an empty folder.

Cause
-----

The placement stage took 1,115 s, 36% of the sum. It places timing-driven,
which repairs the netlist twice on the way, and then repairs electrical
limits and setup and legalises twice. Nothing in the landing test judges
that work::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO RSZ-0038] Inserted 2798 buffers in 695 nets.
    [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
    [INFO RSZ-0038] Inserted 273 buffers in 157 nets.

The bench, coverage and mutants took 1,289 s together, 41%, one after the
other. Each spends about six and a half minutes compiling one file of the
verilated bench (``Vbench_hiiaka_vcs_tb__0.o``, 6.4 MB) on a single core,
so they gain nothing from more cores but run well beside each other.

Fix
---

- ``make global-place`` (``flow/global_place.tcl``) swaps in the scan flops
  and buffers the ports as the placement stage does, places globally by
  wirelength alone, splits the ties and legalises, and writes
  ``place.odb``. It took 49 s alone. The scan stage runs unchanged on it.
  The swap and the port buffers repeat the placement stage's, so a change
  to either must be made in both scripts. The target refuses the full
  flow's build folder before it builds anything there.
- The landing test builds in ``build/ci`` (``CI_BUILD``), so that its
  placement never stands in for the full flow's.
- The bench, coverage and mutants start at once, beside synthesis, each
  with its own ``--out``. The early sign-off and the floorplan check run
  beside the scan stage, and the four checks on the stitched database
  beside each other.
- Threads are set in the test itself: ``FLOW_THREADS=4`` and ``-j 2`` for
  each sign-off run.
- The test prints every step with its time. A step that did not run
  because an earlier one failed is reported as failed.

Before and after
----------------

The times before are each step alone. The times after are from the same
run, with the steps side by side, so they overlap.

.. list-table::
   :header-rows: 1

   * - Step
     - Before (s)
     - After (s)
   * - lint
     - 1.6
     - 2
   * - bench
     - 409.0
     - 506
   * - coverage
     - 413.2
     - 542
   * - mutants
     - 467.2
     - 669
   * - reset-xcheck
     - 1.2
     - 1
   * - checks-selftest
     - 18.4
     - 22
   * - synth
     - 83.2
     - 96
   * - floorplan
     - 20.9
     - 19
   * - pdn
     - 65.9
     - 55
   * - place (``make place`` before, ``make global-place`` after)
     - 1,114.7
     - 73
   * - early
     - 118.8
     - 302
   * - check-floorplan
     - 60.7
     - 123
   * - scan
     - 14.2
     - 16
   * - check-scan
     - 66.8
     - 133
   * - scan-flush
     - 114.5
     - 208
   * - rtl-lockstep
     - 90.7
     - 206
   * - rtl-lockstep-selftest
     - 67.5
     - 135
   * - landing test
     - 3,128.5 (sum)
     - 670 (wall)

The mutants are now the longest path, at 669 s. The flow and its checks
end after about 545 s, with the early sign-off last. The end of the
report::

    === place: passed, 73 s
    === early: passed, 302 s
    === check-floorplan: passed, 123 s
    === scan: passed, 16 s
    === check-scan: passed, 133 s
    === scan-flush: passed, 208 s
    === rtl-lockstep: passed, 206 s
    === rtl-lockstep-selftest: passed, 135 s
    17 passed, 0 failed, 669 s

On the globally placed database the scan stage stitched 15,982 flops into
16 chains of 202 to 1,052 flops with 7 lockups, the scan flush passed all
16 chains, the lockstep comparison passed 4 of 4 seeds and its own test
caught the inverted ``lnk_flit_valid`` buffer. The early sign-off ended
SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
passing.

What failed and what was not checked
------------------------------------

- The first run of the new test failed the floorplan check on the
  globally placed database, because cells off their rows left the grid
  open (``FAIL supply_nets: 0 supply pins unconnected, grid errors: VDD:
  PSM-0069, VSS: PSM-0069``). ``flow/global_place.tcl`` now legalises, and
  the check passed in the two runs after.
- A run with the tools left off ``PATH`` failed every step that needs
  them, and the ten steps behind synthesis were reported as not run (exit
  1).
- The landing test no longer runs the placement stage's timing-driven
  placement and repair, so a fault in ``flow/place.tcl`` is found only by
  ``make place`` or ``make signoff``.
- The early sign-off runs on the database before stitching, as before, so
  inputs that drive nothing yet and the scan outputs' delays are not
  judged there.
- The old test was not run end to end. Its figure here is the sum of its
  steps, 11% over the last landing's 2,816 s on a loaded machine at 4
  threads instead of 8. Neither test was timed on an idle machine.
- The lockstep comparison starts eight simulations at once, more than the
  six cores, so they shared them.

Later times
-----------

The hosted landing test (``.ci/run`` on an empty machine) passed in
1,180 s and then 1,051 s on the last two landings before this record. A
local ``make ci`` of the working tree after 3c36ca3 (with the synthesis
change of bd85623 and the trunk-table self-test cases) passed 17 of 17 in
1,204 s on the 15-core machine while Run 11's placement (8 threads) and a
hand-off run (4 threads) shared it. Its longest step is the mutation check,
1,204 s from the start beside synthesis (bench 796 s, coverage 850 s); the
flow's steps end by about 1,000 s. The aim of 20 minutes is met on the
hosted runs and missed by 4 s on the loaded local run.

A local ``make ci`` of the repaired RTL (the tree of 2a298f8 with c87fcfb's
``config_sync``) ran in 1,864 s beside two layout trials and passed 15 of 17
steps. ``check-floorplan`` and ``check-scan`` failed on one item each::

    FAIL floorplan_utilization: 58.6% of the core at floorplan, target 54.0%

The tracker banks' write queues raised the starting utilization of the
fixed outline (``runs/rtl_repairs.rst``). The mutation check was again the
longest step (1,864 s), then coverage (1,218 s) and the bench (1,118 s),
slower than before on a loaded machine; the 20-minute aim is missed here.

A local ``make ci`` of 616f31e (the payload claim repair, d7b41b7, with
its bench cases) passed 17 of 17 in 1,388 s while Run 13's synthesis,
floorplan and placement (8 threads) shared the machine: bench 17 of 17 in
965 s (1.0 picks a cycle and 64 bytes a cycle in and out as the least of
the workload's windows, 7 cycles pick to flit, 5 for a completion),
coverage 996 of 996 lines and 423 of 423 branches (1,022 s), mutants 29 of
30 with 1 set aside and 19 of 20 control (1,386 s, the longest step),
floorplan utilization 55.4%. The 20-minute aim is missed by 188 s on this
loaded run.

A local ``make ci`` of e7a93e4 (synthesis maps register arrays word by
word) passed 17 of 17 in 1,341 s beside Run 14b's sign-off run: synthesis
150 s, floorplan utilization 55.5%, mutants again the longest step
(1,341 s).
