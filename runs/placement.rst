First placement at 1.25 ns
==========================

The first full flow through placement on the full RTL at ``FUNCTIONS`` = 4
(commit c74c4c0, ``make place`` with 6 threads). Timing is with ideal clocks,
5% OCV on cells and nets, 10% on the SRAM macros and the 40 ps setup
uncertainty, from placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells, flops
     - 97,778, 15,853
   * - core, die
     - 432.49 x 86.40 um, 434.65 x 90.72 um
   * - payload channels, band under the payload macros
     - 59.1 um each, 39.6 um
   * - placed area with macros, utilization
     - 22,395 um2, 60%
   * - cells by flavour
     - LVT 27,310, RVT 80,768, SLVT 944 (0.9%)
   * - SS setup WNS, TNS
     - +2.3 ps, 0
   * - SS hold WNS
     - +27.6 ps
   * - FF setup WNS
     - +291.0 ps
   * - FF hold WNS, TNS
     - -5.5 ps, -86.0 ps (before the clock tree)

Before ``repair_timing`` the slow corner stood at -338.3 ps WNS and
-71.8 ns TNS over 420 endpoints, worst at the payload macros' address pins.
That path runs from the pick register through the queue manager's granule
list lookup to the packer's first granule read, which the pick-to-flit
budget keeps in one cycle. Repair sized and swapped 1,360 cells, added 116
buffers and cloned 5, and used SLVT on under 1% of the cells.

The worst endpoints after repair, all met::

    u_payload_half_1.low_half/addr_in[5] (fakeram7_64x256)   1160.0 1157.7    2.3 (MET)
    packer_credit_return[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1172.7 1169.4    3.3 (MET)
    u_flit_packer.u_accumulator.accumulator[927]$_SDFFCE_PP0P_/D  1181.2 1177.8    3.4 (MET)

Hold at the fast corner misses by 5.5 ps at the header store's write pins
before any clock tree exists. It is left to the clock tree stage.

The picture (``runs/place.png``) shows flops coloured by unit (blue queue
manager, red scheduler, orange tag allocator, green packer, purple tracker
banks, brown completion merge) and other cells in grey. The payload
channels are kept empty by their soft blockages, and the packer fills the
band under the payload macros.

Not run here: clock tree, routing and any sign-off timing.
