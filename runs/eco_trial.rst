Post-route repair trial
=======================

The flow has no repair stage after detailed routing yet. This trial asked
two things of the third pass's routed database (``build/flow_g/route.odb``,
before fill): can the router patch a few changed nets on a routed block,
and how much does repair on extracted parasitics gain. It ran outside the
flow, with ``flow/eco_trial.tcl`` (4 threads, detailed routing on 6),
while the first ``make signoff`` run shared the machine.

Patching in place
-----------------

``detailed_route`` on the routed database re-routes every net. Read back
unchanged, the router assigned tracks over all guides (556,067 vertical
and 406,907 horizontal wires) and started its iteration 0 over the whole
block. With repair before it and only the changed nets' wires removed
(215 of 429 touched nets), the kept wires stood against the new routes,
and iteration 0 reported 4,429,577 markers at 80% with 25 GB in use; it was
stopped there. ``global_route -start_incremental`` read the saved guides of a
routed database in 9 s, unlike the GRT-0228 crash of the second pass,
which came from a database after global route.

Repair and a new route from the guides
--------------------------------------

The trial therefore repairs, routes the changed nets globally, removes
every wire (118,439 nets) and routes the whole block again from the
guides. On extracted parasitics (the kit's rules file, one extraction
for both corners):

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup WNS / TNS (ps)
     - FF hold (ps)
     - Slew misses
   * - routed database
     - -266.7 / -24,234.5
     - -20.1
     - 742
   * - ``repair_design -slew_margin 20 -cap_margin 10`` (485 buffers)
     - -266.7 / -19,089.4
     - -20.1
     - 158
   * - ``repair_timing -setup`` (1,187 resized, 30 cloned)
     - -52.6 / -829.9
     - -20.1
     - 158
   * - ``repair_timing -hold -hold_margin 5`` (87 buffers)
     - -52.6 / -845.4
     - +5.1
     - 158

These figures are optimistic. The timer reported "EST-0027 no estimated
parasitics" after the first repair, so the nets that repair changed were
timed without wire parasitics while the rest kept the extracted ones.

The new detailed route from the guides converged like a first route:
56,820 markers after iteration 0, 13,288 after 1 and 10,691 after 2 (70
minutes on 6 threads, 20.8 GB peak). It was stopped in iteration 3 to free
memory for the routing of ``build/flow_j`` (``runs/make_signoff.rst``).
The repaired guides are in ``build/eco_dev/eco_grt.odb`` (not committed).
Whether the routed result keeps the gain is not known yet: that needs
the route to finish and a new extraction.

Second trial: the clean build
-----------------------------

``flow/eco_trial.tcl`` ran again on the routed database of the clean build
of 10c28ef (``runs/make_signoff.rst``, Run 3; ``route.odb``, before fill),
8 threads, run from the project's root as its header shows. Three
changes in turn, each for the failure of the one before:

1. Global-route estimates as the resizer's source, the extracted SPEF
   read over them: ``estimate_parasitics -global_routing`` stopped with
   RSZ-0074 ("found route to 11 pins, expected 13"), after more than 1,000
   EST-0026 warnings that the saved guides miss pins of scan-chain and
   scan-enable nets (``SI`` and ``SE`` pins).
2. Placement estimates in their place, with the global router in
   incremental mode: ``repair_timing`` stopped with GRT-0703 ("No segment
   was found in the routing that connects to the pin position").
3. Placement estimates, no incremental global routing: repair ran through.

Repair on extracted parasitics, changed nets on placement estimates
(the session's own timer, both corners loaded, so its figures are not
sign-off's):

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup WNS / TNS (ps)
     - FF hold WNS (ps)
     - Slew misses
   * - routed database, extracted
     - -103.0 / -13,461.6
     - -38.0
     - 683
   * - ``repair_design -slew_margin 20 -cap_margin 10`` (428 buffers, 18 resized)
     - -74.5 / -8,998.5
     - -38.0
     - 32
   * - ``repair_timing -setup`` (112 resized, 4 buffers, 1 removed)
     - -19.3 / -19.3
     - -38.0
     - 26
   * - ``repair_timing -hold -hold_margin 5`` (55 buffers)
     - -19.3 / -19.3
     - +5.1
     - 26

614 instances were new or resized, on 1,305 nets. So the misses that
sign-off lists under slack and electrical are within reach of a small
repair on the routed parasitics; the open question is routing it:

- Every wire removed and the whole block routed globally again (with the
  grt stage's layer adjustments and critical nets first): the global-route
  estimate fell to -294.1 ps at SS. Routing every net again without the
  grt stage's rounds of repair detours the critical ones, as on the
  second pass (``runs/second_pass.rst``). Stopped before detailed routing.
- Only the touched nets' wires removed (818 of them had wires), the block
  routed globally again for guides, the router keeping every other wire:
  the detailed router's iteration 0 reached 4,702,486 violations and
  stopped with "checkConnectivity break, net clk_core" and a segmentation
  fault, 23 minutes in.

The guides are the grt stage's: read back from ``grt.odb``, the same
incremental start and ``estimate_parasitics -global_routing`` gave no
EST-0026 warning, while ``route.odb``'s gave over 1,000; ``route.tcl``
changes no cell or net, so the detailed router rewrote the saved guides.
A third variant therefore wrote the guides of ``grt.odb``
(``write_guides``), read them into the routed database (``read_guides``,
``ECO_GUIDES``), and kept the global router incremental from before repair
to after it (``global_route -start_incremental`` ... ``-end_incremental``),
with the untouched wires kept:

- repair ran through with the router tracking it (no GRT-0703), to the
  same figures as above, and the incremental global route took 3 minutes;
- the detailed router's iteration 0 again climbed to 2,924,003 violations
  at 60%, as with the full global route, and was stopped.

So the guides were not the cause of the explosion.

A fourth variant kept the grt stage's guides and the incremental global
route but removed every wire, so that the detailed router routed the
whole block from guides that differ from the grt stage's only on the
1,305 touched nets (12 threads). It converged like a first route (9,911
violations after iteration 1) and stopped at 2 after 41 minutes. On a new
extraction:

.. code-block:: text

   eco routed 00:26:20 slow setup   -173.8 tns   -15254.3 hold     27.6 tns       0.0
   eco routed 00:26:20 fast setup    141.1 tns        0.0 hold      4.0 tns       0.0
   eco routed 00:26:20 slew violations: 390 cap: 0

Hold at FF stayed repaired (+4.0 ps), but setup at SS fell from the
repair's -19.3 ps to -173.8 ps, 70 ps below the original route, and 390
slew misses came back: with the same global routes, a new detailed route
of every net lengthens enough critical ones to undo the repair. A repair
after routing therefore has to keep the untouched nets' wires.

Keeping the untouched wires
---------------------------

In the trials above that kept wires, the session had extracted the routed
database before repair, and extraction drops the router's patches (as
``flow/final.tcl`` notes), so every kept wire lost its patches. A fifth
variant read the final stage's SPEF of the same build instead
(``ECO_SPEF``; the nets are the same, none was renamed), with the grt
stage's guides and the untouched wires kept. Repair gave the same
figures. The detailed router's iteration 0 now stood at 0 violations at
20%, where the earlier ones had 1.8 million at 30%, and stopped with
DRT-1231 on a kept net: ``u_flit_packer.u_aligner.granule_store[1431]``'s
``SE`` pin had no access point.

A sixth variant removed the wires of every net within 2 um of a new or
moved cell as well (``ECO_HALO_UM``; 30,991 nets more, a quarter of the
block, since 2 um spans about seven rows each way), and on DRT-1231
removed that net's wire and ran the router again (two more ``SE`` pins,
``granule_store[1431]`` and ``header_store[165]``). The third attempt
ran all 30 iterations: 60,810 violations after iteration 0, 4,947 after
5, and 4,934 from iteration 6 to 30. On a new extraction, SS setup was
-142.2 ps (TNS -7.59 ns, against -13.46 ns before repair), FF hold +3.7
ps and 331 slew misses. The violations that stayed put suggest that the
router does not rip up wires it was given, so new routes that clash with
them stay; the markers were not read one by one.

A seventh variant removed only the touched nets' wires (818), with the
same retry on DRT-1231. Attempt 1 stopped in iteration 0 on the same
``granule_store[1431]`` ``SE`` pin; attempt 2 reached 869 violations
after iteration 1 and stopped on a macro pin,
``u_payload_half_1.high_half/wd_in[42]``; attempt 3 had 23,105
violations after iteration 0 when it was stopped by hand, 35 minutes in,
to end the session. No routed result.

What these trials settle: the repair itself is small and reaches -19.3 ps
at SS on routed parasitics; a full re-route loses it; a patch route needs
the session to keep the router's patches (no extraction before it) and
pins that stay accessible. Still open: why kept wires' violations stay,
and whether the detailed router's own ``-save_guide_updates`` or a
smaller halo gives a clean patch.

