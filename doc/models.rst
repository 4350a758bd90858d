Murphi models
=============

The scheduler's ordering and pick rules are model-checked with rumur. There
are three models in ``model/murphi``. The ordering model checks the ordering
masks as a message protocol between the fabric, the scheduler and the link.
The pick pipeline is split in two models that each run it edge by edge. The
credit model holds the partner credits, the credit hold and weighted round
robin. The order model holds the masks with their bypass, the two
candidates of a queue, the packer slots and the tags. All three are built and
run with ``make -C model/murphi``, which installs rumur from Debian if it is
missing and writes only under ``build/model``. A verifier runs on 4 threads
for at most 300 s, and a counterexample or a time-out fails the target.

Between them the two pipeline models hold every stall and bypass that the
specification lists for the scheduler:

.. list-table::
   :header-rows: 1

   * - Stall or bypass
     - Model
   * - conservative partner-credit form after a pick
     - ``pick_credits.m``
   * - conservative packer-slot and tag forms after a pick
     - ``pick_order.m``
   * - credit hold
     - ``pick_credits.m``
   * - two cycles without picks of a channel after its ``init``
     - ``pick_credits.m``
   * - entry-behind-head candidate after a pick of the same queue
     - ``pick_order.m``
   * - ordering bypass for the posted TLP picked in the cycle before
     - ``pick_order.m``

The run times below were measured with ``make model`` at 616f31e, 4
threads, beside an 8-thread layout run on the 15-core machine. Compiling the generated C takes
up to 4 minutes more and is not counted.

Ordering model
--------------

``ordering.m`` holds two functions, each with a posted, a non-posted and a
completion queue of 2 entries, and a link of depth 1. The fabric enqueues a
TLP with any RO and IDO bits into any queue that has room. At enqueue the
entry's mask is loaded with the posted slots (``{function, slot}``) that are
queued, and a posted pick clears its slot in every mask. The scheduler picks
any queue head that the ordering table allows, and the link delivers TLPs in
order to the receiver.

Each TLP carries, as ghost state, the number of undelivered posted TLPs that
arrived before it. Posted TLPs therefore carry their arrival rank, which is
enough to know for every pair whether a posted TLP is the older one. Order
among non-posted and completion TLPs of different queues is free under PCIe,
so it is not kept.

The model checks:

- at the receiver, that no TLP has overtaken an older posted TLP unless PCIe
  allows it (RO on a posted or completion TLP, or IDO with a different
  function), and that posted TLPs of one queue arrive in order,
- that the receiver sees only posted, non-posted and completion TLPs,
- that every mask bit stands for an older posted TLP still queued, so masks
  never wrap or keep stale bits,
- that every older queued posted TLP still has its bit, so no bit is cleared
  before its TLP leaves,
- that some head is eligible whenever a TLP is queued (credits are
  unlimited in this model), which rules out an ordering deadlock.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - functions
     - 2
   * - queues per function
     - posted, non-posted, completion
   * - entries per queue
     - 2
   * - TLPs in the queues at once
     - at most 4, plus 1 on the link
   * - states
     - 2,466,851
   * - run time
     - 35 s

What is left out:

- The fabric holds at most 4 TLPs in the queues at once. With 5 the run did
  not finish in 300 s.
- RO on a non-posted request and RO with IDO on a posted or completion TLP
  are not enqueued, because both the scheduler and the receiver treat them
  exactly as the TLP without the ignored bit. A scheduler that wrongly honoured
  RO on a read would therefore not be caught.
- The unordered channel and credits are not modelled.
- Rumur's own liveness check did not finish its proof phase at this size,
  so the deadlock check is the invariant above.

To confirm that the checks can fail, two altered copies ran at 3 TLPs. With
the mask clear removed for non-posted entries, the mask invariant failed.
With IDO treated as passing every posted TLP, the receiver assertion failed.

Credit model
------------

``pick_credits.m`` runs the pick loop of three queues of one entry each:
queue 0 (posted, function 0), queue 1 (non-posted, function 0) and queue 2
(posted, function 1). Every candidate passes the ordering rule. One rule
firing is the block's update at an edge and a second firing takes the
inputs of that edge, one fabric event and one ``lnk_fc`` event. The model
holds:

- posted partner credits with the sufficiency computed from the counters of
  the cycle before, the conservative form after a posted pick, returns and
  debits on one edge, and infinite flags,
- ``init`` at any time, with the two-cycle no-pick rule and the debit of a
  pick made on the edge that took the ``init`` in,
- weighted round robin with the two groups, its own reload pointer and a
  weight set to 0 while the queue holds a TLP,
- the credit hold with its pointer as the specification gives it,
- packer stalls, which stop every pick, and tag waits, which stop queue 1,
  both as free inputs of each cycle.

A partner model tracks the credits of the TLPs it has taken since its last
``init`` and returns only those.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - posted credits
     - 2 header, 3 data, or header infinite, or both infinite
   * - data need of a posted TLP
     - 1 or 2 (largest debit 2)
   * - non-posted credits
     - unlimited
   * - weights
     - all 1, any one set to 0 once
   * - packer stalls
     - in any cycle
   * - tag waits
     - never in two consecutive cycles without a stall
   * - states
     - 10,177,752
   * - run time
     - 76 s

The model checks:

- that no pick overdraws the header or data counter,
- that the partner never receives a TLP beyond the credits it advertised,
- that the counters equal the advertised credits less those the partner
  holds and less a return still in the port register, outside an ``init``,
- that a queued TLP is picked in any cycle where the link is quiet, that is,
  every credit is home, no update or ``init`` is near, nothing is in the pick
  register and there is no stall or tag wait,
- that a waiting posted TLP is passed at most 11 times.

The last check is the bounded wait. The count of a queued posted TLP takes
every pick of the other posted queue, and a pick of queue 1 only while the
TLP is eligible. It starts again when the TLP is picked and at an ``init``.
The limit was measured, not derived: with the limit at 10 the model fails
and at 11 it passes. Without stalls and tag waits the most reached is 9 (8
fails, 9 passes, 3,643,634 states). The tag-wait limit is needed because a
tag wait in every cycle keeps queue 1 from its pick while the hold pointer
stays on it, and the count then has no bound. That case follows from the
rule and was not run.

What is left out:

- The ordering rule, the entry behind the head and its credit forms, and the
  completion and unordered channels. Non-posted credits are unlimited, so the
  hold is only ever set for a posted queue.
- Packer slots and tags are not counted. Their stalls come as free inputs,
  which covers every pattern of the real counters.
- Weights above 1 are not modelled, and the pools are those of the table,
  far below what the 12-bit and 16-bit counters hold.

Order model
-----------

``pick_order.m`` runs the pick loop of four queues: a posted and a
non-posted queue for each of two functions, 2 entries each. One edge is three
rule firings: the grant, then a fabric event, then the packer and tag
inputs. The model holds:

- per-entry posted masks loaded at enqueue from the occupied posted slots,
  cleared from the pick register one edge after the pick, with the RO and
  IDO filtering of the ordering table,
- the head and behind-head candidates of each queue, registered one cycle
  early and selected by the last pick, with the one-blocker bypass for the
  posted queue picked in the cycle before,
- packer slots with the exact and conservative forms and returns from the
  packer after any delay,
- tag prefetch of 2 with the "two after a tagged pick" form, tags prefetched
  from either of two banks in any order, and the three bank bits that count
  the allocations on their way, with bank writes at any time after an
  allocation has left the pick register.

The grant is any eligible queue, which covers weighted round robin at every
weight and pointer. As ghost state each entry keeps the posted TLPs that
arrived before it and have not been granted.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - entries present at once
     - 3
   * - packer slots
     - 2, up to 2 returned per cycle
   * - prefetched tags
     - 2
   * - tracker banks
     - 2
   * - states
     - 27,331,840
   * - run time
     - 192 s

The model checks:

- at each grant, that the TLP overtakes no older posted TLP that PCIe keeps
  it behind and no older TLP of its own posted queue,
- that the granted entry is present and is not the one in the pick register,
- that the packer slot counter is never debited below 0 (the returns of the
  same edge are not counted),
- that a granted tag is one of those prefetched and that no bank has a fourth
  allocation on its way,
- that the three bank bits match the allocations on their way,
- that a present entry is granted in any cycle where nothing is in the pick
  register, every packer slot is free, every tag is prefetched and no
  allocation is on its way.

What is left out:

- Partner credits, the credit hold and ``init``, which the credit model
  holds. Interactions between ordering and the hold are therefore not
  checked.
- Completion and unordered queues and ``entry_complete``. Entries are
  complete when they are enqueued.
- A slot is reused as soon as its entry has left the pick register, earlier
  than the queue manager frees it.

Seeing the checks fail
----------------------

Every check of the two pipeline models failed on an altered copy.

.. list-table::
   :header-rows: 1

   * - Model
     - Alteration
     - Check that failed
   * - credit
     - hold pointer moves on whenever its candidate is neither eligible
       nor short of credits
     - passed at most 11 times (reached 12)
   * - credit
     - no data debit of the pick under an ``init``
     - counters match the partner
   * - credit
     - exact form in every cycle
     - data credits overdrawn
   * - credit
     - exact header form in every cycle
     - header credits overdrawn
   * - credit
     - conservative form in every cycle
     - a quiet link picks
   * - credit
     - no data debit under an ``init``, counter invariant off, data
       counter range widened
     - partner data credits
   * - credit
     - no header debit under an ``init``, counter invariant off, header
       counter range widened
     - partner header credits
   * - order
     - bypass on any posted pick of the cycle before
     - pick overtakes an older posted TLP
   * - order
     - behind-head candidate never selected
     - granted entry is the next one
   * - order
     - tag form ignores the tag in the pick register
     - granted tag is prefetched
   * - order
     - bank rule ignores the allocation in the pick register
     - third allocation on its way to a bank
   * - order
     - exact packer form in every cycle
     - packer slots overdrawn
   * - order
     - pick register does not clear masks
     - a quiet scheduler grants
   * - order
     - bank count kept at 2 when a write meets a pick
     - bank bits match the allocations

Findings
--------

Reload loop. Reload cycles used to rotate from the last pick. With two
queues taking the first group in every round, each reload scan started from
the same queue, and a queue whose count was 0 (weight 0 among them) lost
every reload pick. The specification now gives the reload cycles their own
pointer, the winner of the last reload pick, so a queue eligible in every
reload cycle wins one within 16 of them. With the reload scan started after
the last pick, the credit model fails its bounded-wait check.

Hold for the first short queue. The hold used to go to the first queue of
the pick rotation whose candidate was short of credits. A queue of small
TLPs that is short only in the conservative form, right after its own pick,
came first every other cycle and took the hold from a large TLP, which then
never saw enough credits.

Hold and weight 0. The same search covered only queues with a count above
0, so a queue whose weight was set to 0 while it held a large TLP could
never hold its channel, and small TLPs of another function took every
returned credit. The specification answers both hold loops with the hold
pointer, which visits the queues in turn and stays on a queue whatever its
count and whatever the form of its shortage. With the earlier search in
place of the pointer, the credit model fails its bounded-wait check, both
when the search covers only queues with a count above 0 and when it covers
every queue.

Stall and tag loop. The first pointer moved on whenever its candidate was
not eligible. A packer stall or a tag wait made the candidate of a large TLP
ineligible for a cycle, so the pointer left it at every stall, and with
stalls often enough the large TLP waited for ever. The specification now
keeps the pointer on a candidate that is waiting, where waiting ignores
packer slots and tags. The credit model holds this rule, and with the old
one it passes a waiting TLP 12 times.

Lost ``init`` debit. An ``init`` replaced the counters on the edge after it
was taken into the port register, and a pick made on the edge that took it
in was then never debited, so the partner could receive one TLP beyond its
credits. The specification debits such a pick from the initial values,
under the new infinite flags. Without that debit the counter invariant of
the credit model fails.

Mask load at a pick edge. An entry enqueued on the edge where a posted TLP
is granted loads that TLP's slot, because the slot is still taken in the
cycle before. The order model holds this case, with the clear driven from
the pick register one edge later, and found no fault in it.
