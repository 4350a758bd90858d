Closure pass
============

The first full pass ended SIGNOFF OPEN with 23 failing items in four checks
(``runs/make_signoff.rst``, Run 5a at 3eebdb6 on the clean build of
10c28ef), and the trunk report failed. This record follows each class to
its cause and the fix that went into the flow, judged at global route as far
as the runs below reached. Builds are named by their folder under
``build/``; every one ran from the working tree of the commit given, at 8
threads unless stated.

Setup
-----

The worst path of Run 5a started at ``fab_tx_valid``, whose 500 ps of
external delay reached the write enable of 1,152 ingress bits through a
BUFx2, a BUFx10 into 86 loads and a NAND2x1. The ingress register now loads
in every cycle in which it is free and a queue is ready, whether a beat is
offered or not, and only the registered transfer state says that a beat was
taken (d0d0120). Design review row T1 records the review of that change.

The flit packer's worst path (``position[2]`` to ``accumulator[778]``,
-74.5 ps) was fanout, not logic: 673 ps of its 1,198 ps went through a
six-deep buffer tree (BUFx5, BUFx3, BUFx5, BUFx5, BUFx5, BUFx3, 49 to 77
loads each), because every select bit of the six-stage shifter drives 2,496
multiplexers across the packer. The shifter now takes its selects from 13
copies of ``position``, one for every six DWs of its 78-DW window, loaded
exactly as ``position`` is. The pick-to-flit latency stays at 6 cycles. The
aligner's ``chunk_data`` path (-66.1 ps) is logic depth with one weak gate
(an AND3x1 into 15.8 fF and 249 ps of slew), which repair at global route
is left to size.

With both changes the netlist has 99,768 cells (98,235 before), and
placement closed at +0.2 ps on placement estimates (``flow_k``), where the
clean build's placement was at -7.7 ps.

.. list-table::
   :header-rows: 1

   * - Stage (SS setup, ps)
     - clean build of 10c28ef
     - ``flow_k`` / ``flow_l``
   * - placement
     - -7.7
     - +0.2
   * - clock tree, after repair
     - -23.2
     - -30.0
   * - global route, before repair
     - -343.3
     - see below
   * - global route, after repair
     - -62.3
     - see below

Clock trees
-----------

The clock cells are SLVT now: the taps (BUFx12f), the region gates and
their leaf clones (ICGx5), the regional-tree buffers (BUFx12f and BUFx16f),
the pads and the macro clock buffers. The trunk already was. Pads are added
one at a time and the tap measured after each, in place of a fixed 30 ps a
pad. The leaf plan of the trunk (which region covers which of the eight
leaves, and which leaf each sink takes) moved to ``flow/clock_leaves.tcl``,
so that the scan chains use the same plan.

At global route the nets of the trunk and of the regional trees above their
leaf nets (157 of 786 clock nets) get the double-spacing rule on M5 to M7.
Routing them before the signal nets was tried by holding every signal net as
a supply net for a first route of the clock nets alone, then handing the
signal nets back to the incremental router. The router crashed in
``GlobalRouter::addDirtyNet`` on the first net handed back, since it only
tracks nets that it knew at the start, and the router has no command that
orders nets. The trial is not in the flow.

On the clock-tree stage's placement estimates, a trial on the old netlist
(scan and clock tree of the new flow on the clean build's placement) gave
these trunk-report figures:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, worst region (ps)
     - Skew across regions (ps)
     - Gated share
   * - SS
     - 341.1 (QM)
     - 34.9
     - 90.6%
   * - FF
     - 230.7 (QM)
     - 25.7
     - 90.6%

The trunk takes 228 ps of that from ``clk_core`` to a region gate's output
at SS (root mux 45 ps, four BUFx16f stages to 195 ps, the gate 25 ps), and
the regional trees about 100 ps. Insertion has 9 ps of room at placement.

Hold
----

Hold buffers by stage and endpoint class, counted with
``scripts/hold_buffers.tcl`` (a chain of hold buffers is classed by the
pins it feeds and the register or port that launches it):

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - clean build of 10c28ef
     - ``flow_m``
   * - clock-tree stage, functional: scan-in hops
     - 2,357
     - 1,591
   * - clock-tree stage, functional: paths from input ports
     - 2,075
     - 1,989
   * - clock-tree stage, all
     - 5,221
     - 4,018
   * - shift stage: scan-in hops within the core trees
     - 1,261
     - 1,424
   * - shift stage: paths launched on the APB tree
     - 1,633
     - 942
   * - shift stage: other (ports, logic)
     - 872
     - 1,008
   * - shift stage, all
     - 3,766
     - 3,374

The cause of the APB share is where scan_clk enters. Its pin is on the
west edge beside the APB root mux, and the core root mux sits under
``clk_core`` in the middle of the north edge, 270 um of wire away behind two
RVT repair buffers. In shift mode the core trees clocked 154 ps after the
APB tree, and hold from APB registers to core registers failed by up to
243.5 ps before repair. The clock-tree stage now makes the core branch's
buffers SLVT and pads the APB branch of scan_clk. Balancing the arrival at
the two muxes (``flow_l``) left 153 ps, because the APB tree below its mux
is 150 ps shorter than the core's: clk_apb reaches its mux that much later
than clk_core reaches the core's, and the APB pads make up for it in
functional mode only. The pads now aim at equal arrival at the sinks.

At the sinks the balance holds at SS only. The core branch and the trunk
are mostly wire and the pads mostly cell delay, so at FF the APB sinks
still clock about 185 ps before the core's (``u_config_sync.image[4]`` to
``weights[4]``, -146.8 ps at FF before repair on ``flow_m``), and 942 of
the shift-stage buffers remain on paths launched there. Balancing both
corners needs an APB branch of wire as well, which is not built yet.

A third cause sat in the flow itself. The stages after the clock tree read
the platform's wire estimate, which puts clock wires at 51 ohm/um, while the
clock-tree stage builds and repairs on M5 (19 ohm/um). On the shift-hold
stage's placement estimate one tree buffer
(``clkbuf_4_12__f_core_clock_leaf1``) took 126.3 ps at FF, so hold was
repaired against clock arrivals that neither the clock-tree stage nor the
trunk report saw: a fresh session on ``flow_q``'s clock-tree database
found -41.1 ps of functional hold at FF with the platform's estimate and
-10.3 ps with M5's, the figure the stage itself had reported. Every stage
now estimates clock wires on M5 (``set_parasitics`` in ``flow/setup.tcl``).
With that and the macro pin buffers, the shift stage on ``flow_q`` (same
placement and scan as ``flow_m``) started at -88.0 ps at FF with 101
endpoints, where ``flow_m`` started at -146.8 ps with thousands, and put
in 2,274 buffers against 3,374: 1,215 on scan-in hops within the core
trees, 575 on paths launched on the APB tree. The hops are the 20 ps
shift margin over functional repair's 10 ps; since shift-mode hold is now
repaired again on global-route parasitics, the shift stage's margin is
10 ps too.

The chains are stitched leaf by leaf within each tree, so that a hop crosses
from one leaf's tree to another only where a chain passes between leaves
(26 passages on the clean build's placement), where columns of the old
serpentine straddled the leaf boundaries all along their height. That took
the functional scan-in hold buffers from 2,357 to 1,591. The shift stage's
scan-in buffers rose from 1,261 to 1,424: they bring hops that functional
repair left at +10 ps up to the shift stage's 20 ps margin.

On ``flow_m``'s global-route parasitics shift mode had 23 hold misses at
SS (-40.6 ps) and 60 at FF (-32.4 ps), all into APB registers
(``apb_pready`` on its scan input, ``apb_weights``): the trunk and the
regional trees, mostly wire, came out about 80 ps faster on global-route
parasitics than on the clock-tree stage's M5 estimate, while the APB tree,
mostly pads, did not, so the APB sinks now clock after the core's. The
grt stage therefore ends with a shift-mode hold repair on global-route
parasitics, in a session of its own (``flow/grt_shift.tcl``), before the
database goes to detailed routing.

Read back in a fresh session from the stage's guides, the grt databases
time differently from the stage's own last report. On ``flow_m`` the
stage reported +6.7 ps of functional hold at FF, and the fresh session
finds 392 misses, worst -39.4 ps, all at payload-macro write-data pins
(``u_payload_half_0.low_half/wd_in[191]``); ``flow_n`` shows the same
(+5.3 ps against -24.4 ps). The payload macros are ungated and hang on taps
of their own at the trunk, and their clock pins sit at the end of a long
leaf net: in the fresh session ``core_clock_leaf6_macro_pad2`` reaches
``u_payload_half_0.low_half/clk`` through 63.0 ps of wire at FF, so the
macro clocks 35 to 40 ps after the registers' mean where the other macros
clock 30 ps before it, and the 50 ps hold time of the macro's inputs
fails. The stage's own report was written after repair in the same
session, and ``flow_m``'s script file was edited while it ran, so the fresh
session is the one to believe. The payload macro pins need a clock buffer
beside them, as the gated regions' macros have; that is not built yet.

Slew and capacitance
--------------------

``scripts/slew_report.tcl`` on the clean build's routed database with its
extraction at SS found 666 pins over 320 ps on 172 nets. 165 of the nets
are over 100 um of routed wire (124 over 150 um), 119 are driven by a
buffer, mostly a BUFx2 or BUFx3, 34 are ``payload_write_data`` bits driven
by an AO21x2 across about 170 um to a payload macro, and 7 nets of more
than 10 loads carry 330 of the pins. Their top layer is M7 for 108 nets and
M6 for 51. Repair at global route met the limit on its own estimate with
the resizer's default wire length of 151 um. It now runs with a slew margin
of 20%, a capacitance margin of 15% and a maximum wire length of 100 um.

IR drop
-------

The hot spot of Run 5a (2.07% on VDD at 351.5, 39.7 um) sits in the top row
below the first payload pair's low half. The core grid's M5 straps stopped
at the macro grid's halo, at y = 39.708 um, 12 nm short of the VDD rail at
39.69 um, which therefore got no via stack to M5 and was fed only along its
length from beyond the macro's 33 um. The macro grid's halo is now 0 on the
macros' low edge, every low edge facing the logic, and the core straps run
up to the M6 strap at 40.7 um below the macros, with vias on every rail.

Global route
------------

The new RTL made global routing harder. With no congestion iterations the
first route of each database left this overflow (0.20 on every layer unless
given, the clock rule on or off):

.. list-table::
   :header-rows: 1

   * - Database
     - Clock rule
     - Overflow
   * - clean build of 10c28ef, ``shift_hold.odb``
     - off
     - 12,208
   * - clean build's placement, this flow's scan and clock tree
     - off
     - 12,383
   * - ``flow_l``, new RTL, grid and flow
     - off
     - 14,850
   * - ``flow_l``
     - on
     - 17,108
   * - ``flow_m`` (as ``flow_l``, shift-mode branch balanced at the sinks), 0.15
     - on
     - 15,686
   * - ``flow_m``, 0.10
     - on
     - 9,499

So the scan stitching and the clock tree add almost nothing, the clock
rule adds about 15%, and the rest comes with the new RTL and grid. The
router's congestion report puts most of the extra overflow around the first
payload pair's low half (horizontal, 6,991 against 4,274 between x = 325
and 375 um) and in two vertical columns along the payload macros' pin
edges (x = 242 and 371 um, up to 39 wires in a GCell of 28 tracks), where
placement's repair stacked the BUFx2 cells that drive each write-data bit
into both halves. ``flow_k`` (clock rule on every clock net) and ``flow_l``
(0.20) were stopped after 35 and 62 congestion iterations without
converging. ``flow_m`` at 0.15 on M2 and M4 and 0.10 on M3 and M5 to M7
ended its 50 iterations with an overflow of 1 on M2 (23 min 46 s), which
the stage refused. The stage now takes up to 80 iterations and lets a
round's first overflow go on to repair and the incremental route.

With that, ``flow_m`` converged after 53 iterations, when the router
dropped the clock rule on ``clknet_0_qm_clock_leaf6`` to reduce congestion
(GRT-0273) and 17 more (31 min 21 s). The same database without the
clock rule (``flow_n``, ``GRT_CLOCK_NDR=0``) converged in 12 iterations
(3 min 26 s), and one at 0.10 on every layer was stopped unfinished once
both had converged. So the 157 double-spaced clock nets, not the RTL, are
what holds the router back; the new RTL and grid add about a fifth to the
first overflow, which the lower adjustments absorb.

Timing on global-route parasitics, before and after the stage's repair:

.. list-table::
   :header-rows: 1

   * - Database
     - SS setup WNS / TNS (ps)
     - FF hold WNS (ps)
     - slew / capacitance misses
   * - clean build of 10c28ef, first route
     - -343.3 / -239,724.1
     - -96.1
     - 
   * - ``flow_m`` (clock rule), first route
     - -157.3 / -15,052.9
     - -24.0
     - 314 / 2
   * - ``flow_n`` (no clock rule), first route
     - -154.6 / -22,610.0
     - -42.9
     - 288 / 1
   * - clean build of 10c28ef, after repair
     - -62.3 / -5,655.0
     - -33.5
     - 
   * - ``flow_m``, after repair
     - -13.4 / -19.8 (2 endpoints)
     - +6.7
     - 29 / 0
   * - ``flow_n``, after repair
     - -65.9 / -163.9
     - +5.3
     - 21 / 0

Repair with the 30 ps margin left ``flow_m`` short of it: the two misses
are address inputs of the low payload halves
(``u_payload_half_0.low_half/addr_in[4]``, -13.4 ps), and the next
endpoint, ``fab_tx_ready[10]``, has +6.3 ps. With hold and the electrical
limits nearly met, ``flow_m`` went on to detailed routing, and the ECO
stage is left the last misses. ``flow_m`` ended 52.5 ps better at SS and
1.4 ps better in hold than ``flow_n``, at the cost of 28 minutes of routing;
with one pair of runs, not all of that difference can be put down to the
rule. The figures in the
first line of each report come from ``sta::worst_slack``, which can be
stale after edits in one session (``runs/eco_stage.rst``); the endpoint
lists under them agree here.

Clock trees at global route
---------------------------

``make trunk-report-grt`` on ``flow_m`` (each corner in a session of its
own, global-route parasitics from the stage's guides):

.. list-table::
   :header-rows: 1

   * - Region
     - SS insertion / skew (ps)
     - FF insertion / skew (ps)
   * - QM
     - 252.1 / 45.7
     - 159.0 / 33.4
   * - SC
     - 240.5 / 20.6
     - 151.9 / 18.5
   * - PK
     - 236.0 / 39.0
     - 148.3 / 29.8
   * - TB0 to TB3
     - 234.3 / 19.7 at most
     - 145.0 / 11.1 at most
   * - ungated
     - 259.7 / 51.4
     - 179.6 / 53.4
   * - across the clk_core regions
     - 259.7 / 62.7
     - 179.6 / 61.2

Every region and the whole pass 350 ps and 80 ps at both corners, and
90.6% of the clk_core flops sit behind a region gate. The latest sink is a
payload macro's clock pin (``u_payload_half_0.low_half/clk``). On the same
database the clock-tree stage's placement estimate (M5 wire) gave 342.9
ps and 51.6 ps at SS, so the global-route figures are the lower ones; the
routed extraction decides.

Gating checks on the same database (``scripts/gating_report.tcl``, both
modes, SS and FF, each in a session of its own): at the enables of all 22
region gates and leaf clones the worst setup slack is 767.6 ps (SS,
functional) and the worst hold slack 79.6 ps (FF). The tracker-bank wake
path from the ``lnk_rxc`` skid buffer, the tightest of the requirements,
runs from ``u_completion_merge.skid_read_pointer[3]`` through six gates
into ``g_gate_tb[2].u_gate_tb.enable`` and has 696.1 ps of setup slack at
SS in functional mode.

ECO stage
---------

The stage between detailed routing and fill (``flow/eco.tcl``,
``runs/eco_stage.rst``) swaps threshold flavours first, sizes one cell at
a time next, inserts a few delay cells last, and routes only the nets of
changed cells on the grt stage's guides. On the clean build of 10c28ef it
took SS setup from -103.0 to -0.9 ps, FF hold from -38.0 to +2.1 ps and
slew misses from 683 to 265, with 0 router markers.

Where this pass stands
----------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Run 5a (signed, clean build of 10c28ef)
     - this pass, best figure and where
   * - setup at SS
     - -88.0 ps, 489 endpoints
     - -13.4 ps on 2 payload address pins at global route (``flow_m``, in-session); 0 misses at SS in a fresh session of the same database
   * - hold at FF
     - -40.6 ps
     - -39.4 ps at payload write-data pins in a fresh session of ``flow_m``'s grt database, from the late macro clocks that the clock-tree stage now buffers (not yet routed)
   * - slew, capacitance
     - 683 pins, 1 pin
     - 29 and 0 at global route with the margins (``flow_m``, in-session)
   * - insertion, skew
     - 499.6 ps, 191.1 ps at SS
     - 259.7 ps, 62.7 ps at SS on global-route parasitics (``flow_m``)
   * - port skew, clock slew
     - 143.2 ps, 62.3 ps
     - not measured yet (the sign-off command's checks)
   * - IR drop on VDD
     - 2.07%
     - the rail without a via is mended; not measured yet
   * - shift-stage hold buffers
     - 3,766
     - 2,274 (``flow_q``, margin 20 ps)

Still to do, in order: route ``flow_q``'s database (clock rule, macro pin
buffers, M5 clock estimate, shift repair at global route), run the ECO
stage and the final stage on it, measure with the trunk report and the
sign-off command, and then a clean ``make signoff``. The setup margin of
30 ps at global route was not reached on any database (best -13.4 ps,
in-session), and the APB branch of scan_clk is balanced at SS only.

Run 6: clean build of 5c46bd4 to detailed routing
-------------------------------------------------

``make gds layout-image`` from a fresh clone of 5c46bd4 into an empty build
folder (8 flow threads, 12 for detailed routing), started 10:01:40. The
build stops being a candidate for sign-off at detailed routing, which had
not converged when this record was written (14:30); the ECO, final and
sign-off stages had not run, so this pass gives no sign-off figure. Stage
figures are the flow's own reports (``build/flow/reports/*.timing.txt``,
in-session, SS setup and FF hold in functional mode unless named).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 10:03:07
     - 99,768 cells
   * - floorplan, power grid
     - 10:04:26
     - 
   * - placement
     - 10:21:08
     - SS setup +0.2 ps, FF hold -6.4 ps (74 endpoints), 22 slew misses
   * - scan stitching
     - 10:21:44
     - 
   * - clock tree and repair
     - 10:38:40
     - SS setup -30.0 ps (31 endpoints), FF hold -10.3 ps (12); 3,999
       hold buffers (5,221 in Run 5)
   * - shift-mode hold
     - 10:39:47
     - shift hold +32.5 ps (SS), +8.0 ps (FF); 736 hold buffers (3,766
       in Run 5)
   * - global route and repair
     - 11:15:02
     - overflow 0 (first route 5 min 33 s); before repair SS setup -158.0
       ps (249 endpoints), FF hold -43.2 ps (425), 221 slew misses; repair
       inserted 1,517 slew buffers on 1,197 nets, 144 timing buffers, 1,348
       hold buffers and resized 1,849 cells (1,519 flavour swaps); after it
       SS setup -65.2 ps (4 endpoints, ``u_payload_half_1.low_half/
       addr_in[1]`` the worst), FF hold +9.0 ps, 4 slew misses
   * - shift hold on global-route parasitics
     - 11:16:13
     - shift hold -45.4 / -32.7 ps (SS/FF) before, +26.6 / +4.6 ps after
   * - detailed route (12 threads)
     - not ended
     - 57,415 markers after iteration 0, 178 after iteration 19 (14:16);
       see below

The setup figure after repair at global route is not the +30 ps the
closure asked for before detailed routing. A fresh session on the same
database with the grt stage's guides (the trunk report's loading, SS
alone) times the path into ``u_payload_half_1.low_half/addr_in[1]`` at
+153.6 ps: the launch flop ``lookup_slot[0]`` is clocked at 221.0 ps, the
data arrive at the macro pin at 1,193.6 ps through 25 cells, and the
macro's clock arrives at 175.0 ps through the macro tap, two pads and
``clkbuf_macro_pin_3``. The stage's own session reports the same endpoint
at -65.2 ps. The two sessions disagree by about 220 ps on one path; which
of them the routed extraction follows was not found in this pass.

Detailed routing does not converge as in Run 5 (0 markers after iteration
8 there). Its markers by iteration:

.. code-block:: text

   57415 15345 13408 3248 1739 1217 912 824 739 663
   414 383 335 302 290 265 239 239 215 178

From iteration 16 on each iteration took about 14 minutes, almost all of
it in the last fifth of the work, and the marker count falls by about a
tenth an iteration. The router's report after iteration 10
(``route.drc.rpt-10.rpt``, 414 markers) puts 413 of them in one area,
x 300 to 360 um, y 10 to 50 um, 215 in the 20 x 10 um tile at x 320, y 20:
the mouth below and left of ``u_payload_half_0.low_half`` (x 335.3 to
368.5 um, y 41.8 um up), whose 523 pins lie on its left edge. At iteration
19 the markers are on M2 (94: 48 end-of-line keep-out, 24 shorts), M3 (44)
and M4 (29). The area x 310 to 345, y 10 to 42 holds 5,591 cells at 51 to
55% of the tile area, 377 of them placement buffers, 207 named in the
flit packer, 86 wire buffers and 24 hold buffers, so the cell density
there is not above the core's; the pin mouth and the demand it funnels
are the candidates. What changed against Run 5 on the way in: the new
RTL, the global-route adjustments (0.15 on M2 and M4, 0.10 on M3 and
M5 to M7), the clock rule on the non-leaf clock nets, a clock buffer
beside each payload-macro pin, and the repair margins at global route,
which inserted 1,517 slew buffers there.

Left for the next pass, in order: read the global-route congestion of
this area on the grt database (per-layer usage in 5 um tiles against the
pin edge), then choose between a placement blockage or density limit in
the mouth of each payload macro's pin edge and higher adjustments on M2
and M3 there, judged at global route and by a detailed route of the
area; settle which session's timing of the payload address paths the
routed extraction follows; then route, run the ECO and final stages, and
sign off. Every class stands where Run 5a left it on the list in
``signoff/pending``.

Run 7: the same build again, read at its cause
----------------------------------------------

The build folder of Run 6 was gone, so ``make grt`` from cb50102 rebuilt
it (8 flow threads, started 15:50). Every stage repeated Run 6's figures
exactly (placement +0.2 / -6.4 ps, clock tree -30.0 / -10.3 ps with 3,999
hold buffers, global route overflow 0, after repair -65.2 ps at SS and
+9.0 ps hold at FF), so its grt database stands for Run 6's. Two findings
came from reading it.

**Where the routing markers come from.** Run 6's record put them at the
pin mouth of ``u_payload_half_0.low_half``. That was wrong: read from the
floorplan database, the macro stands in MY with its 521 connected pins on
its east edge (x 368.5 um), facing the channel it shares with
``u_payload_half_1.low_half``. The markers lie under its west, pin-less
corner, where it borders the middle gap. The global routes (the grt
stage's guides, counted per 10 um tile and layer) are densest exactly
there, at x 330 to 350 um and y 0 to 40 um: M2 up to 332 guide tracks per
tile against a block mean of 137, M3 301 against 104, M4 209 against 57,
M6 129 against 34. 4,430 nets have M2 to M4 guides in x 330 to 350,
y 10 to 40; 831 of them span over 40 um, most of them three-pin packer
nets (AO21 into OR3 and NOR3) running 50 um east along the band toward
the pair's channel, and only 6 connect to a payload macro. The
place-stage congestion estimate overflows along the macro's west edge
(x 335 to 337 um, y 30 to 90 um), where horizontal wiring can cross the
macro only on M6. The tile pin counts at placement are high under the
corner (1,786 to 1,879 pins per 100 um2 against a mean of 1,178) but not
the highest of the block, and cell area is 50 to 53%. What was measured,
then, is packer logic whose own nets, local and 50 um long, meet in the
band under the corner; why the placer gathers it there was not found in
this pass. The other macro beside the gap, ``u_payload_half_1.high_half``,
turns its pin-less east edge to the gap in the same way, with less
demand under it (M4 181 at x 270, y 30).

Routability-driven global placement (``PLACE_ROUTABILITY=1``, build
``flow_r7r``) left the same hot spot: the place-stage estimate overflowed
497 (462 without) with the same column at the top. It is not used.

A global route of each placement with the grt stage's layers and
adjustments (guides counted the same way, 10 um tiles) judged the next
change at placement:

.. list-table::
   :header-rows: 1

   * - Placement
     - M2 peak / band mean
     - M3 peak / band mean
     - M4 peak / band mean
     - Routed demand
     - Overflow
   * - as Run 6 (``build/flow``)
     - 318 / 230 at x 330, y 30
     - 281 / 167
     - 201 / 141
     - 1,430,428
     - 0
   * - soft blockage in both gap corners, 12 um under the macro and
       6 um out (``flow_r7m``)
     - 342 / 224 at x 350, y 30
     - 266 / 155
     - 214 / 152
     - 1,542,423
     - 0

The band is x 250 to 360 um, y 0 to 40 um. The blockage emptied its area
(49 cells left in x 330 to 346, y 3 to 39) but moved the densest routes
to its edges and raised them, and the routed demand rose 8%; it is kept
in flow/floorplan.tcl switched off (``MIDDLE_GAP_MOUTH_IN`` and
``MIDDLE_GAP_MOUTH_OUT`` at 0 in flow/flow.mk). Placement timing with it
was +0.9 ps at SS and -6.1 ps hold at FF (40 endpoints).

**Why two sessions timed the same database 220 ps apart.** In a session
that reads the grt database, with or without ``read_guides`` of its guide
file, ``estimate_parasitics -global_routing`` gives every routed net no
wire capacitance at all, and says nothing: ``trunk_drop_clock``, 59 um of
guides from the clk_core pin down to the trunk, had 0.00 fF of wire, and
``net29051`` into ``u_payload_half_1.low_half/addr_in[1]`` 0.00 fF, where
the grt stage's own session loaded it with 23.5 fF in all (5.0 fF of it
the macro pin) and a session holding a fresh route of the same database
with 20.08 fF of wire. The +153.6 ps of Run 6's
fresh session was timed on pin loads alone; the stage's own -65.2 ps is
the figure. ``write_global_route_segments`` in the routing session and
``read_global_route_segments`` in the next give back the routes: a
session that routed the grt database again and one that read its
segments timed the same path at -94.2 ps alike, with the same wire
capacitance on both nets.

What rested on the guide files, and was therefore timed without wires:

- the shift-mode hold repair at global route (flow/grt_shift.tcl):
  Runs 6 and 7's -45.4 / -32.7 to +26.6 / +4.6 ps at SS / FF, and the
  same stage's figures on flow_m, were computed against pin loads;
- the trunk report on the global-route database (``make
  trunk-report-grt``): flow_m's 259.7 ps insertion and 62.7 ps skew at
  SS;
- the gating checks at global route (scripts/gating_report.tcl).

Now the grt stage writes its segments beside its guides, the shift-mode
stage and both reports read the segments, and each checks that the
trunk's drop net has wire capacitance before it times anything
(``require_wire_parasitics`` in flow/setup.tcl; the same test in the two
report scripts). The check fails on a bad input: the trunk report given
an empty segment file ended ``FAIL trunk report could not be computed:
no wire capacitance on trunk_drop_clock: the global routes were not
loaded``. Given the segments of a fresh global route of this grt
database, it reported on real wires, at SS:

.. code-block:: text

   PASS  insertion across the clk_core regions: 341.9 ps (<= 350 ps), slow
   PASS  skew across the clk_core regions: 58.7 ps (<= 80 ps), slow
   PASS  clk_core flops behind a region gate: 90.7% of 15787 (>= 85.0%), slow

Every region stands between 315.1 ps (TB2) and 341.9 ps (QM) of
insertion, with 9.6 to 51.4 ps of skew inside a region. The FF corner
was not run in this pass.

A third change was tried at placement and stopped: a higher capacity
adjustment for the band under the gap corner alone
(``set_global_routing_region_adjustment`` on x 315 to 360 um, y 0 to 42
um: 0.40 on M2 and M4, 0.35 on M3), in a global route of Run 6's
placement. The router's resource table then gave M3 4,116,342 tracks
(-184.84% reduction) and M4 3,783,134 (-240.05%) against 1,261,582 and
923,949 without it, and the route was still in its 21st extra iteration
after 36 minutes, where without the region it ended after 9 in 6 min 28
s. The command does not act in this version as its documentation says,
and it is not used.

Where Run 7 leaves the routing markers: three changes judged at
placement (routability-driven placement, a soft blockage in the gap
corners, a region adjustment) have not removed the dense band under the
first low half's gap corner. The measurement says the demand is the
packer's own wiring, local and 50 um long along the band; what places
that logic there is the next thing to read (the packer's register
placement against the pair channel's macro pins, and the shifter's
fan-in), before the macro orientation beside the gap is questioned.
Detailed routing of a build with these figures has not converged
(Run 6), and no signoff figure changed in this pass: every class stands
where Run 5a left it on the list in ``signoff/pending``.

Run 8: write-data pins over the pair that stores them
-----------------------------------------------------

**Cause.** Run 7 measured the demand under the first low half's gap
corner but not what carried it. Tracing every net whose pins span
x = 340 um on Run 7's grt database back to its launching registers
(up to six cells) and forward to its capturing ones (up to three) gave
1,960 such nets; the largest classes were:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Nets
   * - ``chunk_data`` and the shifter's select copies
     - accumulator (the shifter)
     - about 940
   * - ``u_queue_manager.ingress_data``
     - the two low halves (write data)
     - 253
   * - ``u_queue_manager.ingress_data``
     - the two high halves (write data)
     - 166
   * - ``fab_tx_data`` ports
     - ``ingress_data``
     - 92
   * - ``granule_store``
     - ``chunk_data``
     - 164

Write data into the high halves, which stand west of the gap, should not
cross x = 340 at all. Their drivers were BUFx2 cells in the high pair's
channel, fed by wire buffers in the middle gap (x 280 to 323 um), fed by
``ingress_data`` registers east of the gap. The floorplan placed the
``fab_tx_data`` pins "over the payload pair that stores them" by taking
the pairs from the sorted list of macro names as macros 0 and 2 and
macros 1 and 3, on the assumption that the list runs
``u_payload_half_0.low_half``, ``u_payload_half_0.high_half`` and so on. It
runs high before low, so the pairs stood right (the two high halves
together, the two low halves together) but every data pin stood over the
other pair: bits [255:0] and [767:512], which the low halves store, over
the high halves, and the rest over the low halves. Each of the 1,024
write-data bits crossed the middle gap from its pin to its register and
back from its register to its macros. The fault was there from the first
floorplan, Run 5 included.

**Fix.** flow/floorplan.tcl takes the pairs by name (``*.high_half``,
``*.low_half``) and puts bits [511:256] and [1023:768] over the high pair,
[255:0] and [767:512] over the low pair. ``scripts/check_floorplan.tcl``
gains ``write_data_pins``, which derives each bit's macro from the RTL's
mapping (bit b is bit b mod 512 of half b / 512, low_half below 256) and
requires the pin over that macro's pair. On Run 7's placement it failed::

   FAIL write_data_pins: 1024 fab_tx_data pins, 1024 not over the payload pair that stores them: ...

and on the new floorplan it passes (0 of 1,024). The pin order in
doc/pin_order.rst was generated from Run 5a's final database and shows
the old order until the hand-off views are built again.

**Placement judged by a global route** (Run 8 placement, ``make grt`` from
27df40f into ``build/flow_r8``, 8 threads; placement 36 min; a global
route of ``place.odb`` with the grt stage's layers, 80 congestion
iterations, guides counted in 10 um tiles as in Run 7):

.. list-table::
   :header-rows: 1

   * - Placement, adjustments
     - Routed demand
     - Overflow
     - M2 peak / band mean
     - M3 peak
     - M4 peak
     - M6 peak
   * - Run 7, 0.15 (M2, M4) and 0.10
     - 1,430,428
     - 0
     - 318 / 230
     - 281
     - 201
     - 126
   * - Run 8, 0.15 and 0.10
     - 1,224,820
     - 0
     - 302 / 214
     - 264
     - 163
     - 121
   * - Run 8, 0.20 on every layer
     - 1,236,308
     - 0
     - 291 / 214
     - 248
     - 164
     - 107

The band is x 250 to 360 um, y 0 to 40 um, as in Run 7. Routed demand
fell by 14% (M5 by 59%, M6 by 26%, M7 by 93%: the write data had crossed
over the macros on the upper layers), and the route at 0.20 on every layer,
which Run 5 used and which the new RTL had not converged at since, ended
with no overflow after its first iterations (about 3 minutes). The band
under the gap corner is still the densest place in the block: the
remaining demand there is the packer's shifter, which the RTL fixes.
Placement timing: +2.9 ps at SS, -6.1 ps hold at FF (72 endpoints), 20
slew misses (Run 7: +0.2, -6.4 and 22).

Clock tree stage: SS setup -33.9 ps (37 endpoints), FF hold +4.8 ps, 4,339
hold buffers (Run 7: -30.0, -10.3, 3,999); shift-mode hold stage +31.5 /
+7.2 ps at SS / FF with 774 buffers (736).

**Global route.** The grt stage ran twice from the same clock-tree
database, side by side: at the old adjustments in ``build/flow_r8`` (8
threads) and at 0.20 on every layer in ``build/flow_r8b`` (7 threads, so
its figures repeat at 7 and are not those of a clean build at 8). Stage
reports, in-session, on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Build
     - First route
     - Before repair (SS setup / FF hold / slew)
     - Repair
     - After repair (SS setup / FF hold / slew)
   * - Run 7 (0.15 and 0.10)
     - overflow 0, demand 1,553,892
     - -158.0 ps (249) / -43.2 ps (425) / 221
     - 1,517 slew buffers, 144 timing buffers, 1,348 hold buffers
     - -65.2 ps (4) / +9.0 ps / 4
   * - ``flow_r8`` (0.15 and 0.10)
     - overflow 0 in 4 min 25 s, demand 1,346,274
     - -107.1 ps (217) / -11.4 ps (6) / 55
     - 422 slew buffers, 115 timing buffers, 658 hold buffers, 1,361 resized
     - -11.8 ps (16) / +9.4 ps / 0
   * - ``flow_r8b`` (0.20)
     - overflow 0 in 4 min 22 s, demand 1,379,221
     - -176.8 ps (380) / -13.9 ps (4) / 149
     - 653 slew buffers, 113 timing buffers, 555 hold buffers, 1,935 resized
     - -38.7 ps (1) / +9.4 ps / 0

Both ended with overflow 0 after repair in the first round. The one miss
in ``flow_r8b`` is ``u_payload_half_1.low_half/ce_in`` (-38.7 ps), the
read enable from ``lookup_slot[0]`` through 30 cells, of which the last
two are BUFx16f wire buffers taking 148 ps to the far macro; the next
endpoint has +0.1 ps. Shift-mode hold at the end of the stage, now on the
global routes: +33.0 / +3.6 ps at SS / FF before, 43 hold buffers, +33.0 /
+10.0 ps after. Guide density of the final global route under the gap
corner (band x 250 to 360 um, y 0 to 40 um, peak / mean per 10 um tile):

.. list-table::
   :header-rows: 1

   * - grt database
     - M2
     - M3
     - M4
     - M6
   * - Run 7
     - 339 / 258
     - 302 / 189
     - 209 / 153
     - 129 / 98
   * - ``flow_r8b``
     - 296 / 226
     - 259 / 167
     - 160 / 131
     - 103 / 71

``make trunk-report-grt`` on ``flow_r8b`` (each corner in a session of its
own, global routes from the stage's segment file):

.. code-block:: text

   PASS  insertion across the clk_core regions: 342.9 ps (<= 350 ps), slow
   PASS  skew across the clk_core regions: 59.1 ps (<= 80 ps), slow
   PASS  clk_core flops behind a region gate: 90.7% of 15787 (>= 85.0%), slow
   PASS  insertion across the clk_core regions: 236.7 ps (<= 350 ps), fast
   PASS  skew across the clk_core regions: 50.5 ps (<= 80 ps), fast

Every region passes at both corners (SS insertion 324.3 ps in TB1 to
342.9 ps in QM, skew inside a region 6.3 to 48.0 ps). The +30 ps setup
margin before detailed routing was not reached (-38.7 ps on one endpoint,
+0.1 ps on the next); ``flow_r8b`` went on to detailed routing because its
overflow is 0, every other class is met at global route, and the ECO stage
took 102 ps from the last routed miss before (runs/eco_stage.rst).

Gating checks on the same database (``scripts/gating_report.tcl``, both
modes at SS and FF, each in a session of its own, global routes from the
segment file): at the enables of all 22 region gates and leaf clones the
worst setup slack is 536.0 ps (SS, functional) and the worst hold slack
120.3 ps (FF, both modes). The tracker-bank wake path from the
``lnk_rxc`` skid buffer starts at
``u_completion_merge.skid_read_pointer[1]`` and has 563.9 ps of setup
slack at SS in functional mode (Run 7's placement on guide-only
parasitics: 696.1 ps).

**Detailed routing** of ``flow_r8b`` (``make route``, 12 threads, started
23:46) converged: no marker after iteration 6, in 1 h 04 min, peak memory
19.2 GB. Markers by iteration, against the two passes before:

.. code-block:: text

   Run 8b  44378  7963  6229   219    28     2     0
   Run 6   57415 15345 13408  3248  1739  1217   912  ... 178 after iteration 19
   Run 5   49915 10546  8052   572    52    18    17    17     0

So the markers of Run 6 came from the crossing write data: with the pins
over their pair, the same RTL, clock tree and repair route clean, faster
than Run 5 did.

**Routed timing and the ECO stage.** The ECO stage's first session timed
the routed database (extracted, in-session): SS setup +5.5 ps with no
miss, FF hold -3.9 ps on 3 endpoints, shift-mode hold +5.6 ps at FF, 2
slew misses and no capacitance miss. Detailed routing gained 44 ps of
setup over the global-route estimate (-38.7 ps). The stage then swapped
one cell's flavour (slew) and inserted 17 hold delay cells, after which
it timed SS setup +5.3 ps, FF hold +5.3 ps, no slew or capacitance miss
(``reports/eco.summary.txt``).

Its detailed route did not end clean. The first attempt stopped after 10
minutes with DRT-1231 on ``u_queue_manager.granule_list[233][1]/SE``, a
scan-enable net it had not been given; the second, with that net's wire
removed, went from 711 markers to 185 in four iterations and then stayed
at 185 for 27 more, to its last iteration (``reports/eco.drc.rpt``):
182 M2 spacing markers and 3 shorts, nearly all between a clock net and a
VDD or VSS rail (89 of the 125 signal nets named are clock nets, such as
``clknet_0_g_gate_tb[1].u_gate_tb.gated_clock``), spread over the whole
block, on nets whose wires the stage had not removed. Those clock nets
carry the double-spacing rule (``trunk_1w2s``, defined on M2 to M7) that
the grt stage puts on every non-leaf clock net; the routing session
passed them with no marker. Why a second session of the router reads
the same wires as too close to the rails was not found in this pass; the
stage wrote ``eco.odb`` with the markers and went on, which it should
not (it checks for unrouted nets, not for markers).

So the measurement below was made on the routed database without the ECO
stage: ``build/flow_r8n`` holds ``flow_r8b``'s databases with
``route.odb`` copied as the final stage's input, and ``make
layout-image`` built final, GDS and picture from it.

Final stage on ``route.odb`` (``build/flow_r8n``, 8 threads): SS setup
+5.5 ps, FF hold -3.9 ps on 3 endpoints, 2 slew misses (the flow's own
report, in-session, extracted). The layout picture of that build is
``runs/run8_routed.png``.

Own checks on that final database (each corner of the trunk report in a
session of its own, routed extraction ``final.spef``):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 5a (clean build of 10c28ef)
     - Run 8 (``flow_r8n``)
   * - clk_core insertion across regions, SS / FF
     - 499.6 / 358.6 ps (FAIL)
     - 325.9 / 225.3 ps (PASS, at most 350)
   * - skew across regions, SS / FF
     - 191.1 / 153.0 ps (FAIL)
     - 64.4 / 53.6 ps (PASS, at most 80)
   * - flops behind a region gate
     - 90.6%
     - 90.7% of 15,787
   * - SLVT share
     - 1.9%
     - 3.7% of 113,128 cells
   * - utilization, routed
     - 56.0%
     - 55.3%

Every region stands between 300.4 ps (TB1) and 325.9 ps (PK) of
insertion at SS, with 9.7 to 49.2 ps of skew inside a region. Run 5a's
latest sink was an ingress register on the QM leaf-6 tree; those
registers now sit on their pair's side of the middle gap: of the 1,024
``ingress_data`` registers, 421 of the high pair's bits lie west of it,
438 of the low pair's east of it, and 165 in the gap (read from the final
database).

A check of the ECO stage's markers: ``detailed_route`` run again, with
no change, on the untouched ``route.odb`` in a fresh session (6 threads,
one iteration) stopped after 7 minutes with DRT-1231, as the ECO stage's
first attempt did. So a second session of the router does not take up
this routed database as the routing session left it, before any ECO
change; the cause (pin access against the rule-spaced clock wires is the
candidate that the markers point at) is the first thing to settle next.

**Sign-off command on ``flow_r8n``.** ``signoff run
signoff/hiiaka_vcs.toml -D flow=build/flow_r8n --only
slack,clocks,electrical,ir,routing -j 5 --out build/signoff_r8n``
(signoff 1.6d, started 02:16), with ``signoff/pending`` as committed at
b736545. Its lines:

.. code-block:: text

   FAIL  electrical   11 of 14 items passed, 1146 s
           fail pending/capacitance/*: nothing fails under the pending row hiiaka_vcs:electrical:capacitance/*: remove the row
           fail slew/func/SS: 2 pins over; worst _147236_/A2 0.3293 ns (at most 0.32), _147234_/Y 0.3245 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; (the same pins)
   FAIL  slack        34 of 37 items passed, 1148 s
           fail pending/setup/func/*: nothing fails under the pending row hiiaka_vcs:slack:setup/func/*: remove the row
           fail hold/func/FF: -0.003258 ns (at least 0), g_tracker[2].u_tracker_bank.update_word[27]$_DFFE_PP_/QN to g_tracker[2].u_tracker_bank.u_sram.bank/wd_in[27]; 2 of 33377 endpoints miss
           fail hold/shift/FF: -0.003258 ns (at least 0), ...; 3 of 33362 endpoints miss
   PASS  routing      6 of 6 items passed, 1831 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   FAIL  ir           2 of 3 items passed, 2034 s
           fail pending/drop/VDD: nothing fails under the pending row hiiaka_vcs:ir:drop/VDD: remove the row

(The quotes of the pending rows are cut.) Worst slack per mode and corner,
from ``timing/MODE/CORNER/sta.tsv``: setup +5.5 ps at SS (functional,
``u_payload_half_1.low_half/ce_in``), +164.0 at TT, +228.2 at FF, and over
1.14 ns in shift mode; hold +29.9 / +14.2 / -3.3 ps at SS / TT / FF in
functional mode and +24.7 / +7.8 / -3.3 ps in shift mode. Static drop
0.98% on VDD and 0.87% on VSS.

The rows under which nothing failed are out of ``signoff/pending``
(setup, capacitance, IR drop on VDD), and so are the own trunk rows,
whose report passes on this database; the slew and hold rows carry this
run's figures. These figures come from a build that is not the flow's
clean one (no ECO stage, 7 flow threads to detailed routing), so a clean
``make signoff`` decides them again.

The clocks check (port skew, clock slew) had not ended after 57 minutes
(Run 5a's took 52 to 61) and the run was stopped at 03:13 to end the
session between runs; its two rows stay on the list with Run 5a's
figures, unmeasured on this build. The RTL match, DRC, LVS and the other
checks were not part of this run.

Run 9: the ECO stage's route and shift-mode timing
--------------------------------------------------

Two causes found on Run 8's routed database (``build/flow_r8b``), each
tested on a copy of it (``build/flow_r9d``: ``route.odb`` and
``grt.guides`` of ``flow_r8b``, the working tree's ``flow/eco.tcl``, 7
threads, then the final stage and ``signoff run --only
routing,slack,electrical``).

**The ECO route's markers.** A second detailed-route session holds the
wires that the first session left on nets with a non-default rule to that
rule everywhere, pin access included. The 159 non-leaf clock nets carry
the trunk rule (``trunk_1w2s``, double spacing on M2 to M7), and their M2
pin-access wires stand at the technology's spacing from the rails:

.. code-block:: text

   second session on route.odb, first iteration        markers
   rule on the clock nets (Run 8's ECO stage)             711  (684 M2 spacing)
   rule taken off the 159 nets (diagnostic session)        14

The ECO stage now takes the rule off those nets for its route and puts it
back after, so that kept and new wires are held to the technology's
spacing, as the sign-off routing check holds them. With that the stage's
route on ``flow_r9d`` stopped once on DRT-1231 (the same scan-enable pin
as in Run 8), routed again with that net's wire removed, and ended with
13 markers that no later iteration took up (shorts and end-of-line
markers on two ECO nets and four other nets), where Run 8's ECO route had
185. The sign-off command's routing check on that database passed (6 of
6, 1,938 s): its checker runs afresh and leaves out markers at its tiles'
edges, and found no open or short.

ECO summary on ``flow_r9d`` (``reports/eco.summary.txt``): SS setup +5.5
to +5.4 ps, FF functional hold -3.9 ps on 3 endpoints to +5.2 ps, slew
misses 2 to 0, with 1 flavour swap and 17 hold delay cells. The sign-off
command on its final database (``--only routing,slack,electrical``): setup
+5.378 ps at SS, functional hold met at every corner, no slew or
capacitance miss, and one shift-mode miss at FF: ``scan_in[3]`` to
``u_scheduler.entry[52].ordered.mask[2]/SI``, -2.5 ps.

**Shift mode seen without the region gates.** The ECO stage's shift-mode
figures (+5.6 ps before and after) did not show that miss. A session with
the shift constraints and the routed extraction found no path at all from
``scan_in[3]``, and timed its endpoint as unclocked: the shift
constraints hold ``scan_en`` at 1, which reaches every region gate's test
enable, and the timer passes no rising edge through an ICG whose SE is
held at 1. Every register behind a region gate was left without a clock
in the project's shift-mode sessions, while the sign-off command clocks
them through the gate. The port budgets' reference register, chosen from
the registers' clock arrivals while the constraints are read, moved with
it: 307.2 ps at FF (an ungated register) against the sign-off command's
324.4 ps.

The ECO stage's shift-mode sessions now read the shift constraints with
that one constant moved from the port to the 15,982 scan flops' SE pins,
so the gates, left free, pass the clock, and read the extraction before
the constraints. On ``flow_r9d``'s ECO database the same path then timed
-2.0 ps (sign-off: -2.5 ps), the only endpoint under 0, with 39 under the
5 ps margin. A new first session of the stage lists those endpoints on
the routed database, and the main session, which holds the functional
constraints, puts a delay cell in front of each where functional setup
through it has 50 ps or more; the insertion limit is 80 cells.

The shift-hold and grt-shift stages before routing read the shift
constraints the same way as before at 586d47a, so their repair saw only
the ungated registers. From the commit after it they read them through
the gates as well (``flow/shift_sdc.tcl``, shared with the ECO stage and
the hand-off SDC). On the clean build's clock-tree database
(``build/flow_r9s``, 3 threads) the shift-hold stage then started from
-88.1 ps (``u_config_sync.u_snapshot_request_sync.first_stage/D``) and
inserted 332 hold buffers, where the same stage at 586d47a inserted 774
on the same database: with the gated registers clocked, the port
budgets' reference register stands nearer the mean of all registers. No
build with that change has been routed; the clean run below is at
586d47a. ``checks-selftest`` gains three cases on a gated scan flop
(``tests/checks/shift_gates.v``): read through the gates it is clocked,
read with ``read_sdc`` alone it is not and the test fails, and an SDC that
does not hold ``scan_en`` stops the reading.

**The list for the clean run.** ``signoff/pending`` is empty for the
clean ``make signoff`` that follows (Run 10). On ``flow_r9d`` nothing
failed under the slew and functional-hold rows, and the ECO stage's new
shift-mode list covers the one shift-mode miss. The two clocks rows held
Run 5a's figures from another placement; on Run 8's layout the trunk
report passes (325.9 ps insertion, 64.4 ps skew at SS) and the clocks
check was never measured, so the clean run decides them. The two RTL-match
rows are tried again, as their ``tool:`` reason asks: the clean run's RTL
match decides them, and they return with both runs' figures if it fails
again.
