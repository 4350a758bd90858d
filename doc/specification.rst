Hiiaka-VCS specification
========================

Hiiaka-VCS is the transmit virtual channel and unordered I/O scheduler of a
memory-expansion device's x4 PCIe 6 and CXL 3 port. It takes TLPs from the
device fabric into 16 queues, picks one queue head per cycle by weighted
round robin under PCIe ordering and the partner's flow-control credits, packs
the picked TLPs into flits for the link layer, and retires the completions
that come back for its own requests. It is one flat block, ``hiiaka_vcs``,
in ASAP7 at 1.25 ns (SS, 0.63 V, 100 C), with ten SRAM macros.

The ports, registers and header fields are in the interface note. This note
is the plan that the RTL, the reference model, the testbench and the flow
are built from.

Sizing
------

The sizing parameter is ``FUNCTIONS``, built at 4. It is 4, 6 or 8, as the
header store holds 8 functions and each weight register holds two functions'
queues. Each function has four
queues (posted, non-posted and completion in the ordered channel, and the
unordered channel), so there are 16 queues, numbered ``4 * function +
channel``. Figures below are at ``FUNCTIONS`` = 4 unless they say
otherwise.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - queue entries
     - 4 per queue, 64 in all
     - header store address ``{function, channel, slot}``; 64 of its 128
       words are used
   * - payload granules
     - 128 of 64 bytes
     - four 64x256 macros, two halves of 512 bits
   * - largest payload
     - 256 bytes, 4 granules, 64 DW
     - two 1,024-bit beats
   * - granule reserve
     - 12 per channel, 48 in all
     - three largest payloads in flight each; 16 granules are shared, so
       claims stay within 64
   * - tags
     - 1,024
     - four 256-word tracker banks, bank = ``tag[1:0]``
   * - packer slots
     - 8
     - pick to last granule read is at most 5 cycles at full rate, plus 3
       for the conservative credit rule
   * - completion skid
     - 4 entries
     - one registered ``lnk_rxc_ready`` cycle, one bank wait and two spare

The header store needs 16 entries per function, so the two 128x64 macros
hold at most 8 functions and the tracker word has room for 3 function bits.
``FUNCTIONS`` can therefore be 4, 6 or 8, and the value whose trial netlist
lands nearest the planned 50,000 cells is built. The
trial synthesis gave 127,086 cells (20,577 flops) at 8 and 94,213 cells
(15,078 flops) at 4, so ``FUNCTIONS`` is 4. The parts that do not scale
with it (the flit packer, the tag allocator and the payload buffer) hold
most of the cells. The runs record the synthesis.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Region
     - Job
   * - ``queue_manager``
     - QM
     - ``fab_tx`` ingress register, ready bits, header writes, payload
       granule pool and reserve, per-entry granule lists
   * - ``scheduler``
     - SC
     - per-entry ordering masks, eligibility, weighted round robin, partner
       and packer credits, credit hold, the pick register
   * - ``tag_allocator``
     - SC
     - free-tag bitmap, four prefetched tags, tags in use
   * - ``flit_packer``
     - PK
     - header and granule reads, reorder buffer, two alignment stages, flit
       accumulator, ``lnk_flit`` beat register, tracker allocations
   * - ``tracker_bank`` x4
     - TB0 to TB3
     - one 256x34 bank each, allocation queue, completion read and update,
       free marks, sweep
   * - ``completion_merge``
     - ungated
     - ``lnk_rxc`` skid buffer, in-order issue to the banks, held words,
       result FIFO, ``fab_rxc`` output register
   * - ``apb_registers``
     - ``clk_apb``
     - registers of the interface note
   * - ``config_sync``
     - both
     - configuration image to ``clk_core``, status snapshot back
   * - ``clock_root``, ``region_gate``, ``sync_cell``
     - 
     - the root muxes, the region clock gates and the synchronizers, the
       only places where kit cells are instantiated
   * - ``sram_header``, ``sram_payload``, ``sram_tracker``
     - 
     - SRAM wrappers, the only places where macros are instantiated

The top level ``hiiaka_vcs`` holds the reset synchronizer, one reset
register and one enable register per region, the register of the payload
half read last and the ``lnk_fc`` port register, and wires the units together.

Main paths
----------

Cycles are counted in ``clk_core`` edges. Edge 0 is the edge on which a
transfer happens at a port.

Ingress, pick and flit, without contention, for a TLP of one beat and at
most one granule:

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - 0
     - ``fab_tx`` beat taken into the ingress register
   * - 1
     - header written to the header store; first granule written to a
       payload half; enqueue event registered in the scheduler
   * - 2
     - last granule of a one-granule TLP already written; eligibility of the
       head registered
   * - 3
     - pick register loaded (the pick is cycle 3)
   * - 4
     - packer slot loaded; header read and first granule read issued
   * - 5
     - read data registered in the reorder buffer
   * - 6
     - alignment stage 1 (chunk of header and granule DWs)
   * - 7
     - alignment stage 2 (chunk written into the flit accumulator)
   * - 8
     - beat register loaded
   * - 9
     - earliest ``lnk_flit`` transfer of the beat

A lone TLP of one chunk (at most 20 DW) has the rest of its flit filled
with NOPs at edge 7, so its beat leaves at edge 9. The pick-to-flit figure
is the number of edges from the pick edge to the ``lnk_flit`` transfer of
the beat that holds the TLP's first byte, at most 7 by the specification.
A TLP whose entry is complete on edge ``w`` (its last granule written, or
its header for a TLP without payload) is picked on edge ``w + 2`` at the
earliest. From the edge after the pick the packer reads one granule per
edge, first granule first, and beat 0 leaves once DW 0 to 29 of the flit
are written, so a TLP of two or more granules waits for its second chunk.
Lone TLPs, with every port ready:

.. list-table::
   :header-rows: 1

   * - Payload
     - Beats taken
     - Complete
     - Pick
     - Beat 0 sent
     - Pick to flit
   * - none, 1 to 16 DW
     - 0
     - 1
     - 3
     - 9
     - 6
   * - 17 to 32 DW
     - 0
     - 2
     - 4
     - 11
     - 7
   * - 33 to 48 DW
     - 0, 2
     - 3
     - 5
     - 12
     - 7
   * - 49 to 64 DW
     - 0, 2
     - 4
     - 6
     - 13
     - 7

Completion, south to north, with room in the bank:

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - 0
     - ``lnk_rxc`` header taken into the skid buffer
   * - 1
     - issue register loaded from the skid head; the bank's enable register
       set
   * - 2
     - bank read
   * - 3
     - update register loaded from the word read, or from a waiting write
       of the index (new remaining count, lower address, checks)
   * - 4
     - free mark into the bank or held word into the merge; result into the
       result FIFO and the ``fab_rxc`` register
   * - 5
     - ``fab_rxc`` transfer

The completion figure is the number of edges from the ``lnk_rxc`` transfer
to the ``fab_rxc`` transfer, 5 here against at most 6 by the specification.

Memories
--------

Header store
~~~~~~~~~~~~

Two ``fakeregfile_128x64`` two-port macros hold header bits [63:0] and
[127:64] at address ``{function, channel, slot}``. The queue manager writes
through the write port on the QM clock, and the packer reads through the
read port on the PK clock. An entry stays allocated from its first beat
until the packer has read its header, so a header is never overwritten
before it is read.

Payload buffer
~~~~~~~~~~~~~~

Four ``fakeram7_64x256`` single-port macros form two halves: macros 0 and 1
are half 0, macros 2 and 3 are half 1, and a 64-byte granule is one address
of a half. Granule ``g`` is ``{half, index}``, 7 bits. Each half keeps a
free list of its 64 granules, and a write takes the lowest free index of
its half. The packer returns a granule to its half's free list on the edge
after its read.

In each cycle the packer chooses the half it reads and the ingress writes
the other one. Each macro does at most one access per cycle, and in every
cycle one granule can be written and one read, whatever the TLP sizes. The
halves are chosen as follows:

- The packer reads the oldest granule it may read (see Flit packer) from
  either half.
- The ingress writes the oldest unwritten granule of the ingress register
  into the half that is not read in that cycle.
- In a cycle without a read, it writes the half with more free granules,
  or half 0 when both have as many.

Both halves are enabled while a granule waits, so that the macro enables do
not wait for the packer's choice. A half that is then neither read nor
written does a read that nothing takes.

Granules are claimed for a whole TLP when its first beat is taken, by
channel. Each channel has a reserve of 12 granules, and 16 more are
shared. A claim of ``n`` granules by channel ``c`` is allowed when the
granules in use beyond each channel's reserve stay within the shared
ones::

    sum over c' != c of max(used[c'] - 12, 0) + max(used[c] + n - 12, 0) <= 16

The ready rule asks for ``n`` = 4. The physical granules are taken at the
write, and a granule's claim ends on the edge that returns it to the free
list.

A channel whose heads can't be picked (no partner credits, every tag in
use) keeps what it has claimed, up to its reserve and the shared
granules. Every other channel still has its own 12, which keep three
largest TLPs in flight, so its payload flows at 64 bytes a cycle.
A reserve of 4 would leave them one TLP per claim-to-release round
trip. A channel alone can hold 28 granules, which keeps the queues
of one channel backlogged for weighted round robin under link
backpressure. A reserve of 16 and none shared left four queues of one
channel without enough TLPs for their weighted shares, and a reserve of
14 with 8 shared lost a granule's worth of input after a link stall.

Every granule that is written and not yet returned, or waiting to be
written, is claimed, and claims stay within 4 x 12 reserved and 16 shared
granules, 64 in all. So while a granule waits in the ingress register, at
most 63 are in use and each half has a free granule. The packer reads any
granule of either half, and the write never waits.

We keep the claims to one half's worth because of throughput. At full load
a granule is read and another written in every cycle, so the write always
goes to the half not read, and nothing steers the fill of the halves. With
claims up to the whole pool, a backlog after a link stall fills one half
while the packer's next granule lies in the other, and that read must
wait.

Tracker banks
~~~~~~~~~~~~~

Four ``fakeram7_256x34`` single-port macros. Bank ``b`` holds tags with
``tag[1:0] = b`` at index ``tag[9:2]``. A word is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [33]
     - even parity over bits [32:0]
   * - [32:30]
     - function
   * - [29:17]
     - remaining byte count; 0 marks a free entry
   * - [16:10]
     - expected lower address
   * - [9:0]
     - fabric tag

After every core reset the four banks are swept to all zeros in 256 cycles,
one index per cycle in every bank, with ``lnk_rxc_ready`` and every
``fab_tx_ready`` bit low.

Each tag costs its bank three accesses: the allocation write, the read of
each completion and that completion's write. At one pick and one completion
per cycle a bank is therefore busy on three edges in four, and the
completions of a burst can land in one bank. Reads go first and the writes
wait:

- A completion issued to a bank is read on the next edge. Nothing else
  uses that edge.
- An allocation waits in the bank's allocation queue of three entries and
  is written on the first edge without a read.
- A completion that ends its request, normally or by an error, leaves a
  free mark of its index, whose word is written to all zeros. A bank keeps
  up to 8 marks and writes one on an edge with no read, no allocation and
  no held word.
- A completion that leaves part of its request has its new word held in
  the merge, which keeps 5 held words for all four banks. On each edge the
  merge offers the first held word whose bank has no read and no
  allocation, and that bank writes it.
- A discarded completion writes nothing.

Only one completion is updated per cycle, so a few held words serve every
bank. The marks are kept per bank because the completions that end their
requests are the common case and drain one per bank edge.

A bank registers whether it has room for the marks of one more completion
or of two (``room_for_one``, ``room_for_two``). Its marks after this edge,
every completion it has read or will read whose mark is not yet in, and the
new ones must stay at most 8. The merge uses ``room_for_two`` when its issue
register already holds a completion for the bank. The merge also issues only
while the held words after the last edge, the completions in its read and
issue stages, one it may issue in this cycle and the new one stay at most 5.
Each read can only add marks and held words, and a bank that has no room
reads nothing, so its writes can't starve.

The writes of one index keep their order:

- An allocation removes the mark of its index when it arrives, because the
  entry stops being free.
- A mark or held word replaces the held word of its tag.
- The mark or held word of a completion is never older than an allocation
  of its index that is still waiting, so the allocation queue goes first.
- When an allocation and the mark or held word of its index arrive on one
  edge, the allocation is kept and the other is dropped. Only an unexpected
  completion could meet its tag's new allocation, and it writes nothing.

A completion sees every write that comes before it, from the first of these
places that has one:

- the update register, when the read on the edge before was of the same
  index and was not discarded, because that result is not yet written
  anywhere,
- on its read edge, the update register, a mark of the index (a free entry),
  a held word of the tag, or the younger allocation of the index, in that
  order,
- otherwise the word read from the SRAM.

A mark is younger than any held word or allocation of its index, and a held
word is younger than any allocation of its index, so the first match is the
latest write. An allocation that arrives on the read edge counts for later
reads only. Its request has not been sent yet, so that completion is
unexpected and finds the entry free. A discarded completion does not forward
its word, so a completion right behind it finds an allocation that arrived
on the first one's read edge.

In the bench's tagged window (every non-posted and unordered queue full of
reads, answered 20 to 60 cycles after they leave), picks run at one a cycle
and the tags in use stay at 50, peak 55, so the banks take completions as
fast as they come.

The banks are single-port, so a read edge and a write edge never coincide
in one bank. The SRAM wrappers hold chip enable and write enable low while
``scan_mode`` is 1, so scan shift never writes an SRAM.

Queue manager
-------------

The ingress register takes a beat on each ``fab_tx`` transfer. It holds the
header, the 1,024 data bits and the number of granules of the beat still to
be written. While it holds one, a granule leaves it in every cycle, into the
half that the packer does not read (see Payload buffer).

``fab_tx_ready[q]`` is registered. In cycle ``k`` the queue manager computes
the value shown in cycle ``k+1`` from its registered state and the transfer
that happens at edge ``k``, if any, including that transfer's granule count
from ``fab_tx_header`` and ``fab_tx_first``. Outside a TLP, bit ``q`` is 1
when the core is running, queue ``q``'s weight is not 0, the queue has a
free entry after edge ``k``, the granule rule allows 4 more for its channel
after edge ``k``, and at most one granule of the ingress register is left
to write after edge ``k``, so that the write of cycle ``k+1`` empties it.
Between the two beats of a TLP only the pending queue's bit can be 1, and it
depends only on the ingress register.

When the first beat of a TLP is taken, the queue manager allocates the
queue's tail entry and claims the TLP's granules. In the next cycle it
writes the header and, from the ingress register, presents the enqueue
event that the scheduler takes on the same edge, with the
queue, the slot, the data credits the TLP needs (``ceil(length / 4)``, 0
without payload), and the RO and IDO bits. An entry is complete when all its
granules are written. A TLP without payload is complete when its header is
written. The entry's granule list (up to four 7-bit granules) stays in the
queue manager for the packer.

After a core reset the ingress expects a first beat in every queue, and a
beat with ``first`` = 0 is taken (its ready bit is 1) and dropped without
claiming anything. This covers a second beat whose first beat was lost in
the reset.

Scheduler
---------

The pick loop
~~~~~~~~~~~~~

The loop runs from the registered eligibility through a 16-way rotating
priority to the pick register, and from the pick through the debit into the
credit counters. The design keeps only a two-way select, a small bypass term, the
priority and the debit inside the cycle. Everything else is computed a cycle
early from registered state.

For each queue the scheduler computes, one cycle ahead, two candidates: the
head entry and the entry behind it. In the pick cycle the last pick selects
which one stands (the entry behind the head if the queue itself was picked
last). A queue can therefore be picked in consecutive cycles.

A candidate is eligible when all of the following hold:

- it is present and complete,
- the ordering rule passes (below),
- the partner has the credits (below),
- the packer has a free slot (below),
- for a non-posted or unordered request, a prefetched tag is available and
  fewer than two allocations are on their way to that tag's bank,
- its channel is not held for another queue (credit hold, below),
- its channel had no ``lnk_fc_init`` in the last two cycles.

Weighted round robin
~~~~~~~~~~~~~~~~~~~~

Each queue has a weight counter, loaded from its weight. Eligible queues
with a count above 0 go first, in rotating order starting after the last
picked queue. When some queue is eligible but none with a count above 0,
all eligible queues compete in rotating order starting after the queue
that won the last such reload pick, and every counter reloads from its
weight on the edge of that pick. The reload pointer is separate from the
pick pointer because a round of two picks would otherwise start every
reload scan from the same queue and could pass over a queue whose count is
0 for ever. With its own pointer, a queue that is eligible in every reload
cycle wins one within 16 of them. A cycle with no eligible
queue reloads nothing. A pick in the first group decrements the picked
queue's counter. A pick in the second group opens the new round, so its
queue reloads to its weight minus 1 (0 for weight 0) and every other queue
to its weight. Each backlogged queue then takes exactly its weight in
picks per round.
After reset every weight is 1, every counter is 1, and both first scans
begin with queue 0.

A queue with weight 0 takes no new TLPs, because its ready bit is 0. Its
counter reloads to 0, so the entries it already holds leave in reload
cycles. A reload cycle comes at least once in every 15 x 16 picks of other
queues, and the queue wins one of 16 reload cycles in which it is
eligible, so no entry waits for ever.

Ordering
~~~~~~~~

Ordering in the ordered channel is held port-wide, as PCIe requires within
one traffic class. Each entry of the posted, non-posted and completion
queues carries a mask of the 16 posted slots (``{function, slot}``). At
enqueue the mask is the set of posted slots that are occupied, that is,
taken and not yet picked, not counting the entry itself. When a posted TLP
is picked its slot bit is cleared in every mask. A mask can only lose bits,
so it never wraps, and a bit is cleared only when the TLP it stands for
leaves.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Waits for
   * - posted, RO = 1
     - nothing
   * - posted, IDO = 1
     - older posted TLPs of its own function
   * - posted
     - all older posted TLPs
   * - non-posted, IDO = 1
     - older posted TLPs of its own function
   * - non-posted
     - all older posted TLPs (RO does not let a read pass a write)
   * - completion, RO = 1
     - nothing
   * - completion, IDO = 1
     - older posted TLPs of its own function
   * - completion
     - all older posted TLPs
   * - unordered
     - nothing

With RO and IDO both set on a posted TLP or a completion, RO applies. On
a non-posted request RO has no effect, so IDO applies. Unordered TLPs
ignore both bits. Posted TLPs never wait for the other
two channels, and TLPs of one queue leave in order. Weighted round robin
reorders only what the table leaves free.

The ordering check for a candidate is computed a cycle early from its mask
with the last pick's slot already cleared. In the pick cycle one bypass term
is added, so that a TLP blocked only by the posted TLP picked in the cycle
before becomes eligible at once: the early computation also gives, for a
mask with exactly one relevant bit, the posted queue that bit belongs to.
That slot must be its queue's head, because every older posted TLP of that
queue is in the mask too. In the pick cycle the candidate passes if that
posted queue was the last pick. Posted TLPs of different functions can so
leave on consecutive cycles.

Partner credits
~~~~~~~~~~~~~~~

There is a header counter (12 bits) and a data counter (16 bits) for each of
the four channels, and an infinite flag for each. An ``lnk_fc`` update is
taken into the port register and applied on the next edge. A credit update
with ``init`` replaces the counters and flags of its channel. A pick of
that channel made on the edge that took the ``init`` into the port
register is debited from the initial values, under the new flags, so that
no debit is lost. PCIe has the partner advertise at least one header and
the largest payload at initialization, so this can't underflow. Otherwise it
adds. A pick debits one header credit and ``ceil(length / 4)`` data credits
of its channel, unless the type is infinite. A return and a debit on the
same edge both apply.

Sufficiency is computed a cycle early from the registered counters, in two
forms: exact (the counter covers the need) and conservative (the counter
covers the need plus the largest debit of that type, 1 header or 16 data
credits). In the pick cycle the conservative form stands for a channel that
was picked in the cycle before, and the exact one otherwise. Returns only
add, so the conservative form never overdraws, and after a cycle with no
pick of a channel the exact form stands again, so no pool size can
deadlock.

Credit hold
~~~~~~~~~~~

Small TLPs could otherwise starve a large one for ever: each returned credit
would go to another small TLP, and the large one would never see enough. So
a hold pointer visits the 16 queues in turn. It stays on a queue while the
queue's candidate is waiting, that is, present, complete, passed by the
ordering rule, in a channel without a recent ``init`` and not held out for
another queue. Packer slots and tags don't count here. While the waiting
candidate lacks partner credits (in the exact or conservative form of that
cycle), the queue's channel is held for it: no other queue of the channel
is eligible, and other channels go on. The pointer moves to the next queue,
and any hold ends, when its queue is picked, when its candidate is not
waiting, or at an ``init`` of its channel. The pointer stands still while
no entry is present. The hold is registered, so it takes effect in the
next cycle.

The pointer is what makes the hold fair, and the pipeline model found a
loop in each earlier form. Held for the first starving queue of the pick
rotation, the hold went every other cycle to a small TLP short of credits
only in the conservative form right after its own pick, and a weight-0
queue never came first. A pointer that moved on whenever its candidate was
not eligible was moved past the large TLP by every packer stall or tag
wait. With the pointer as above, a waiting queue is reached once each queue
before it has been picked or stopped waiting, and from then on the
returned credits of its channel are kept for it.

Packer credits
~~~~~~~~~~~~~~

The packer has 8 slots. A pick takes one and the packer returns it when it
has read the TLP's header and the last of its granules to be read. The check uses the same rule as
the partner credits: at least 1 slot, or at least 2 if there was a pick in
the cycle before. Link backpressure therefore stops the picks before the
packer overflows.

Tags
~~~~

Every non-posted TLP and every unordered TLP, read or write, is a tagged
request. The tag allocator keeps a 1,024-bit free map and up to four
prefetched tags, taken in rotating bank order so that consecutive requests
use different banks while more than one bank has a free tag. It searches one bank a cycle and can prefetch one tag a
cycle. A non-posted or unordered candidate needs a prefetched tag after the
last pick: at least one, or at least two if the last pick took one. Fewer
than three allocations may be on their way to the tag's bank, counting the
one in the pick register. An allocation counts from its pick until its bank
writes it into the SRAM, so the allocation queue of three always has room
for it. A released tag returns to the free map on the edge after the completion that frees it.

Stalls and bypasses
~~~~~~~~~~~~~~~~~~~

These are the only ones. Each is in one of the pipeline models.

- the conservative partner-credit, packer-slot and tag forms after a pick,
- the credit hold,
- two cycles without picks of a channel after its ``init``,
- the entry-behind-head candidate after a pick of the same queue,
- the ordering bypass for the posted TLP picked in the cycle before.

Flit packer
-----------

The packer takes each pick into one of its 8 slots, in pick order, with the
queue, slot, tag and the entry's granule list from the queue manager.
It reads each TLP's header from the header store and its granules from the
payload halves. It sends TLPs in pick order.

Granules are numbered in pick order, and their data go to a four-entry
reorder buffer whose entry for a granule is its number modulo 4. The window
is the four granules from the next one to be aligned, so no two of them
share an entry. In each cycle the packer reads the oldest unread granule of
the window, from either half, a granule of the pick register included, so
a granule is read in every cycle in which the window has an unread one. The
alignment stages take the granules out in pick order.

Headers are read in pick order into an eight-entry buffer, one entry per
slot, ahead of the alignment. A queue entry stays allocated until its header
is read, so a shallower buffer would hold entries of backlogged queues and
upset the weights under link backpressure.

Alignment stage 1 forms a chunk of at most 20 DW: a TLP's header (3 or 4 DW,
with the block's tag written into DW1 [9:0] for a non-posted or unordered
request) followed by its first granule, or a later granule alone, with the
last granule cut to the TLP's length. Stage 2 shifts the chunk to the
accumulator's write position and writes it into the 59-DW flit accumulator,
carrying what does not fit into the next flit. When no other TLP is in the
packer (no other slot in use, nothing else in the reorder buffer or stage 1)
and a flit has begun, stage 2 fills the rest of the flit with zero DWs, which
are NOP TLPs, on the same edge as it writes its chunk, or on the next edge
where it has nothing to write. Where the chunk overflows into the next flit,
or the DWs to fill still belong to a beat that has not left, the fill waits
for the next free edge.

The beat register takes beat 0 (bytes 0 to 117) once DW 0 to 29 of the flit
are written, and beat 1 once all 59 are written and beat 0 has left. A
beat stays in the register until ``lnk_flit_ready``. The accumulator does
not overwrite DWs of a beat that has not yet been taken.

For each non-posted or unordered request, the packer sends the tracker bank
of its tag an allocation: index ``tag[9:2]``, function, remaining count
``4 * length`` (4,096 for length 0), expected lower address and the fabric
tag, from the header it read.

Completions
-----------

The completion merge takes ``lnk_rxc`` headers into a 4-entry skid buffer
and issues them in order, one per cycle at most, to the bank of their tag,
when the bank has room for it (Tracker banks). A completion that waits for
its bank holds up the ones behind it, so completions stay in order. The
merge issues only when the result FIFO has room for every completion in
flight. ``lnk_rxc_ready`` is registered and is 1 when the skid buffer will
have a free entry in the next cycle. Each bank reads the entry, checks
parity, and computes the outcome of the interface note. The update register
holds the new word. On the next edge it leaves a free mark in the bank, a
held word in the merge, or nothing. The result (function, fabric tag, last, error, or discard)
goes to the merge, which sends it north with the header and its tag field
replaced. A completion that ends a request releases its tag to the tag
allocator.

Resets
------

``rst_core_n`` is synchronized in two stages (``sync_cell``) and then
registered once per region, so every region leaves reset on the same edge.
Every flop in the core domain has a synchronous reset or needs none. After a
core reset:

- the queues, the payload pool, the packer, the credit counters (0, finite)
  and the holds are empty, the weight counters are 1 and every tag is free,
- the banks are swept in 256 cycles,
- ``fab_tx_ready``, ``lnk_rxc_ready``, ``lnk_flit_valid`` and
  ``fab_rxc_valid`` are 0 until the sweep is done and the first
  configuration image has been loaded,
- beats with ``first`` = 0 are discarded until a first beat arrives.

A core reset also resets the link layer, so the partner's credits arrive
again by ``init`` and no completion for an earlier request arrives.

``apb_presetn`` resets the APB registers and the APB side of
``config_sync``. A core that is running keeps running with the image it
holds until the next image (now the reset values) arrives after the
release. The core loads no image while it sees ``apb_presetn`` low, so a
core that leaves its own reset during an APB reset starts only with the
first image sent after the release. APB accesses are answered from the
first cycle after the reset.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Both handshakes are started from the APB side, so a core reset never
disturbs one in flight, and ``clk_core`` must be faster than ``clk_apb``.
The APB side holds an image of the 64 weight bits, copied from the
registers when a handshake starts, and stable until it is acknowledged. It
toggles a request, which reaches the core through a two-stage
``sync_cell``. The core loads the image into its weight register on the
synchronized toggle and toggles the acknowledge, which returns the same way.
The APB side starts a new handshake as soon as the last one is acknowledged,
so the core's copy equals the registers within two handshakes of a write,
after either reset too. ``STATUS.image_current`` is 1 when the image of the
last acknowledged handshake and the image in flight both equal the
registers. The comparison is made on the registers as they are, so a read
whose setup phase follows a write that changes a weight returns 0.

An APB reset must not look like a handshake to the core, whose side has
no reset. The APB side registers the reset and sends it to the core through
a ``sync_cell``. It clears both requests on the second edge of the reset,
one ``clk_apb`` cycle after the registered reset changes, and after the
release starts nothing until both acknowledges have read 0 for four APB
cycles. The core takes each request through one register more than the
reset. While it sees the reset, and for two cycles after it sees it end,
the acknowledges follow the requests with no load and no snapshot. With
``clk_core`` the faster clock and both paths bounded to one core period,
the core sees the reset no later than any request edge that the reset
makes, and has followed that edge long before it loads again. Until
``clk_apb`` runs nothing on the APB side changes, so the values its flops
take at power-up make no request edge.

The status snapshot (running, tags in use, error events since the last
snapshot and the last discarded tag) crosses the other way with the same
handshake. The APB side ORs the events into ``ERROR``. Events that happen
shortly before or while ``apb_presetn`` is low may be reported after it
rises or lost. Events that no snapshot has taken when a core reset begins
are lost.

Clocking
--------

Trunk
~~~~~

``clock_root`` selects ``clk_core`` or ``scan_clk`` at the root (an AO22 and
an inverter, since the kit has no two-input mux) and a second copy selects
``clk_apb`` or ``scan_clk`` at the APB root. The trunk runs from the
``clk_core`` pin in the middle of the north edge down a macro channel to the
logic band, and along the strip as a balanced one-dimensional H-tree of
three levels on M6 and M7 with a double-spacing rule at the minimum width.
Its eight leaves are all 7W/16 of wire from the root, where W is the
strip's width. The plan's double width is not drawn: the kit's rules forbid
a wire width that is an even multiple of the minimum on M4 to M7 (M4.W.3 to
M7.W.3) and any bend in a wide M4 or M5 wire (M4.AUX.3, M5.AUX.3), and the
routed double-width trunk broke them at 22 places.

The APB tree is padded at its root so that its sinks arrive at about the
core taps' mean. In shift mode ``scan_clk`` clocks both trees, and the
configuration image, the sync inputs and the APB read data are then timed
between them on one clock.

Each region's gate stands at the leaf nearest the region's centroid. A
region that covers more than one leaf gets a clone of its gate at each leaf
it covers, all driven by the region's one enable register. A leaf with no
gate is pruned. Below the gates the clock tree tool builds the regional
trees on the tap nets only. Macro clock pins hang on the register trees:
the header store's write clock on QM, its read clock on PK, each tracker
bank on its TB region, and the payload macros on the ungated tree.

.. list-table::
   :header-rows: 1

   * - Budget, SS
     - Target
   * - pin to tap, including the scan mux
     - 205 ps
   * - region gate
     - 40 ps
   * - regional tree, at most 25 um of reach
     - 105 ps
   * - insertion at any flop or macro clock pin
     - 350 ps at most
   * - skew across all regions
     - 80 ps at most
   * - port registers against their mean arrival, SS and FF
     - within 25 ps

Trunk buffers may be SLVT. Ungated branches to port registers are padded by
one gate delay so that every port register lands within 25 ps of the mean.

Measured trunk
~~~~~~~~~~~~~~

The table below is generated from the project's trunk report of the routed
block (``make trunk-report``, then ``make trunk-table``). Every region
meets the 350 ps insertion bound and the 80 ps skew bound at both corners.
The port registers' aim of 25 ps is missed at SS by ``fc_data[7]``, an
ungated ``lnk_fc`` port register that arrives 34.9 ps before the mean; the
sign-off command's port-skew check, whose bar is 62.5 ps, passes (33.8 ps
at SS in the same run).

.. include:: trunk_measured.rst

Region gates and enables
~~~~~~~~~~~~~~~~~~~~~~~~

Each region gate is a kit ICG with its test enable on ``scan_en``. Its
enable comes from a register clocked by the trunk tap, one cycle ahead: the
register's value in cycle ``t`` decides whether the gate passes the edge at
the end of cycle ``t``. The register takes the region's reset (both the
synchronized reset and the region's reset register) ORed with the region's
wake term, so every gate is open for the whole reset.

A unit's ``wake`` output, computed in cycle ``t``, must be 1 whenever any
flop or SRAM of the region can change at the end of cycle ``t + 1``. It may
be 1 more often. Inputs that come from another region are covered by a
term that is known a cycle ahead:

.. list-table::
   :header-rows: 1

   * - Region
     - Wake when
   * - QM
     - the core is not running, any ``fab_tx_ready`` bit is or will be 1, a
       granule or header is waiting in the ingress register, a TLP is
       between its beats, any entry is allocated, any granule is claimed, a
       configuration image is about to load, or an event is pending
   * - SC
     - any entry is present, a packer slot is in use, an ``lnk_fc`` update
       arrives at the port, an enqueue is coming, a tag is being released
       or prefetched, a bank allocation is waiting, a hold is set, or an
       image is about to load
   * - PK
     - any entry is present in the scheduler, a packer slot is in use, or
       a beat or flit is in progress
   * - TB ``b``
     - the skid head will issue to bank ``b``, a completion is being read or
       updated in bank ``b``, an allocation is on its way to bank ``b``,
       arrives there or waits there, the bank holds a free mark, the merge
       holds a word for bank ``b``, or the sweep runs

The tightest enable path starts at the ``lnk_rxc`` skid flops, which are
ungated, decodes the bank and sets its enable register. It has about 880 ps
for the decode and up to 200 um of wire. Ungated flops are limited to the
enable registers, the reset registers, the synchronizers, the ``lnk_fc`` port
register, the register of the payload half read last, ``completion_merge`` and
``config_sync``'s core side, so at least 85% of the ``clk_core`` flops sit
behind a region gate.

Floorplan
---------

The outline is a 5:1 strip, the link layer to the south and the fabric to
the north, routed on M1 to M7. The outline is set from the trial netlist's
cell area at 54% utilization and fixed at RTL freeze. Every macro stands
along the north edge, flush with it, in mirrored pairs whose pin edges face
a shared channel. The macros' pins are on one side edge on M4, so
north-south nets cross the macros on M5 and M7 and turn into the channels.
A payload pair faces about 1,040 pins, so each payload channel is at least
32 um wide. The two payload pairs stand 57.5 um apart, and the payload
channels are open to logic, while the tracker and header channels keep
soft blockages. The gap gives the packer room at full height and the lower
layers for its east-west wiring, which the global router could not fit
over the macros when the pairs stood back to back with closed channels
(4,951 of overflow against 70, see the run records). Below the macros a
logic band of at least 28 um holds the trunk, the south port registers and
most logic.

The outline is fixed at the RTL freeze (commit 40aa8d7), sized from that
netlist at 54% utilization: 320 rows of 8,023 sites. The flow holds it
(``CORE_ROWS``, ``CORE_SITES``), since a later netlist sized anew comes
out a little different:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - core
     - 433.24
     - 86.40
     - 37,432
   * - die
     - 435.40
     - 90.72
     - 39,499

The floorplan stage removes the buffers that synthesis put in for fanout
before it measures the starting utilization, so the figure counts the
cells that placement starts from. The resizer buffers those nets after
global placement, where their wire loads are known.

.. list-table::
   :header-rows: 1

   * - Share of the strip from west
     - North band
     - South band
     - Pins
   * - first 5%
     - APB registers, synchronizers
     - reset and scan
     - APB, scan, resets, ``clk_apb``, ``scan_clk`` (west)
   * - next 15%
     - TB0 to TB3 macros, two pairs
     - tracker logic, ``lnk_rxc`` skid
     - ``fab_rxc_`` (north), ``lnk_rxc_`` (south)
   * - next 13%
     - scheduler
     - scheduler, tag allocator
     - ``lnk_fc_`` (south)
   * - next 8%
     - header macros
     - packer head
     - ``fab_tx_header`` and control (north)
   * - last 59%
     - payload macros, two pairs, two channels
     - packer
     - ``fab_tx_data`` (north), ``clk_core`` (north, middle),
       ``lnk_flit_`` (south)

``fab_tx_data`` bits are ordered along the north edge to match the payload
macros' bits, and ``lnk_flit_data`` along the south edge to match the
packer's byte lanes. If the outline leaves less than 28 um under the
payload macros, the packer moves beside them at the strip's full height.

Power grid
----------

M1 and M2 rails follow the rows. M5 and M6 straps cross the core, M5 also
over every macro to reach its M4 supply pins, and M7 straps carry the
block's supply pins. The limit is 2% static drop per rail, with 2.0 mW for
each 64x256 macro and 1.0 mW for each 128x64 or 256x34 macro (14 mW in all)
added to the workload's power.

Scan
----

About 16 chains of at most 700 flops are stitched by location after
placement. APB flops have their own chain, so no chain crosses between the
two clock trees, and no chain ends on a synchronizer's first stage. ASAP7's
``SDFHx1`` has only an inverted output, so the chains invert. In shift mode
``scan_mode`` and ``scan_en`` are 1, both roots pass ``scan_clk``, and every
region gate is forced on.

Vt
--

Flops and clock buffers are LVT. Logic starts from RVT and LVT. SLVT is used
only where timing repair needs it, on at most 32% of the cells.

What the SRAM figures rest on
-----------------------------

The three macros have typical-only Liberty views, so every timing figure
through them carries a 10% derate and is an estimate. Their behavioural
models are the project's own, with the LEF's pins.

Unit boundaries
---------------

Every core unit has ``clk`` (its region's clock), ``rst`` (its region's
synchronous reset, active high) and, where it is gated, a ``wake`` output as
defined under Clocking. ``Q`` is ``4 * FUNCTIONS``. Entry ``{queue, slot}``
is index ``4 * queue + slot``. Signals are named from the receiver's side
only where the table says so.

queue_manager
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``fab_tx_*``
     - in/out
     - 
     - the ports of the interface note
   * - ``running``
     - in
     - 1
     - the core is running
   * - ``weights``
     - in
     - 4Q
     - queue ``q``'s weight in ``[4q+3:4q]``
   * - ``image_load_soon``
     - in
     - 1
     - a configuration image loads on the next edge
   * - ``payload_read_enable``, ``payload_read_half``
     - in
     - 1, 1
     - the packer's granule read in this cycle and its half
   * - ``header_write_enable``, ``header_write_address``,
       ``header_write_data``
     - out
     - 1, 7, 128
     - header store write port, taken on this edge
   * - ``payload_write_enable``, ``payload_write_address``,
       ``payload_write_data``
     - out
     - 2, 12, 512
     - granule write, one enable and one 6-bit index per half, into the
       half the packer does not read, taken on this edge
   * - ``granule_waiting``
     - out
     - 1
     - from registers; a granule waits in the ingress register, so both
       halves are enabled
   * - ``enqueue_valid``, ``enqueue_queue``, ``enqueue_slot``,
       ``enqueue_credits``, ``enqueue_ro``, ``enqueue_ido``
     - out
     - 1, 5, 2, 5, 1, 1
     - decoded from the ingress register in the cycle after the first
       beat's transfer; the scheduler takes the entry on the edge that
       writes the header (edge 1)
   * - ``entry_complete``
     - out
     - 4Q
     - registered; every granule of the entry is written
   * - ``lookup_queue``, ``lookup_slot``
     - in
     - 5, 2
     - entry whose granule list the packer wants
   * - ``lookup_granules``, ``lookup_count``
     - out
     - 28, 3
     - combinational; granule ``i`` in ``[7i+6:7i]``, and how many
   * - ``slot_release_valid``, ``slot_release_queue``
     - in
     - 1, 5
     - the packer has read the header of that queue's oldest allocated
       entry, which is now free
   * - ``granule_release_valid``, ``granule_release``,
       ``granule_release_channel``
     - in
     - 1, 7, 2
     - the packer has read that granule, claimed by that channel
   * - ``fabric_protocol_event``
     - out
     - 1
     - registered pulse for ``ERROR.fabric_protocol``
   * - ``wake``
     - out
     - 1
     - 

scheduler
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``enqueue_*``, ``entry_complete``
     - in
     - 
     - from the queue manager
   * - ``fc_valid``, ``fc_init``, ``fc_channel``, ``fc_header``,
       ``fc_data``, ``fc_header_infinite``, ``fc_data_infinite``
     - in
     - 1, 1, 2, 12, 16, 1, 1
     - the ``lnk_fc`` port register
   * - ``fc_arriving``
     - in
     - 1
     - ``lnk_fc_valid`` at the port, for ``wake``
   * - ``weights``, ``running``, ``image_load_soon``
     - in
     - 
     - as for the queue manager
   * - ``packer_credit_return``
     - in
     - 2
     - slots the packer frees on this edge
   * - ``packer_busy``
     - in
     - 1
     - a packer slot is in use
   * - ``tag_count``, ``tag_head``, ``tag_second``
     - in
     - 3, 10, 10
     - prefetched tags from the tag allocator, head first
   * - ``alloc_taken``
     - in
     - 4
     - pulse: bank ``b`` writes an allocation into the SRAM on this edge
   * - ``release_soon``
     - in
     - 1
     - a completion in flight may release a tag, for ``wake``
   * - ``pick_valid``, ``pick_queue``, ``pick_slot``, ``pick_tag``,
       ``pick_tagged``
     - out
     - 1, 5, 2, 10, 1
     - the pick register; ``pick_tagged`` for non-posted and unordered
   * - ``bank_pending``
     - out
     - 4
     - registered; an allocation is on its way to bank ``b``
   * - ``any_present``
     - out
     - 1
     - registered; some entry is present
   * - ``wake``
     - out
     - 1
     - 

tag_allocator
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``consume``
     - in
     - 1
     - the pick register holds a tagged pick; the head tag is taken on this
       edge
   * - ``release_valid``, ``release_tag``
     - in
     - 1, 10
     - the tag is free again from this edge
   * - ``tag_count``, ``tag_head``, ``tag_second``
     - out
     - 3, 10, 10
     - registered
   * - ``tags_in_use``
     - out
     - 11
     - registered; tags that are neither free nor prefetched
   * - ``busy``
     - out
     - 1
     - the prefetch is not full and a free tag exists

flit_packer
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``pick_*``
     - in
     - 
     - the scheduler's pick register
   * - ``lookup_*``
     - out/in
     - 
     - granule list lookup in the queue manager
   * - ``header_read_enable``, ``header_read_address``
     - out
     - 1, 7
     - header store read, taken on this edge
   * - ``header_read_data``
     - in
     - 128
     - data of the header read on the last edge
   * - ``payload_read_enable``, ``payload_read_half``,
       ``payload_read_address``
     - out
     - 1, 1, 6
     - granule read, taken on this edge
   * - ``payload_read_data``
     - in
     - 512
     - data of the granule read on the last edge
   * - ``slot_release_*``, ``granule_release_*``
     - out
     - 
     - to the queue manager, registered pulses
   * - ``packer_credit_return``
     - out
     - 2
     - to the scheduler
   * - ``packer_busy``
     - out
     - 1
     - a slot is in use, or a chunk, flit or beat is in progress
   * - ``alloc_valid``, ``alloc_tag``, ``alloc_function``,
       ``alloc_remaining``, ``alloc_lower_address``, ``alloc_fabric_tag``
     - out
     - 1, 10, 3, 13, 7, 10
     - registered pulse to the tracker bank ``alloc_tag[1:0]``
   * - ``lnk_flit_*``
     - in/out
     - 
     - the ports of the interface note
   * - ``wake``
     - out
     - 1
     - 

tracker_bank
~~~~~~~~~~~~

Parameter ``BANK``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``scan_mode``
     - in
     - 1
     - to the SRAM wrapper
   * - ``alloc_valid``, ``alloc_index``, ``alloc_function``,
       ``alloc_remaining``, ``alloc_lower_address``, ``alloc_fabric_tag``
     - in
     - 1, 8, 3, 13, 7, 10
     - an allocation for this bank, taken into its allocation queue on this
       edge
   * - ``alloc_taken``
     - out
     - 1
     - the oldest allocation is written on this edge
   * - ``issue_valid``, ``issue_index``, ``issue_with_data``,
       ``issue_length``, ``issue_status_ok``, ``issue_lower_address``
     - in
     - 1, 8, 1, 10, 1, 7
     - the merge's issue register; read on this edge
   * - ``room_for_one``, ``room_for_two``
     - out
     - 1, 1
     - registered; the bank has room for the marks of one more completion,
       or of two
   * - ``held_hit``, ``held_word``
     - in
     - 1, 33
     - the merge's held word of the tag read on this edge
   * - ``held_slot``
     - out
     - 1
     - this edge has no sweep, no read and no allocation write
   * - ``held_write``, ``held_index``, ``held_write_word``
     - in
     - 1, 8, 33
     - write this held word on this edge
   * - ``result_valid``, ``result_discard``, ``result_last``,
       ``result_error``, ``result_function``, ``result_fabric_tag``,
       ``result_events``
     - out
     - 1, 1, 1, 1, 3, 10, 4
     - the update register, one cycle after the read edge; events are
       unexpected, parity, status and lower address
   * - ``result_hold``, ``result_word``
     - out
     - 1, 33
     - the update register leaves part of its request; its new word
   * - ``sweep_done``
     - out
     - 1
     - registered; the sweep has finished since the last reset
   * - ``wake_in``
     - in
     - 1
     - the top's term for issues and allocations coming to this bank
   * - ``wake``
     - out
     - 1
     - 

completion_merge
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``lnk_rxc_*``, ``fab_rxc_*``
     - in/out
     - 
     - the ports of the interface note
   * - ``running``
     - in
     - 1
     - 
   * - ``issue_valid``
     - out
     - 4
     - one-hot bank of the issue register
   * - ``issue_index``, ``issue_with_data``, ``issue_length``,
       ``issue_status_ok``, ``issue_lower_address``
     - out
     - 
     - shared by the banks
   * - ``room_for_one``, ``room_for_two``
     - in
     - 4, 4
     - bank ``b`` has room for the marks of one more completion, or of two
   * - ``held_hit``, ``held_word``
     - out
     - 1, 33
     - the held word of the tag in the issue register
   * - ``held_slot``
     - in
     - 4
     - bank ``b`` can write a held word on this edge
   * - ``held_write``, ``held_index``, ``held_write_word``
     - out
     - 4, 8, 33
     - the held word offered on this edge and its bank
   * - ``result_*``
     - in
     - 
     - from each bank
   * - ``release_valid``, ``release_tag``
     - out
     - 1, 10
     - registered; to the tag allocator
   * - ``release_soon``
     - out
     - 1
     - a completion is in flight
   * - ``bank_wake``
     - out
     - 4
     - the skid head will issue to bank ``b``, or a word is held for it
   * - ``error_events``, ``error_tag``
     - out
     - 4, 10
     - registered pulses and the tag of the last discarded completion

config_sync and apb_registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both take a parameter ``WEIGHT_BITS`` (``4 * Q``). Event bit order
everywhere is that of the ``ERROR`` register: [0] unexpected completion,
[1] tracker parity, [2] completion status, [3] lower address, [4] fabric
protocol.

.. list-table::
   :header-rows: 1

   * - Signal
     - Unit
     - Dir
     - Width
     - Meaning
   * - ``core_clock``, ``core_reset``
     - config_sync
     - in
     - 1, 1
     - ungated core clock and the top's reset register
   * - ``apb_clock``, ``apb_presetn``
     - config_sync
     - in
     - 1, 1
     - APB root clock and reset
   * - ``apb_weights``
     - config_sync
     - in
     - WEIGHT_BITS
     - the weight registers (APB domain)
   * - ``image_current``
     - config_sync
     - out
     - 1
     - APB domain, for ``STATUS``
   * - ``snapshot_valid``, ``snapshot_running``, ``snapshot_tags_in_use``,
       ``snapshot_events``, ``snapshot_error_tag``
     - config_sync
     - out
     - 1, 1, 11, 5, 10
     - APB domain; one-cycle pulse with the snapshot's fields
   * - ``weights``, ``image_loaded``, ``image_load_soon``
     - config_sync
     - out
     - WEIGHT_BITS, 1, 1
     - core domain
   * - ``running``, ``tags_in_use``, ``events``, ``error_tag``
     - config_sync
     - in
     - 1, 11, 5, 10
     - core domain; ``events`` are pulses accumulated until a snapshot
       takes them, ``error_tag`` is valid with an event in bits [1:0]
   * - ``clk``, ``apb_presetn``, ``apb_*``
     - apb_registers
     - in/out
     - 
     - APB root clock, reset and the APB port
   * - ``weights``
     - apb_registers
     - out
     - WEIGHT_BITS
     - to ``config_sync``'s ``apb_weights``
   * - ``image_current``, ``snapshot_*``
     - apb_registers
     - in
     - 
     - from ``config_sync``
