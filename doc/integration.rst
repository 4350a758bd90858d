Integration notes
=================

``hiiaka_vcs`` is one flat hard block in ASAP7, 435.40 x 90.72 um, timed
at 1.25 ns at SS. It sits between the device fabric on its north edge and
the link layer of the same x4 port on its south edge, with APB, scan,
resets and the slow clocks on its west edge. Ten SRAM macros stand along
its north edge. These notes list what the chip must provide and what it
gets in return.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Pin
   * - ``clk_core``
     - SoC PLL
     - 800 MHz, the clock of the fabric's transmit port and of the link
       layer's registers
     - middle of the north edge
   * - ``clk_apb``
     - system controller
     - up to 100 MHz, asynchronous to ``clk_core``
     - west edge
   * - ``scan_clk``
     - tester
     - up to 100 MHz
     - west edge

``clk_core`` must be the faster of ``clk_core`` and ``clk_apb``, because
the configuration handshake counts on the core answering within a few APB
cycles. The constraints set this clock uncertainty:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup
     - Hold
   * - ``clk_core``
     - 40 ps
     - 10 ps
   * - ``clk_apb``
     - 300 ps
     - 10 ps
   * - ``scan_clk``
     - 300 ps
     - 10 ps

Each clock root is a mux built from an AO22 and an inverter, because the
kit has no two-input mux. ``scan_mode`` selects ``scan_clk`` at both roots
(core and APB). The mux is no glitch-free switch, which is why
``scan_mode`` is static. It should change only while both clocks at a root
are stopped.

Test modes
----------

``scan_mode`` and ``scan_en`` are static in each mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Both roots
     - Region clock gates
     - SRAMs
     - Constraints
   * - functional
     - 0
     - 0
     - ``clk_core`` and ``clk_apb``
     - follow their enable registers
     - enabled
     - functional SDC
   * - scan shift
     - 1
     - 1
     - ``scan_clk``
     - forced on
     - disabled
     - shift SDC
   * - capture
     - 1
     - 0
     - ``scan_clk``
     - follow their enable registers
     - disabled
     - none of its own

In shift mode ``scan_clk`` drives the APB tree and the core tree, so the
paths between them are timed on one clock. No SDC sets capture mode. Its
register-to-register paths are the functional ones, which are timed at
1.25 ns in functional mode, and in shift mode the D-pin paths between the
two trees are timed for hold on ``scan_clk`` as well. The SRAM wrappers
hold chip enable and write enable low whenever ``scan_mode`` is 1, so no
scan mode reads or writes a macro.

The shift SDC holds ``scan_en`` at 1 on the port, and ``scan_en`` reaches
the test enable of every region clock gate (ICG). OpenSTA, as installed
here (OpenROAD 26Q2), passes no rising edge through an ICG whose SE pin is
held at 1, so a parent that reads the shift SDC as it stands times every
register behind a region gate (about 90% of them) as unclocked in shift
mode: their scan-in hops and the fabric inputs into the ingress
registers go untimed, and the port budgets' reference register is chosen
among the ungated registers alone. The block's own
shift-mode sessions read the shift SDC with that one constant moved from
the port to the scan flops' SE pins (``flow/shift_sdc.tcl``): the chains
still shift, the gates pass the clock, and the timer then sees the paths
that the block's sign-off times. A parent timing shift mode flat with
OpenSTA needs the same, or its shift-mode hold figures leave those
registers out.

The block has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. They
are stitched by location after placement, with the APB flops in a chain of
their own. Where a chain passes from one clock tree to another, a lockup
latch holds the bit for half a cycle. The scan flops have only an inverted
output, so a chain of odd length shows at ``scan_out`` the inverse of what
entered ``scan_in``. Each ``scan_out`` passes an AND with ``scan_mode`` and
is low in functional mode. The chain lengths, parities and order come with
the release record.

Resets
------

- ``rst_core_n`` is the port's reset, asserted and released
  asynchronously. It must reset the link layer of the same port at the
  same time, so that afterwards the partner's credits are announced again
  by ``lnk_fc_init`` and no completion of a request made before the reset
  arrives. The block synchronizes it in two stages, so it must stay low
  for at least 8 ``clk_core`` cycles with the clock running.
- A core reset loses every TLP and completion inside the block. The
  fabric may finish a TLP whose first beat it sent before the reset. The
  block takes the orphan second beat and discards it.
- ``apb_presetn`` must be synchronous to ``clk_apb``, low at power-up, and
  stay low for at least 4 ``clk_apb`` cycles, so that the request edges of
  the handshake that the reset makes reach the core while the core still
  sees the reset. It returns the registers to their reset values, and a running
  core keeps its weights until the next image (now the reset values)
  arrives a few APB cycles after the release. APB accesses are answered
  from the first cycle after the reset.

Neither order of release is required. After ``rst_core_n`` rises, the
block sweeps its tracker banks for 256 cycles and waits for a configuration
image that arrives after its own reset. Only the APB side sends images, and
an image that reaches the core while it is in reset, or while it sees
``apb_presetn`` low, is acknowledged without a load. So the core starts
only once ``apb_presetn`` is high and ``clk_apb`` runs. Every ready output
stays low until the sweep is done and the image is loaded, and
``STATUS.running`` shows when that has happened.

Port timing
-----------

The port budgets of the specification are set as input and output delays
on the clock of each interface. A delay is the part of the cycle that the
chip takes outside the block, and the block holds itself to the rest.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside the block, at most
     - At least
   * - ``fab_*``
     - functional
     - ``clk_core``
     - 500 ps
     - 0
   * - ``lnk_*``
     - functional
     - ``clk_core``
     - 560 ps
     - 0
   * - ``apb_*``
     - functional
     - ``clk_apb``
     - 5 ns
     - 0
   * - ``scan_in*``, ``scan_out*``
     - functional
     - ``clk_core``
     - 500 ps
     - 0
   * - ``scan_in*``, ``scan_out*``, ``fab_*``, ``lnk_*``, ``apb_*``
     - shift
     - ``scan_clk``
     - 5 ns
     - 0

An input delay of 500 ps means that the data reaches the block's pin at
most 500 ps after the reference edge. An output delay of 500 ps means that
the chip needs the data 500 ps before the next reference edge, so the
block drives it within 750 ps, less the clock uncertainty. A minimum of 0
means that an input may change at the reference edge and that an output
changes no earlier than it. In functional mode the chip holds the scan
ports still. In shift mode the tester holds the functional ports still.

``rst_core_n`` is not a timed port. Its paths are bounded to one
``clk_core`` period from the pin, with no hold check, since it enters
through the synchronizer.

The reference edge is the mean arrival of the clock at the block's own
registers, not the edge at the clock pin. Each SDC sources the sign-off
command's ``sdc.tcl`` and takes the reference from its ``at_mean_arrival``
procedure:

- Before the clock tree is built the clocks are ideal, and the procedure
  gives the clock alone, so the delays count from the ideal edge.
- Once the tree is built it takes, for every register of the clock, the
  latency of its active edge at the clock pin, midway between the earliest
  and the latest arrival. Clock gates and the SRAM macros are left out. It
  averages these latencies at each corner.
- It then names as ``-reference_pin`` the clock pin of the register,
  clocked on the rising edge without inversion, that lies nearest that
  mean at every corner. The timer counts every port delay of that clock
  from the clock's arrival at this pin.

For the chip this means that a register of the fabric or the link layer
that launches into the block, or captures from it, must be clocked at the
same time as the block's mean register, and not at the time of the edge at
the ``clk_core`` pin. The chip's clock tree must balance those registers
against the block's insertion delay from the ``clk_core`` pin. The
hand-off SDC writes the reference register's arrival into each port delay
as a number (see Hand-off views), and its value comes with the release
record.

The constraints assume the chip's drivers and loads below at the ports.
In shift mode the tester drives every input with ``BUFx2_ASAP7_75t_R`` and
loads every port with 10 fF, except ``clk_core``, which keeps its own.

.. list-table::
   :header-rows: 1

   * - Ports
     - Driver
     - Load
   * - ``fab_*``, ``lnk_*``, ``clk_core``
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - ``apb_*``, ``scan_*``, ``clk_apb``, ``rst_core_n``
     - ``BUFx2_ASAP7_75t_R``
     - 10 fF

Link layer
----------

- ``lnk_fc`` carries increments of credits, not the partner's cumulative
  limits. The link layer converts the limits into increments. An update
  with ``lnk_fc_init`` replaces the channel's counters with the partner's
  initial credits, and one without it adds returned credits.
- After a core reset every counter is 0 and finite, so nothing is sent
  until ``init`` arrives for the channel.
- A finite channel must be advertised at least one header credit and 16
  data credits (one 256-byte payload). With fewer, a 256-byte TLP of that
  channel is never sent and the channel stops.
- Infinite credits are announced with ``lnk_fc_header_infinite`` or
  ``lnk_fc_data_infinite`` together with ``init``. An infinite type always
  passes the credit check and is never debited, until the next ``init`` of
  its channel.
- Every non-posted or unordered request must be answered. The block holds
  no completion timeout, so a lost completion keeps its tag until the next
  core reset. The fabric's own completion timeout must cover this.
- Completions reach ``lnk_rxc`` as headers only. Their payload goes to the
  fabric on a path outside this block.

Fabric
------

- The fabric sends the two beats of a TLP back to back on the port (no
  other TLP's beat between them), holds a beat stable until it is taken,
  and sends no NOP (type 00h) header.
- ``fab_tx_ready`` bits are registered and each says whether that queue
  takes a beat in this cycle. A fabric that registers its own valid needs
  no combinational path from ready to valid.

Power
-----

The supply pins VDD and VSS are the block's M7 straps. Inside the block
the grid runs on M1 and M2 rails, M5 and M6 straps across the core, M5
straps over every macro down to its M4 supply pins, and the M7 straps.

The static IR-drop limit is 2% per rail. This block is flat and takes the
whole 2% for its own grid, counted from its M7 pins. The chip's drop up to
those pins adds to it and must be budgeted at the chip level.

The drop is computed at the workload's power with the macros' power
added:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each
     - Power in all
   * - ``fakeram7_64x256`` (payload)
     - 4
     - 2.0 mW
     - 8.0 mW
   * - ``fakeregfile_128x64`` (header store)
     - 2
     - 1.0 mW
     - 2.0 mW
   * - ``fakeram7_256x34`` (tracker banks)
     - 4
     - 1.0 mW
     - 4.0 mW

The macros add 14 mW in all. In Run 16 (Run 15's routed database of the
current RTL, ECO stage and after at 6d230d7) the sign-off command's power
check gave 81.44 mW at TT on the workload, and its drop check 1.05% on VDD
(7.37 mV) and 0.80% on VSS. The release record gives the release's figures.

SRAM views
----------

The three macros have only a typical Liberty view, and it serves every
corner. The constraints derate their cell delays by 10% (0.90 early, 1.10
late), against 5% for cells and nets. Every timing figure of a path
through a macro, and every power figure that includes the macros, is
therefore an estimate. The macros have no layout in the kit, so they are
empty black boxes in the block's GDS. Their behavioural models are the
project's own, with the LEF's pins.

Hand-off views
--------------

``make handoff`` writes the views from the final stage's outputs into
``handoff`` under the flow's build folder, and reads each one back before
it is kept. The figures that the views carry (insertion delay, slack,
power, chain lengths) come with the release record. The hand-off run record
lists what each read-back checks and what it does not.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use at the chip level
   * - Layout
     - ``hiiaka_vcs.gds``
     - Merged into the chip's layout for DRC and LVS. The SRAM macros are
       empty black boxes in it, so their layouts must be supplied at the
       chip level.
   * - Abstract
     - ``hiiaka_vcs.lef``
     - Floorplan and routing over and around the block, with the pins,
       the supply pins on M7 and the obstructions.
   * - Timing models
     - ``hiiaka_vcs_ss.lib``, ``_tt``, ``_ff``
     - The block as one cell in chip-level timing, at the corner of the
       analysis.
   * - Netlist
     - ``hiiaka_vcs.v``
     - Gate-level simulation, and flat chip-level timing with the SPEF.
   * - Netlist with supplies
     - ``hiiaka_vcs.pwr.v``
     - Chip-level LVS.
   * - Parasitics
     - ``hiiaka_vcs.ss.spef``, ``.tt``, ``.ff``
     - Flat chip-level timing with the netlist, in place of the model.
   * - Constraints
     - ``hiiaka_vcs.func.ss.sdc`` and so on, one for each mode and corner
     - The block's own constraints, readable without the sign-off
       command's ``sdc.tcl``.
   * - Pin order
     - ``pin_order.rst``
     - Each port's edge, layer and offset, for placing the partner's pins
       and port registers. It is kept in the documents as the pin order
       note.

Note the following when the views are used:

- In the hand-off SDC the reference register's clock arrival at that
  corner is written into each port delay as a number. An input delay
  becomes the budget plus the late arrival for ``-max`` and plus the early
  arrival for ``-min``, and an output delay becomes the budget less the late
  or the early arrival. The reference moves with the corner, so each
  corner must be timed with its own SDC.
- The timing model leaves out the port delays, the port loads, the derates
  and the clock uncertainty. The chip's constraints must supply the 40 ps
  setup uncertainty on ``clk_core``, the 5% derates and the drivers of the
  table above.
- The clocks must be propagated at the chip level. With an ideal clock the
  timer leaves the model's clock-tree arcs out.
- The capacitance of a model output pin is the block's own wire to the
  pin, and OpenROAD adds it to the load on the pin. Lumped so, the wire
  makes the model's clock-to-output delays a little early: by up to 2.88
  ps on ``lnk_flit_data[0]`` (at FF) on Run 16's build, where that wire's
  own delay is 14.4 to 15.1 ps (the arc check's bounds at FF and SS). Setup at the chip through the model
  should keep that much margin; ``make handoff`` compares three inputs and
  three outputs of each model with the block and fails if an output is off
  by more than its wire's delay.
- The model holds the latest clock-to-output value of each arc, so a hold
  check at the chip through the model is optimistic. Hold at the ports
  should be checked on the netlist with the SPEF.
- The kit has one extraction model, so the three SPEF files are the same
  and the corners differ only in their cells.
- Pins on the north and south edges are on M5 and those on the west edge
  on M4. ``fab_tx_data`` follows the payload macros along the north edge
  and ``lnk_flit_data`` follows the packer's byte lanes along the south
  edge.
