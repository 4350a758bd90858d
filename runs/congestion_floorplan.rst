Payload floorplan and global-route overflow
===========================================

The first placements overflowed the global router around the middle of the
payload share, so routing could not start. Each run's congestion map was
read, the overflowing nets traced, and the floorplan changed until the
estimate was nearly clean. All runs use M2 to M7 for signals, M4 to M7 for
clocks, a 25% adjustment on every layer and the global router's own
congestion iterations.

Base run
--------

The placed database of 40b0bb0's RTL (full ``make place``, 8 threads, 34
minutes) with soft blockages over both payload channels, which keep all
logic out of them, and the two payload pairs back to back::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              777371        385195           49.55%             4 /  0 / 1253
    M4              827769        358313           43.29%             3 /  0 / 1403
    M6              643584        221598           34.43%             3 /  0 / 2291
    Total          4871528       1673103           34.34%            11 /  2 / 4951

Summed in 20 um columns, all of it lies between x = 260 and 360 um, from
the south edge to the north edge. That is over the two middle payload
macros, whose pins face away from each other, and in the band below them.
Over a macro only M6 is left for east-west wires, and in the band the via
stacks of the power straps take M2 and M4 tracks at each strap, which shows
as stripes. The nets are the packer's: its aligner and accumulator are
spread under the whole payload share, and their wiring crosses the middle
there.

Variants
--------

Each variant changed one thing the map pointed at. Runs marked GPL are
global placement only (the flow's own placement settings, no repair),
followed by the same global route; they finish in about 15 minutes on 3 or
4 threads and judge the floorplan alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Payload channels
     - Gap between the pairs
     - Placement
     - Overflow
   * - base
     - 59.1 um, blocked
     - 4 um (halos)
     - full
     - 4,951
   * - v1
     - 59.1 um, open
     - 4 um
     - full
     - 12,767
   * - v3
     - 59.1 um, open
     - 4 um
     - full, routability-driven
     - 12,763
   * - q_c
     - 32.2 um, blocked
     - 57.5 um
     - GPL
     - 2,584
   * - q_a
     - 40.0 um, open
     - 42 um
     - GPL
     - 1,069
   * - q_b
     - 40.0 um, open
     - 42 um
     - GPL, routability-driven
     - 1,081
   * - q_d
     - 32.2 um, open
     - 57.5 um
     - GPL
     - 70

Opening the channels alone (v1) split the packer into two clusters, one in
each channel, joined over the middle macros, and the overflow tripled.
Routability-driven placement changed nothing (v3, q_b). What helped was a
gap between the two pairs: it gives the packer's crossing wires the lower
layers at full height, and logic may sit in it. The q_a map still showed a
column of overflow over the west edge of the second pair, where wires from
the gap cross that macro to the second channel. Narrowing the channels to
32 um, the floorplan's minimum for about 1,040 pins, widened the gap to
57.5 um and left 70 of overflow (q_d). With the channels blocked as well
(q_c) the packer had less room and the overflow rose again.

The netlists differ slightly: base, v1 and v3 are 40b0bb0's RTL; the q
runs are the working tree between 40b0bb0 and 7c544de, with the scheduler's
reload pointer. The cell areas agree within 1%.

Decision
--------

The flow now places the payload pairs with a 57.5 um gap between them and
leaves the payload channels open (``PAYLOAD_MIDDLE_GAP`` and
``PAYLOAD_CHANNEL_BLOCKAGE`` in ``flow/flow.mk``). The tracker and header
channels keep their soft blockages. The floorplan check holds the payload
channels to at least 32 um and requires blockages only where the setting
asks for them. This departs from the plan's soft blockages in the payload
channels, and the design review item on the payload channel width (B1) is
answered by these runs.

What was not run: a full placement with repair on the q_d floorplan before
it became the flow's setting; that run is the first full pass.
