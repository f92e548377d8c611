Protocol models
===============

Two Murphi models check the protocol of the home slice before the RTL of the
tracker, the response combiner and the buffer control is written. The message
model (``model/home_message.m``) treats home, the clusters, the directory and the
mesh as processes that pass messages. The pipeline model
(``model/home_pipeline.m``) follows the tracker and buffer control cycle by cycle.
Both are checked with rumur, and ``make model`` builds and runs them into
``build/model/``. The target fails when a model reports an error, runs past five
minutes or stops without its summary line. It is not part of CI.

Message model
-------------

The model has four clusters, two lines, a tracker of two entries and a buffer of
two slots. At reset cluster 2 owns line 0 alone and owns line 1 with cluster 3
sharing it. Clusters 0 and 1 start empty. Every cluster may upgrade and evict
what it holds, clusters 0 and 1 may read, and a shared copy may be dropped
without notice. A cluster that holds a line modified may store to it, which
flips the line's one-bit value.

The directory is folded into the request rule: it looks a request up, fills in
the owner and sharer fields, updates its own state and appends the request to
home's ordered request queue. Everything else travels unordered. Probes,
responses, completions, forwarded lines and evicted lines are each kept per
entry and cluster, or per cluster and line, so that any of them can be delivered
before the others. Probe and completion credits are counted, and probe credits
come back as a separate step, so that a ``CONFIG`` can meet a credit still on its
way home. A cluster sends an evicted line only while the buffer has a free slot
for every line in flight, which stands for the data ingress credits.

Home allocates entries, chains them by hash, sends probes as credits allow,
counts responses, searches the slots for ``EVICT`` and ``FWD_EVICTED`` and
completes entries in any order across hashes. The slot search and the arrival
of a line are atomic here, and their timing is left to the pipeline model.

One run may also contain exactly one of these events:

* a ``CONFIG`` that lowers the probe credit limit from 2 to 1, at any point in
  the traffic;
* a timeout of any entry that still waits for responses;
* a reset of home alone.

The reset drops every message to and from home, clears the pending requests of
the clusters and rebuilds the directory from the caches. Data that was on its
way through home is lost, and the model takes the memory value as the last
written one. After the reset home must run the remaining traffic correctly.

After a timeout the line of that entry is marked broken. Its data and ownership
are no longer checked and no new request is made for it, because a timeout is a
fault that the slice reports and does not repair. Home itself is still checked
on that line: late responses are counted and free the entry, no second
completion goes out and no response reaches an entry that sent no probe.

The model checks:

* at most one owned copy of a line, and no other valid copy beside a modified one;
* every valid copy holds the last value written, and the owner, the buffer and
  memory each supply that value when they send a line;
* same-hash requests complete in the order the directory looked them up;
* probe and completion credits are conserved, and a line in flight always has a
  free slot;
* a waiting entry always has a predecessor that will start it;
* a message that its receiver does not expect is an error (a second completion,
  a line without a read, ``WB_DONE`` before the line reached home, a forward to a
  cluster that neither owns nor evicts the line, ``INV`` to an owner);
* no deadlock: the run stops only when every queue, entry, slot and request is
  empty. The number of requests and stores in a run is bounded, so every run
  ends, and rumur reports any end state that is not empty.

Pipeline model
--------------

The pipeline model has two entries, two slots and two lines of the same hash,
so that every request collides. Each ``clock`` rule is one cycle. Its
parameters are the inputs of that cycle: a new request (a read with 0, 1 or 4
probes, which may be answered ``FWD_EVICTED``, or an ``EVICT``), an arriving line
and one to four responses to one entry. The owner of a line evicts it once per
run, and its ``EVICT`` and line are sent at any distance in either order.

We modelled this timing:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - action
   * - request cycle 1
     - tag match against the tracker tags, allocation of a free entry; an entry that completes in this cycle still matches
   * - request cycle 2
     - entry write, and the link write behind the tail
   * - response cycles 1 and 2
     - decode, then the counter update, which subtracts up to four in one cycle
   * - done entry
     - an entry answered ``FWD_EVICTED`` searches the slot headers in the cycle after its counter reaches zero; an ``EVICT`` searches in the cycle after it becomes active
   * - line arrival
     - slot allocation and match against the waiting flags in the cycle after capture; the header lands one cycle later
   * - completion
     - one done entry per cycle frees its entry and starts its successor

The model has exactly the three bypasses of the specification and no other:

* the tag match treats the entry written in the same cycle as the newest tail;
* a link write whose predecessor completes in the same cycle, or completed in
  the previous one, starts the new entry at once;
* a slot-header search also compares the header write pending from the
  previous cycle's arrival and the arrival of the same cycle, and an arrival
  also matches the searches of the same cycle.

It checks that no link is written behind a free entry, that every waiting entry
has a predecessor, that the counter never underflows and reaches zero only when
every response has been counted, that same-hash entries complete in arrival
order, that an ``EVICT`` drains and a forward reads the slot of its own line,
and that one ``EVICT`` claims each slot. At any point the inputs may stop, after
which every owed response, line and ``EVICT`` is delivered at once. The slice
must then be empty within 24 cycles.

Size and run time
-----------------

Both runs use four threads. The times are from one ``make model`` run from a
clean build folder, which took 2 min 20 s with rumur and the C compiler.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - model
     - states
     - rules fired
     - run time
   * - ``home_message``
     - 1,354,526
     - 5,850,780
     - 24 s
   * - ``home_pipeline``
     - 1,700,441
     - 7,255,430
     - 98 s

The message model first had four requests in a run, then three. Neither
finished within ten minutes (more than 37 million states at three requests), so
it was cut to two requests and two stores in a run, with one event at most. A
separate run with three requests and one store explored 34.5 million states
without an error and was stopped at ten minutes with 69 states left in its
queue, so it was not completed.
Two requests reach every race listed in the design review: forward then
eviction, ``EVICT`` before or after its line, two lines ahead of their
``EVICT``\ s with a ``CONFIG`` queued, ownership passing while data is in flight,
and a timeout with a late response. rumur's own liveness check was too slow on
both models. We replaced it with the empty-end-state check in the message model
and the drain bound in the pipeline model.

What the models leave out
-------------------------

* More than two requests in one message-model run. Longer chains, an entry
  reused twice after a timeout, and a ``CONFIG`` together with a timeout are
  not covered.
* Quadrant enables. A disabled quadrant leaves its sharers uninvalidated by
  design, so ``ERR_OWNER_DISABLED`` and the enables are left to the testbench.
* Reserved opcodes, the probe order within a quadrant, the two data egress
  credit classes and the completion credit return, which the message model
  returns on delivery.
* The directory's timing. Its lookup and home's request queue are one step.
* The conflict-queue collision that delays a link write by one cycle. The
  pipeline model has no conflict queue.
* Data values and poison in the pipeline model, which tracks only which slot
  each entry uses.

Decisions the specification must state
--------------------------------------

These choices were needed to close the models. The first group concerns the
clusters and the directory, which are outside the slice, and the testbench
neighbours must behave the same way.

* A cluster holds a ``FWD_SHARED`` or ``FWD_UNIQUE`` for a line while it has its
  own ``READ_SHARED``, ``READ_UNIQUE`` or ``UPGRADE`` for that line outstanding
  and holds the line invalid or shared, until its data and completion arrive.
  It answers every ``INV`` at once. It answers a forward at once when it holds
  the line owned or modified. A cluster with an ``EVICT`` outstanding answers
  ``FWD_EVICTED`` at once. The plan's wording, any probe while any request is
  outstanding, deadlocks (cases 1 to 3 below).
* A ``READ_SHARED`` that was invalidated while outstanding uses its data once
  and keeps no copy.
* An ``UPGRADE`` that answered a forward while outstanding ends in the state the
  forward left it in. After ``FWD_UNIQUE`` it is invalid unless data came with
  the completion. After ``FWD_SHARED`` it is owned, not modified.
* The directory sends ``UPGRADE`` only for a cluster it lists as sharer or owner
  while no other cluster owns the line. Otherwise it sends ``READ_UNIQUE`` and
  the cluster takes the data. Home also serves an ``UPGRADE`` from a cluster
  that holds no copy as a ``READ_UNIQUE`` (:doc:`interface`, section Reads and
  upgrades), but the model's directory never sends one, so the model does not
  exercise that rule. The testbench does (run ownership).
* A ``READ_SHARED`` leaves the owner as owner (it keeps the dirty line) and adds
  the requester to the sharers.
* A drain that has left ``dat_out`` is seen by any memory read that a later
  completion asks for.
* A cluster makes no new request for a line while its ``EVICT`` of that line
  waits for ``WB_DONE``.

For home itself:

* A forward from the buffer for a ``READ_UNIQUE`` hands the line to the
  requester, which takes it modified. The owner's ``EVICT`` then frees that slot
  without a memory write (on the ports, a ``DRAIN_CLEAN``), so memory keeps the
  new owner's write-back. The message model stops at two requests and cannot
  reach a second write-back of the line, so the testbench covers that race (run
  ownership,handover).
* A timeout is counted only while an entry waits for responses (case 5 below).
* After a timeout the line of that entry is lost. Queued probes of the
  timed-out entry still go out after its successor has started, so a stale
  ``INV`` can reach a cluster that has since become owner. A ``CONFIG`` that
  disables a quadrant discards that quadrant's queued probes instead. The
  models have no ``CONFIG`` that disables a quadrant, so this is covered by the
  testbench alone (run config).

Counterexamples
---------------

Every case below is a testbench case. Cases 1 to 5 come from the message model
run with a rule changed, and the rules above are what answer them.

1. Owner upgrade holds a forward. Cluster 1 sends ``READ_SHARED`` for line 1,
   and home sends ``FWD_SHARED`` to owner 2. Cluster 2 then sends ``UPGRADE`` for
   line 1, which is chained behind the read. The forward reaches cluster 2
   while its ``UPGRADE`` is outstanding. Under the plan's rule cluster 2 holds
   it, the read never completes and the ``UPGRADE`` never starts. Only the
   timeout ends it. Answered by forwarding at once from an owned copy.
2. Sharer upgrade holds an ``INV``. Cluster 2 upgrades line 1 and home sends
   ``INV`` to sharer 3. Cluster 3 upgrades line 1 before the ``INV`` arrives, and
   the directory, which no longer lists it, sends ``READ_UNIQUE`` naming owner 2,
   chained behind. Cluster 3 holds the ``INV`` and both requests hang. Answered by
   taking every ``INV`` at once and by the directory's ``UPGRADE`` rule.
3. Evicting owner holds a forward. Cluster 0 sends ``READ_UNIQUE`` for line 0 and
   home sends ``FWD_UNIQUE`` to owner 2. Cluster 2 evicts line 0, and its line
   reaches a slot. If it holds the forward because its ``EVICT`` is outstanding,
   the read waits for a response and the ``EVICT`` waits behind the read.
   Answered by ``FWD_EVICTED`` at once.
4. Forward ahead of the data (review finding D5). Cluster 0 sends ``READ_UNIQUE``
   for line 0, owner 2 forwards the line, and the entry completes while the
   line is still in flight. Cluster 1's ``READ_SHARED`` names cluster 0 as owner,
   and its ``FWD_SHARED`` reaches cluster 0 before the line. Without the hold
   rule cluster 0 neither owns nor evicts the line. Answered by the hold rule.
5. Timeout of an ``EVICT`` waiting for its line. Cluster 2 evicts line 0, and the
   ``EVICT`` becomes active before the line arrives. The specification lets it
   time out while it waits for the line, so the cluster gets ``ERR_TIMEOUT`` for
   an ``EVICT``, which the model flags as unexpected. Past that point, by
   reading, the line arrives and takes a slot that no ``EVICT`` will claim, so it
   is never drained and the slot is lost until reset. The line is owed and its
   credit granted, so the wait cannot fail. The specification should count the
   timeout only while responses are outstanding.

The remaining checks were seen to fail on deliberately broken copies of the
models. These traces are testbench cases too:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - failure
   * - a forward frees the slot (D1)
     - ``READ_SHARED`` forwards from owner 2, which evicts; the line arrives, the forward completes from the slot and frees it; the ``EVICT`` never finds its line (deadlock)
   * - a timed-out entry returns to the free pool (D7)
     - ``READ_SHARED`` sends ``FWD_SHARED`` and times out; the late forward and its response refer to an entry that is already free
   * - ``CONFIG`` applies with a probe credit still on its way back (D8)
     - two reads complete, the ``CONFIG`` applies before the last credit returns, and the counter ends above the limit
   * - no link bypass, or only one of its two compares (D3)
     - a request's tail completes in the same or the previous cycle, and the link is written behind a free entry
   * - no compare with the previous cycle's header write (D2)
     - the line arrives one cycle before the ``EVICT`` searches; the search misses the pending header and the ``EVICT`` waits past the bound
   * - no compare with the same cycle's arrival (D2)
     - the line arrives in the cycle of the search; both miss and the entry waits past the bound
   * - no tail bypass from the entry written in the same cycle
     - of two back-to-back reads of one hash, the second sees no entry in flight, starts at once and completes first
   * - a forward frees the slot, pipeline model (D1)
     - the ``EVICT`` behind the forward never finds its slot and the slice does not empty
