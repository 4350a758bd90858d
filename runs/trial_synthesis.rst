Trial synthesis and the choice of FUNCTIONS
===========================================

The first synthesis of the full RTL (commit 68856f1, ``flow/synth.tcl``,
Yosys 0.69, LVT flops, LVT and RVT logic, ABC mapped for delay at 1,250 ps)
was run at both ends of the range that the header store allows.

.. list-table::
   :header-rows: 1

   * - FUNCTIONS
     - Cells
     - Flops
     - Area with macros, um2
     - Area without macros, um2
   * - 8
     - 127,086
     - 20,577
     - 23,584
     - 15,501
   * - 4
     - 94,213
     - 15,078
     - 19,455
     - 11,372

The netlists hold about 15,000 inverters and 8,000 buffers that ABC added
for delay, and about 19,000 AO21 cells of the wide one-hot multiplexers
(ingress, granule lists and the packer's shifter).

Both counts are well over the planned 50,000 cells. The sizing rule of the
plan takes the value in 4 to 8 that lands nearest 50,000, so ``FUNCTIONS``
is 4. The parts that do not scale with it hold most of the cells: the flit
packer (about 6,500 flops and a 20-DW shifter into the 59-DW accumulator),
the tag allocator (a 1,024-bit map with its find-first) and the payload
ingress register of 1,024 bits.

The floorplan stage at ``FUNCTIONS`` = 8 gave a core of 468.8 x 94.0 um
for 23,788 um2 of cells and macros at 54%. The outline is set again from
the netlist at 4.

Not checked here: timing, which the placement runs record.
