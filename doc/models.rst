Murphi models
=============

The scheduler's ordering and pick rules are model-checked with rumur before
the RTL is relied on. There are two models in ``model/murphi``. The ordering
model checks the ordering masks as a message protocol between the fabric, the
scheduler and the link. The pick pipeline model runs the pick loop edge by
edge with its registers, stalls and bypasses. Both are built and run with
``make -C model/murphi``, which installs rumur from Debian if it is missing
and writes only under ``build/model``. A verifier runs on 4 threads for at
most 300 s, and a counterexample or a time-out fails the target.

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

We check:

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
   * - run time, 4 threads
     - 50 s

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

To confirm that the checks can fail, we ran two altered copies at 3 TLPs. With
the mask clear removed for non-posted entries, the mask invariant failed.
With IDO treated as passing every posted TLP, the receiver assertion failed.

Pick pipeline model
-------------------

``pick_pipeline.m`` runs the pick loop of two functions with a posted and a
non-posted queue each, 2 entries per queue and at most 3 entries allocated
at once. One rule firing is the block's own update at an edge, and a second
firing takes the inputs of that edge (one fabric event and one link event).
The model holds:

- the head and the entry behind it as candidates, selected by the last pick,
  with an entry visible one cycle after it is enqueued,
- per-entry posted masks, cleared from the pick register, and the one-blocker
  bypass for the posted queue picked in the cycle before,
- partner credits for both channels, with the sufficiency computed from the
  counters of the cycle before, the conservative form after a pick of the
  channel, returns and debits on one edge, ``init`` with the two-cycle
  no-pick rule, and infinite flags,
- packer credits with the same exact and conservative forms, and a packer
  that returns a slot after any delay,
- weighted round robin with the two groups, reload and a weight set to 0
  while entries are queued,
- the credit hold,
- tag prefetch of 2 with the "two after a tagged pick" form, three tags in
  two banks, bank pending from the pick until the bank writes the allocation,
  and the one-entry allocation register of each bank.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - posted credits
     - 2 header, 3 data (largest debit 2), or infinite
   * - non-posted credits
     - 1 header or infinite, 3 data
   * - packer slots
     - 2
   * - weights
     - queue 0 at 2, others at 1, any one set to 0 once
   * - ``init`` per channel after reset
     - 1

The checks are assertions on the debit (counter never below 0), on the
packer slot count, on tag and allocation register use, the ordering check
of the first model applied at the pick, the two mask invariants (a bit may
outlive its TLP only while that TLP is in the pick register), and two
progress counters. The first counts cycles without a pick while the link is
quiet (every credit home, packer and tags idle, no ``init`` near) and a
candidate is visible, and it must stay at 1. Under a fair partner every state
with queued entries reaches such a quiet state unless picks happen, so this
bounded-progress invariant stands for the liveness check. The second counts
picks of other queues of a channel while a posted queue lacks only partner
credits, and it must stay at 5 (two picks before the rotation reaches the
queue, two for a weight of 2 and one reload pick).

The model does not finish. With the hold rule as written it explored 44
million states in 600 s, and with the proposed rule 40 million states within
a depth of 20 edges, both without a violation. Cuts to 2 entries, to smaller
credit pools, to one environment event per edge, and a split into a credit
and a tag configuration each still ran past 300 s. Exploring to a depth of 8
edges did not finish either, because every edge offers dozens of input
combinations.
The pick pipeline target therefore fails on its time limit, and none of its
checks can be called proven. A smaller model or a symbolic checker is needed.

Findings
--------

Weight 0 and the credit hold. The hold is set only for a queue whose weight
count is above 0. A queue whose weight is set to 0 while it holds a TLP keeps
a count of 0, so it can never hold its channel. Take posted queue A (weight
0) with a TLP of 2 data credits and posted queue B of another function with
a stream of TLPs of 1 data credit, IDO or RO set so that ordering lets B
pass. The partner returns one data credit at a time. Each return makes B
eligible in the second group, B is picked, and A never sees 2 credits. This
contradicts "no entry waits for ever" in Scheduler, Weighted round robin. We
propose that in a cycle where the pick comes from the second group, or
nothing is picked, the hold search covers queues with a count of 0 as well.
The model carries this rule (``HOLD_SCAN_ALL_IN_SECOND_GROUP``). The
counterexample was found by reasoning. The model with the rule as written
ran 44 million states in 600 s without reaching the 6 passes that the
counter needs, so it is not confirmed by rumur.

Mask load at a pick edge. An entry enqueued on the edge where a posted TLP
is picked loads that TLP's slot, because the slot is still taken in the cycle
before. The bit is correct only if the clear driven by the pick register one
edge later also reaches the newly loaded mask. The ordering model found no
fault in the mask rules, and the RTL must apply the clear to a mask that is
being loaded.
