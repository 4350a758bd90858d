Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each fault below was shown with a failing
case and the plan was changed. A second reading of the plan added the cases
R1 to R6. The last column names the bench test (run and case label, printed
by the bench when it runs) or the flow run that covers the fault.


.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Four completions of one tag in consecutive cycles: the third read
       and the first write-back meet on the single tracker port and the
       byte count goes stale. Tags 0 and 4 two cycles apart clash the same
       way.
     - high
     - Reads go first. Allocations wait in a 3-entry queue per bank,
       completions that end their request leave a free mark, and a partial
       completion's word is held in the merge. A completion takes the
       latest of these writes of its index, else the macro's word.
     - bench ``test=completions``, case O1
   * - O2
     - A long multi-completion stream keeps one bank busy while two
       allocations to that bank arrive, and the one-entry buffer loses one.
     - high
     - Allocations enter the bank's 3-entry allocation queue on the edge
       they arrive, and the scheduler lets at most three be on their way to
       a bank, so the queue never overflows.
     - bench ``test=tags``, case O2
   * - O3
     - A credit burst lets sixteen posted writes be picked at one per cycle
       while their payload leaves at 64 bytes per cycle, so the packer
       overflows. Link backpressure does the same.
     - high
     - Packer credits, one per slot, debited at the pick and checked a cycle
       early with the conservative rule.
     - bench ``test=credits``, case O3; ``test=backpressure``; pick pipeline
       models
   * - O4
     - Ordering held per function lets function 1's completion pass
       function 0's older posted write.
     - high
     - Port-wide ordering with per-entry masks of older posted slots,
       relaxed by RO and IDO as the PCIe ordering table allows.
     - bench ``test=ordering``, case O4; ordering model
   * - O5
     - Whole-row payload allocation gives 32 bytes per cycle and 0.5 picks
       per cycle for 64-byte TLPs.
     - medium
     - Two 512-bit halves with 64-byte granules. In each cycle one half is
       read and the other written, and claims stay within 64 granules so
       that both halves have room for the write.
     - bench ``test=workload`` figures, with the stall windows of mixed
       sizes and of 48-DW TLPs
   * - L1
     - A read waits on NP credits while posted picks wrap its 3-bit snapshot
       count, so it waits for ever.
     - high
     - Per-entry masks of older posted slots, which only lose bits.
     - bench ``test=credits``, case L1; ordering model; pick_order model
   * - L2
     - Core reset alone with the link up: counters restart with no new
       ``init``, and late completions match reused tags.
     - high
     - ``rst_core_n`` also resets the link layer (integration notes).
       Second beats obey ``fab_tx_ready``.
     - bench ``test=reset_core``, case L2
   * - L3
     - Region gates closed during a synchronous reset leave an idle region
       unreset.
     - high
     - Each region's reset is ORed into its enable register.
     - bench ``test=reset_core``, case L3; four-state reset simulation
       (``make reset-xcheck``), which found X1 below
   * - L4
     - A completion for a free tag reads an uninitialized bank word and
       releases the tag twice.
     - high
     - Banks swept to zero after every core reset. A zero remaining count
       marks a free entry, and such a completion is discarded and logged.
       SRAMs are disabled in scan mode.
     - bench ``test=completions``, case L4
   * - L5
     - Weight 0 on a posted queue with entries blocks its function's later
       requests for ever.
     - medium
     - Weight 0 only closes the ready bit. Queued entries drain in reload
       rounds.
     - bench ``test=config``, case L5
   * - B1
     - A 16.5 um payload channel needs 98% of its vertical tracks.
     - critical
     - Payload channels of at least 32 um, open to logic, and a 57.5 um gap
       between the payload pairs.
     - global-route runs (runs, payload floorplan): 4,951 overflow with
       closed channels and no gap, 70 with the gap; the first full pass
       routed globally with none
   * - B2
     - Ungated port registers arrive 37 ps before the mean of the gated
       ones, outside the port-register rule.
     - high
     - 25 ps budget against the mean at SS and FF, with ungated branches
       padded by one gate delay.
     - clock trunk report (``make trunk-report``): +29.5 ps at SS and
       +21.9 ps at FF on the first clock tree, +18.5 ps and +15.9 ps on the
       clock-tree stage of 52cb7ea (runs, clock tree on the SS targets);
       the sign-off clocks check on a routed tree is in runs, second full
       pass
   * - B3
     - The 28 um logic band under the payload macros rests on 2.6% of area
       margin.
     - high
     - Outline from the trial netlist at 54%. The packer moves beside the
       payload macros if the band falls below 28 um.
     - first placement (runs, placement): band of 39.6 um under the
       payload macros
   * - B4
     - The pin-to-tap budget of 160 ps is about 45 ps short.
     - medium
     - Budgets of 205, 40 and 105 ps, gate clones per leaf, SLVT trunk
       buffers.
     - clock trunk report at SS: insertion 431.9 ps against 350 ps on the
       first full pass and 377.3 ps on the clock-tree stage of 52cb7ea,
       whose trunk reaches the gates at 201 to 210 ps; the regional trees
       take 112 to 130 ps against 105, so still open (runs, clock tree on
       the SS targets)
   * - R1
     - A younger posted TLP with IDO is picked first and the count-based
       plan lets a read pass an older posted write.
     - high
     - Masks of older posted slots cleared by slot, which replace the counts.
     - bench ``test=ordering``, case R1; ordering model
   * - R2
     - A second beat is refused for ever once its first beat took the last
       reserved granules, or after weight 0 is written between the beats.
     - high
     - Between the beats the pending queue's ready bit depends only on the
       ingress register.
     - bench ``test=backpressure``, case R2
   * - R3
     - Small TLPs starve a 256-byte TLP of partner credits for ever.
     - high
     - Credit hold for the queue a hold pointer reached (see M2).
     - bench ``test=credits``, case R3; pick pipeline models (see M2 for
       weight 0)
   * - R4
     - Infinite credits can't be expressed and read as none.
     - high
     - Infinite flags with ``init``.
     - bench ``test=credits``, case R4
   * - R5
     - Posted TLPs of different functions are picked only every second
       cycle.
     - medium
     - The one-blocker ordering bypass in the pick cycle.
     - bench ``test=workload``, case R5
   * - R6
     - A core reset between the two beats leaves an orphan second beat.
     - medium
     - After a core reset each queue discards beats with ``first`` = 0.
     - bench ``test=reset_core``, case R6
   * - M1
     - Two backlogged queues of weight 1 around a queue set to weight 0:
       every reload scan starts from the same last pick, so the same queue
       wins every reload pick and the weight-0 queue waits for ever.
     - high
     - Reload cycles rotate from their own pointer, the winner of the last
       reload pick.
     - pick pipeline models; bench ``test=backpressure``, round-robin order
       case (the expected order follows both pointers)
   * - M2
     - A weight-0 queue that lacks credits never comes first in the hold
       scan, so small TLPs of its channel keep taking the returned credits.
     - high
     - A hold pointer that visits the queues in turn and stays on a queue
       while its candidate waits (packer and tag stalls aside), holding its
       channel while it lacks credits. The same change ends two more loops
       the model found: a small TLP short of credits only in the
       conservative form took the hold every other cycle, and a pointer that
       moved on at every packer stall never held for the large TLP.
     - pick pipeline models; bench ``test=credits``, case R3W0; the stall
       and tag-wait loops: ``test=backpressure``, case H1, and
       ``test=tags``, case H2
   * - M3
     - A pick on the edge that takes ``lnk_fc_init`` is debited on the edge
       where the init overwrites the counters, so its debit is lost.
     - high
     - That pick is debited from the initial values.
     - bench ``test=credits``, case M3
   * - X1
     - The tracker banks wrote address 0 while the core reset was held, so
       not every region was idle through reset.
     - low
     - The sweep writes only after reset.
     - ``make reset-xcheck``
   * - X2
     - An ``apb_presetn`` pulse of one or two APB cycles leaves the
       handshake's synchronizers unknown in simulation, and the core never
       runs.
     - low
     - The integration note asks for at least 4 ``clk_apb`` cycles.
     - ``make reset-xcheck`` (short-reset case of its self-test)
   * - S1
     - No run clocks the APB registers from ``scan_clk``, so a fault in the
       scan side of either clock root goes unseen.
     - low
     - The bench drives APB on ``scan_clk`` in scan mode and checks that
       nothing moves on the stopped functional clock.
     - bench ``test=reset_apb``, case S1
   * - S30
     - A mutant that inverts one function's term of an entry's ordering check survived
       every run, because the single-blocker bypass was never exercised
       with an older posted TLP of a third function.
     - low
     - A case in which the bypass would let a write pass an older posted
       write of another function.
     - bench ``test=reset_core``, case S30
   * - T1
     - For timing, the ingress register now loads in every cycle in which
       it is free and a queue is ready, offered beat or not, and the flit
       accumulator's shifter takes its selects from 13 copies of
       ``position``. A load without a transfer could reach a header or
       granule write, or a copy could differ from ``position``.
     - high
     - No fault was found. An extra load is never read, because
       ``ingress_remaining`` and ``ingress_header_due`` stay low until the
       next transfer, which loads the register in both versions. Every
       copy is loaded exactly as ``position`` is. The review ran the old
       and new RTL side by side on identical random stimulus (26 runs,
       156,000 cycles, FUNCTIONS 4 and 8, idle bus held, random or
       unknown) and compared every output and macro write, and proved by
       induction that each copy equals ``position`` and that the old and
       new accumulators are equivalent. With random data on an idle bus
       the ingress register toggled 2.2 to 2.4 times as often. Gate-level
       and scan behaviour were not part of the review.
     - bench ``test=workload`` and ``test=latency``; ``make rtl-lockstep``
