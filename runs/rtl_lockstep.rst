Lockstep comparison of the netlist with the RTL
================================================

The sign-off command's RTL match gave a proof in Runs 3, 5a and 5b of
``runs/make_signoff.rst`` and 179 differing registers in Run 4, on the
same inputs each time. Until the cause is known, ``signoff/pending`` keeps
its two rows with a ``tool:`` reason, and this own check stands in for
it. It is a simulation over random cycles, not a proof, and it reaches
less than the command's check: see the mutant trial below.

What it does
------------

``scripts/rtl_lockstep.sh [NETLIST.v | DATABASE.odb]`` (``make
rtl-lockstep``, default ``build/flow/final.odb``) writes the netlist
without tap and filler cells, builds the cell models as the scan flush
does (the kit's Liberty, the clock gate from ``sim/kit_cells.v``), and
compiles the bench ``tests/lockstep/rtl_lockstep_tb.v`` twice with Icarus
Verilog: once with the RTL of ``design.json``, once with the netlist. Both
run from the same seeds (default 1 to 4, 3,000 ``clk_core`` cycles each)
in functional mode (``scan_mode`` and ``scan_en`` 0, ``scan_in`` random).
Every output but ``scan_out`` is traced at each falling edge of
``clk_core``, and ``tests/lockstep/compare_traces.py`` compares the traces
digit by digit from cycle 8 on: power-up state is not part of the
function, and the four-state reset bench shows every flop reset by edge 8.
A digit unknown in the RTL matches any value; an unknown in the netlist
where the RTL is known is a difference.

The stimulus: reset for 32 cycles and again for 24 at a random cycle in
the middle third; flow-control init for each channel 16 cycles after each
release, then returns of few credits, so that header and data credits run
out; TLPs mostly by the interface's rules (type bits, a length that agrees
with the beats, the second beat right after the first, 80% to a queue
whose ready bit is 1), with some function numbers above 3, broken lengths,
flipped ``last`` bits and withdrawn beats; completions from the link with
mostly low tags and a successful status; random ``lnk_flit_ready`` with
link stalls of 16 to 127 cycles now and then, and random
``fab_rxc_ready``; APB reads and writes to every mapped register and to
unmapped words. On the RTL, seeds 1 to 4 took 906 to 1,037 beats, sent
242 to 298 flits, took 344 to 392 completions from the link and passed
203 to 229 to the fabric in 3,000 cycles each (a probe of the RTL run, not
committed).

Runs
----

On the clean build of 10c28ef (Run 3 of ``runs/make_signoff.rst``), with
the bench as committed with this page:

.. code-block:: text

   $ scripts/rtl_lockstep.sh build/flow/final.odb
   lockstep: seed 1: 3000 cycles, from cycle 8, 38896 fields, 0 differ (80084 digits unknown in the RTL)
   lockstep: seed 2: 3000 cycles, from cycle 8, 38896 fields, 0 differ (79936 digits unknown in the RTL)
   lockstep: seed 3: 3000 cycles, from cycle 8, 38896 fields, 0 differ (79572 digits unknown in the RTL)
   lockstep: seed 4: 3000 cycles, from cycle 8, 38896 fields, 0 differ (81408 digits unknown in the RTL)
   lockstep: 4 of 4 seeds passed

The same four seeds on that build's ``scan.odb`` (placed and scan-stitched,
before the clock tree) gave the same lines, 4 of 4 passed. Each seed
compares 864,688 digits, of which 9.2 to 9.4% are unknown in the RTL and
so not judged: mostly flit and completion data before anything was
written there.

An earlier form of the compare judged from cycle 1; seeds 2, 3, 5 and 6
then failed on ``lnk_flit_valid`` and ``fab_tx_ready`` unknown in the
netlist in cycles 1 and 2, while the core reset was still on its way
through the synchronizer. That is power-up state, which the RTL match
does not judge either; the compare now starts at cycle 8.

The check's own test
--------------------

``tests/lockstep/selftest.sh`` (``make rtl-lockstep-selftest``) runs one
seed of 300 cycles on the netlist, which must pass, and again with the
buffer that drives ``lnk_flit_valid`` made an inverter, which must fail
with a difference on that output. On the routed netlist of the clean
build:

.. code-block:: text

   PASS lockstep_good: the netlist matches over 300 cycles
   PASS lockstep_bad: output2503 made a INVx2_ASAP7_75t_R fails, exit 1
   lockstep selftest: 2 passed, 0 failed

Mutant trial
------------

To see how far the random stimulus reaches, single gates of the routed
netlist were changed (``LOCKSTEP_MUTATE=INSTANCE:CELL``, an AND2x2 made an
OR2x2) and the check run on seeds 1 and 2. The first draw of six was used
while the stimulus was shaped (credits, legal TLPs, ready-aware queue
choice, link stalls); the second draw of eight came before the link
stalls were added and after everything else. With the final stimulus:

.. list-table::
   :header-rows: 1

   * - Draw
     - Instance
     - Registers it feeds
     - Result
   * - 1
     - ``_119907_``
     - ``u_flit_packer.chunk_data[39]``
     - caught, 1,556 and 1,522 fields differ
   * - 1
     - ``_130656_``
     - flit packer accumulator bits
     - caught, 763 and 763
   * - 1
     - ``_174462_``
     - scheduler ``exact_a``/``exact_b`` of queues 6, 10, 14
     - caught, 401 and 9,695
   * - 1
     - ``_131933_``
     - flit packer accumulator bits
     - survived (caught by the first stimulus, lost when it changed)
   * - 1
     - ``_098804_``
     - flit packer ``slot_granule_read``, ``granule_release``
     - survived
   * - 1
     - ``_147490_``
     - scheduler ``channel[1].data_count[5]``
     - survived
   * - 2
     - ``_120763_``
     - aligner ``header_store[30]``, ``header_payload[6]``
     - caught, 12,301 and 13,146
   * - 2
     - ``_132047_``
     - flit packer accumulator bits
     - caught, 571 and 294
   * - 2
     - ``_098223_``
     - flit packer ``slot_granule_read``, ``granule_pending_entry``
     - survived
   * - 2
     - ``_110984_``
     - queue manager ``channel_used[4:5]``
     - survived
   * - 2
     - ``_111011_``
     - queue manager ``pending_queue[4]``, ``fab_tx_ready``
     - survived
   * - 2
     - ``_123776_``
     - aligner ``granule_store`` bits
     - survived
   * - 2
     - ``_130850_``
     - flit packer accumulator bits
     - survived
   * - 2
     - ``_147423_``
     - scheduler ``channel[1].data_count[8:13]``
     - survived

Five of fourteen were caught, two of the second eight. The link stalls,
added last, changed no verdict. For the survivors the netlist's traces equal the unchanged
netlist's digit for digit, so no difference was hidden by an unknown in
the RTL: the stimulus did not excite them, or they change nothing that an
output shows; which of the two has not been decided for any of them. So
this check finds gross faults (a wrong cell on a port, a broken data or
credit path that every TLP uses) and misses rarer ones; it does not
replace the proof. The mutated instances and the traces come from the
commands above; the cone of each instance was read from the netlist by a
script that is not committed.
