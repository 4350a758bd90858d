Global-route estimate of the first placement
============================================

The global router was run on the placed database of an earlier netlist at
``FUNCTIONS`` = 4 (commit 68856f1, the same floorplan rules, M2 to M7 with a
25% adjustment, ten overflow iterations). It took 12 minutes, so it now
runs as its own stage (``make congestion``) outside the landing test.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              722636        385838           53.39%             6 /  0 / 5120
    M3             1001051        491069           49.06%             1 /  3 / 21
    M4              776059        357554           46.07%             6 /  0 / 9853
    M5              817592        221926           27.14%             1 /  2 / 27
    M6              611098        220248           36.04%             4 /  0 / 9966
    M7              645330         23518            3.64%             1 /  0 /  6
    Total          4573766       1700153           37.17%            19 /  5 / 24993

Summing the overflow markers in 20 um tiles puts all of it between x = 260
and 340 um, over the whole height: around the first payload channel and
the second payload pair, where the packer's shifter and accumulator meet
the macros' pins and the ``fab_tx_data`` pins. Usage elsewhere is below
half, so the overflow comes from the local pin and wire density there, not
from the outline. The horizontal layers M2, M4 and M6 carry it.

The plan for the next runs:

- let the payload write and read registers into the channels, next to the
  macro pins, instead of keeping the channels empty,
- spread the packer under the second payload pair,
- judge the result at global route before detailed routing.

This is the run that the review item on payload channel width (B1) asks
for. It is not yet resolved.
