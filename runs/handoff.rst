Hand-off views
==============

``hiiaka_vcs`` is handed to the chip as a hard block: its layout, an
abstract, a timing model per corner, two netlists, parasitics per corner,
constraints for both modes and the pin order. ``make handoff`` writes all of
them from the final stage's outputs into ``$(FLOW_BUILD)/handoff``
(``HANDOFF_DIR``), and reads every file back before it is kept. This page
records the first run, on the clean build of 10c28ef
(``/var/cache/hiiaka_clean_build/flow``), with ``HANDOFF_DIR=/var/cache/hiiaka_handoff_dev``:

.. code-block:: sh

   make -f Makefile -f flow/handoff.mk handoff \
       FLOW_BUILD=/var/cache/hiiaka_clean_build/flow HANDOFF_DIR=/var/cache/hiiaka_handoff_dev

Every figure below comes from that database. The run took 18 min 44 s with
4 threads, one corner after the other, while other flow runs shared the
machine. No flow stage was rebuilt: the views follow the final outputs
through a stamp of their sizes and dates. The SDC writer's comments were
changed twice after the first run had started, and each later run redid
only the SDCs and timing models that depend on it (9 min 24 s for SS and
TT, then 14 min 11 s for all three corners), with the same numbers. A
last run found nothing to do.

Views and read-back
-------------------

A view is written to a temporary name, read back, and renamed only if the
read-back passes. The SPEF files are read back by the SDC checks that
follow them, and the pin order is not read back.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read back
     - Result
   * - Layout
     - ``hiiaka_vcs.gds``
     - KLayout: one top cell of the block's name, extent against the LEF size
     - 204 cells, 39 layers, 435.402 by 90.720 um
   * - Abstract
     - ``hiiaka_vcs.lef``
     - fresh OpenROAD session with the kit's technology LEF alone; every
       port of the database must come back with its direction, use and a shape
     - 2,544 pins (2,542 signals, VDD, VSS on M7), 104,152 obstructions
   * - Netlist
     - ``hiiaka_vcs.v``
     - linked on the kit's cell and macro LEFs, ports against the database
     - 2,542 ports, 544,611 instances (fillers included)
   * - Netlist with supplies
     - ``hiiaka_vcs.pwr.v``
     - as above, with VDD and VSS required
     - 2,544 ports, 544,611 instances
   * - Parasitics
     - ``hiiaka_vcs.{ss,tt,ff}.spef``
     - read on ``hiiaka_vcs.v`` in the SDC check, no warning allowed
     - 119,474 nets each
   * - Constraints
     - ``hiiaka_vcs.{func,shift}.{ss,tt,ff}.sdc``
     - read on ``hiiaka_vcs.v`` with the corner's Liberty and SPEF; no
       warning and no query without a match; every port's slack as under
       the project's SDC
     - largest slack difference 0.005 ps over 2,542 ports, in all six
   * - Timing models
     - ``hiiaka_vcs_{ss,tt,ff}.lib``
     - ``read_liberty`` alone, no warning; every signal port with its
       direction, and setup, hold and clock-to-output arcs present
     - 2,542 pins, 1,388 setup, 1,387 hold and 1,131 clock-to-output arcs
   * - Pin order
     - ``pin_order.rst``
     - none; the same query wrote the pin-order note
     - 2,542 pins: 119 west (M4), 1,111 south (M5), 1,312 north (M5)

``make handoff-selftest`` feeds each check a bad input (a LEF without one
pin, a plain netlist as the supply netlist, an SDC naming a missing port, a
filter that matches nothing, changed port slacks, an SDC line left calling
the sign-off procedures, a Liberty without one pin and its clock-to-output
arc, a text file as GDS, a build without ``final.odb``) and a good one
beside it. All 15 cases ended as expected.

Port budgets as numbers
-----------------------

The project's SDCs take their port budgets from ``at_mean_arrival`` in
``/opt/signoff/sdc.tcl``. It returns ``-clock CLOCK -reference_pin PIN``,
where PIN is the clock pin of the register whose midpoint of early and late
arrival is nearest the mean of all registers' midpoints, judged at the worst
of the corners loaded. The timer then launches an input delay at that pin's arrival of the
rising edge and captures an output delay there, early for ``-min`` and late
for ``-max``. The hand-off SDC therefore writes, for a budget B:

- ``set_input_delay -max`` B + late arrival, ``-min`` B + early arrival
- ``set_output_delay -max`` B - late arrival, ``-min`` B - early arrival

``flow/handoff/sdc.tcl`` reads the project's SDC on the final database and
the corner's own extraction, takes the register that ``at_mean_arrival``
chose and its arrivals, and rewrites the lines that call the sign-off
procedures. Any other line that still calls them stops the run. The
rewritten SDC also sets the clocks propagated without the
``clock_tree_built`` test.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Clock
     - Reference register (clock pin)
     - Early (ps)
     - Late (ps)
   * - func, SS
     - ``clk_core``
     - ``u_flit_packer.u_accumulator.accumulator[574]$_DFFE_PP_``
     - 295.77
     - 347.87
   * - func, SS
     - ``clk_apb``
     - ``apb_weights[8]$_SDFFE_PN1P_``
     - 243.26
     - 279.66
   * - func, TT
     - ``clk_core``
     - ``fab_tx_ready[1]$_SDFF_PP0_``
     - 229.41
     - 271.25
   * - func, TT
     - ``clk_apb``
     - ``u_config_sync.image[14]$_DFFE_PP_``
     - 174.16
     - 199.84
   * - func, FF
     - ``clk_core``
     - ``u_flit_packer.u_accumulator.accumulator[725]$_SDFFCE_PP0P_``
     - 195.91
     - 228.97
   * - func, FF
     - ``clk_apb``
     - ``apb_weights[58]$_SDFFE_PN0P_``
     - 135.03
     - 154.64
   * - shift, SS
     - ``scan_clk``
     - ``fab_rxc_header[75]$_DFFE_PP_``
     - 492.74
     - 569.85
   * - shift, TT
     - ``scan_clk``
     - ``fab_rxc_header[100]$_DFFE_PP_``
     - 370.70
     - 428.89
   * - shift, FF
     - ``scan_clk``
     - ``fab_rxc_header[100]$_DFFE_PP_``
     - 302.49
     - 349.02

The references move by 100 to 120 ps on ``clk_core`` and 190 to 220 ps on
``scan_clk`` from SS to FF, so one set of numbers cannot serve every corner.
Each SDC carries its own corner's numbers, measured with that corner's
Liberty alone, as the timing model and SPEF of the same corner are. For
the SS ``fab_`` inputs this gives ``-max 847.87`` and ``-min 295.77``
where the project's SDC has budgets of 500 and 0.

With SS, TT and FF loaded in one session, ``at_mean_arrival`` picks
``u_tag_allocator.free_map[304]$_SDFF_PP1_`` for ``clk_core`` instead (and
``apb_weights[18]$_SDFFE_PN0P_`` for ``clk_apb``, the same
``fab_rxc_header[75]`` for ``scan_clk``). On ``clk_core`` that register
arrives 349.48 / 294.37 ps (late / early) at SS and 231.26 / 195.31 ps at
FF, within 2.3 ps of the numbers above. Which corners the sign-off command
loads together was not looked at.

Parasitics
----------

Each corner is extracted in its own session with ``define_process_corner
-ext_model_index 0`` and the kit's ``rcx_patterns.rules``, which is the only
rules file in the kit and holds one process model (``DensityModel 0``). The
three SPEF files are therefore identical to each other and to
``final.spef`` apart from the ``*DATE`` line (1,228,989 resistors and
1,930,208 coupling capacitors). The corners differ only in their cells.

Timing model against the block
------------------------------

The model of each corner is written in a session with only that corner's
Liberty, from the hand-off functional SDC without its ``set_driving_cell``
lines. The TT cells come from the kit's ``_TT_`` files of the same releases
as SS and FF (AO, OA and SIMPLE 211120, INVBUF 220122, SEQ 220123). The FF
SIMPLE RVT file of 211120 is a link to the 250407 release.
``write_timing_model`` sets the port delays, port loads and derates aside
while it measures, and its check margins leave out clock uncertainty. Its clock-to-output tables are indexed by the total load of
the port's driver, and the pin's own capacitance in the model is the
block's output wire (16.90 fF on ``lnk_flit_valid``), so the model is read
at that capacitance plus the SDC's 4 fF.

``flow/handoff/compare.tcl`` timed the routed block on the corner's SPEF
with a zero budget on each port, once with the hand-off SDC as signed off
and once under the model's conditions (no driving cells, ``unset_timing_derate``,
uncertainty 0):

.. code-block:: sh

   HANDOFF_CORNER=ss COMPARE_SDC=$HANDOFF_DIR/hiiaka_vcs.func.ss.sdc COMPARE_BARE=0 \
       openroad -exit -no_init -no_splash -threads 4 flow/handoff/compare.tcl
   HANDOFF_CORNER=ss COMPARE_SDC=$HANDOFF_DIR/checks/hiiaka_vcs.func.ss.model.sdc COMPARE_BARE=1 \
       openroad -exit -no_init -no_splash -threads 4 flow/handoff/compare.tcl
   python3 flow/handoff/model_arcs.py $HANDOFF_DIR/hiiaka_vcs_ss.lib 20.902 lnk_flit_valid

The setup figure is the period less the setup slack, and the
hold figure is the negative hold slack. ``flow/handoff/model_arcs.py`` read the
model's arcs. Rising data and outputs, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - Block as signed off
     - Block, model conditions
     - Model
   * - SS
     - ``fab_tx_valid`` setup
     - 490.10
     - 387.96
     - 387.96
   * - SS
     - ``fab_tx_valid`` hold
     - 200.34
     - 175.54
     - 175.54
   * - SS
     - ``fab_tx_data[0]`` setup
     - -71.67
     - -163.67
     - -163.67
   * - SS
     - ``lnk_fc_valid`` setup
     - 138.65
     - 52.98
     - 52.98
   * - SS
     - ``lnk_flit_valid`` clock-to-output
     - 624.44
     - 578.97
     - 576.42
   * - SS
     - ``lnk_flit_data[0]`` clock-to-output
     - 586.48
     - 542.82
     - 542.13
   * - FF
     - ``fab_tx_valid`` setup
     - 360.01
     - 280.99
     - 280.99
   * - FF
     - ``fab_tx_valid`` hold
     - 167.47
     - 146.57
     - 146.57
   * - FF
     - ``fab_tx_data[0]`` setup
     - -66.04
     - -130.34
     - -130.34
   * - FF
     - ``lnk_fc_valid`` setup
     - 39.33
     - -24.08
     - -24.08
   * - FF
     - ``lnk_flit_valid`` clock-to-output
     - 375.37
     - 351.07
     - 348.61
   * - FF
     - ``lnk_flit_data[0]`` clock-to-output
     - 355.03
     - 331.70
     - 331.05

Under the model's conditions the setup and hold arcs agree to the
hundredth of a picosecond, and the clock-to-output arcs are within 2.6 ps,
the model being the earlier. As signed off, the block requires 79 to
102 ps more setup time on ``fab_tx_valid`` than the model, and its outputs
come 24 to 48 ps later. That is the 40 ps setup uncertainty, the 5% derates and the
``BUFx4`` drivers on ``clk_core`` and the data ports, which the chip's own
constraints must supply.

A parent netlist that instantiates the SS model on the abstract
(``clk_core``, ``fab_tx_valid`` and ``lnk_flit_valid`` wired to ports, 4 fF
on the output) showed two points for the chip's timing:

- OpenROAD adds the model pin's 16.90 fF to the 4 fF, so the arc was read
  at 20.90 fF and gave 576.42 ps, as in the table.
- The clocks must be propagated. With an ideal clock the timer takes the
  model's clock-tree arcs (``clk_core`` 263.19 ps minimum, 460.06 ps
  maximum at SS) off the arcs, and ``lnk_flit_valid`` came out at 116.36 ps.

The model has one clock-to-output value per arc, the latest. At FF the
block's earliest ``lnk_flit_valid`` output is 331.11 ps under the model's
conditions against 348.61 ps in the model, so hold at the chip is 17.5 ps
optimistic on this port.

Run on Run 10's final database
------------------------------

``make handoff`` ran again on the final database of Run 10, the clean
build of 586d47a, from the working tree after 3c36ca3:

.. code-block:: sh

   make handoff FLOW_BUILD=/var/cache/hiiaka_clean9/flow \
       HANDOFF_DIR=/var/cache/hiiaka_build/handoff_r10

It took 40 min 43 s at 4 threads, while Run 11's placement and a landing
test shared the machine, and every read-back passed: the GDS (201 cells,
435.402 by 90.720 um), the LEF (2,544 pins, 103,233 obstructions), both
netlists (546,248 instances with fill), the six SDC files (no warning, no
unmatched object; every one of the 2,542 ports keeps its slack within
0.005 ps), and the three models (1,388 setup, 1,387 hold and 1,131
clock-to-output arcs each).

The comparison of model and block is now a step of ``make handoff``
(``flow/handoff/compare.tcl`` under the model's conditions, then
``flow/handoff/arc_check.py``), at every corner. Its first bar for
clock-to-output was a fixed 3 ps, from the 2.6 ps of the 10c28ef record;
on Run 10 it failed at FF, where ``lnk_flit_valid`` came out 3.07 ps early
in the model. The model lumps the block's wire from the port's driver to
the pin (19.0 fF on ``lnk_flit_valid``) into the pin's capacitance, so the
model is early by part of that wire's delay and never by more than all of
it. ``compare.tcl`` now prints the wire's delay (the port's arrival less the
driver pin's), and the bar for a clock-to-output arc is that delay plus
0.1 ps. Setup and hold arcs keep the 0.1 ps bar. A model of the wrong
corner, the trap of writing several corners in one session, is off by tens
to hundreds of ps and fails either bar. The hand-off self-test plants a
setup arc 5 ps off, an output arc 3 ps off beside a 2 ps wire, an
unparsable line, a missing pin and a missing wire line, and each fails
(21 of 21 pass).

Model against block under the model's conditions, rising edges, in ps
(``checks/hiiaka_vcs.arcs.CORNER.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc
     - Block
     - Model
     - Output wire
   * - SS
     - ``fab_tx_valid`` setup / hold
     - 116.09 / 127.88
     - 116.09 / 127.88
     -
   * - SS
     - ``lnk_flit_valid`` clock-to-output
     - 533.66
     - 531.21
     - 20.72
   * - SS
     - ``lnk_flit_data[0]`` clock-to-output
     - 498.88
     - 497.78
     - 10.19
   * - TT
     - ``lnk_flit_valid`` clock-to-output
     - 397.47
     - 394.61
     - 19.98
   * - FF
     - ``lnk_flit_valid`` clock-to-output
     - 322.78
     - 319.72
     - 19.49
   * - FF
     - ``fab_tx_ready[0]`` clock-to-output
     - 277.47
     - 276.76
     - 3.72

Every setup and hold arc of the three compared inputs agrees within
0.01 ps at every corner, and the clock-to-output arcs of the three compared
outputs are 0.6 to 3.07 ps early in the model.

The pin order of this database differs from the note kept in ``doc`` (from
the 10c28ef build) in the 1,024 ``fab_tx_data`` pins, which now stand over
the payload pair that stores their bit; ``make pin-order`` copied it there.

Not checked
-----------

- Only three inputs and three outputs are compared at each corner.
- The GDS read-back checks the top cell and the extent only. No DRC or
  LVS ran on the hand-off copy.
- The abstract is checked for its pins, their direction and a shape each,
  not for pin positions against the DEF. The pin-order note comes from the
  database directly.
- The parent netlist test was a one-off script, not kept, and covered
  three ports of the SS model, in OpenROAD only. Whether other timers
  count the model's output pin capacitance into the load was not checked.
- The first comparison above (10c28ef) was run by hand with
  ``compare.tcl`` and ``model_arcs.py``; since the Run 10 trial
  ``make handoff`` runs ``compare.tcl`` and ``arc_check.py`` itself.
- ``apb_paddr[0]`` and ``apb_paddr[1]`` report a setup slack of minus their
  input delay under both SDCs. The comparison counts them like any other
  port; the cause was not looked into.
- ``make handoff`` ran on the clean builds of 10c28ef and 586d47a, not yet
  on the release build. It does not compare its pin-order table with the
  note kept in ``doc``; ``make pin-order`` copies it there.
