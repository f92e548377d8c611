Design review
=============

The plan was reviewed before any design work, from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets. Each
of findings D1 to D21 came with a failing case, and the plan was fixed for every
one. The specification in :doc:`specification` and :doc:`interface` carries the
fixes.

Findings D22 to D27 were worked later against the specification as written. The
rules already answered D22 and D25, and their fix column names those rules.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A read is forwarded by owner O, which then evicts. O's line is absorbed by the read's entry, which finishes and is freed, so the later ``EVICT`` never finds its line and the dirty data is never drained.
     - serious
     - Arriving lines live in buffer slots. Only the ``EVICT`` claims and drains a slot, and a forward only reads it.
     - message model; bench run evict_race (forward, then eviction of the same line)
   * - D2
     - An ``EVICT`` and its line arrive one cycle apart, each searches before the other is recorded, and the ``EVICT`` waits for ever.
     - serious
     - The slot search and the line's tag match see each other's updates of the same and the previous cycle.
     - pipeline model; bench run evict_race (offsets of -2 to +2 cycles)
   * - D3
     - A request links behind an entry in the very cycle that entry completes and is freed, and is left behind a dead link. A delayed conflict-queue write widens the window.
     - serious
     - The linking request compares its predecessor with the entries completing in the same and the previous cycle, and starts at once on a hit.
     - pipeline model; bench run same_line
   * - D4
     - Lines that arrive well before their ``EVICT`` fill the tracker, ``req_ready`` stays low, and the ``EVICT`` requests that would free them cannot enter. A waiting ``CONFIG`` locks up the same way.
     - serious
     - Unclaimed lines hold only a slot. With at most two evictions per cluster ended by ``WB_DONE``, 128 slots always suffice, and a full buffer only withholds data credits.
     - message model; bench run evict_race (lines far ahead, ``CONFIG`` queued)
   * - D5
     - Ownership passes from O to R1 while O's data to R1 is still in flight. R2's forward reaches R1 before the data, R1 can only answer ``FWD_EVICTED``, and R2 times out.
     - serious
     - A cluster with its own read or upgrade outstanding for a line, holding it invalid or shared, holds forwards for that line until its data and completion have arrived. It answers every ``INV`` at once, since the message model showed that holding any probe deadlocks (see :doc:`protocol_models`).
     - message model; bench run ownership
   * - D6
     - O's line reaches home before the read that forwards to O. The read, answered ``FWD_EVICTED``, waits for an arrival that already happened, while O's ``EVICT`` waits behind the read.
     - serious
     - A forward answered ``FWD_EVICTED`` first searches the slot headers by address and source cluster.
     - message model; bench run evict_race (line before the read)
   * - D7
     - A timed-out entry is reused several times, a short generation count wraps, and a stale ack zeroes the count of an ``UPGRADE`` whose sharer still holds the line.
     - serious
     - A timed-out entry is not reused until late responses bring its count to zero. No generation bits.
     - bench run timeout
   * - D8
     - Home alone is reset while the neighbours hold its credits and probes, and afterwards credits exceed buffer space on both sides. A ``CONFIG`` under traffic does the same.
     - serious
     - A ``home_up`` output, low while the neighbours clear credits and buffers towards home. A ``CONFIG`` waits for every egress credit.
     - bench run reset; bench run config
   * - D9
     - Scan, hold buffers and routing growth push the first outline to 55 to 61% utilization, and the tracker flop count was low.
     - serious
     - 35% growth, a trial outline of 250 by 125 um, the same factor at RTL freeze, 5,400 tracker flops.
     - utilization script; runs/ record of the freeze
   * - D10
     - One clock gate per 576-bit stage drives about 300 fF, far past any gate's slew, and insertion lands at the 350 ps limit with ungated flops arriving early.
     - serious
     - Gates drive at most about 60 fF, one per macro column and stage, with an SLVT tree of ``BUFx12f`` or larger that balances gated against ungated leaves.
     - insertion and skew script at every corner; clock slew in sign-off
   * - D11
     - Ungated macro clock pins alone draw more than the whole macro power planned for the grid, at any traffic.
     - serious
     - Each of the 21 macro clock pins has its own gate on its port's enable, and the south band's straps are sized for 4.4 mW per two-port macro.
     - signoff power and ir
   * - D12
     - A path with SLVT flops and small SLVT buffers at zero slack fails by about 65 ps after the kit update, and the ECO may move only one instance in ten.
     - serious
     - Flops stay LVT, and the frozen design keeps about 50 ps of setup slack at SS, checked early on the updated kit.
     - runs/ record of the early ECO timing (kit-01; route-02: the update costs 34.2 ps, and the routed design keeps none; route-03: it costs 38.3 ps, and the routed design keeps 24.2 ps before its ECO, so this is open); the ECO's sign-off
   * - D13
     - An ``UPGRADE`` has no data source to name but owner, buffer or memory, and so starts a useless memory read.
     - minor
     - Data source none.
     - bench run latency (upgrade)
   * - D14
     - Other users of the payload SRAM's read port can delay a forward header past the 7-cycle bound.
     - minor
     - Forward headers first and fast address compares second. Below them completions, re-searches and restarts, where a re-search that lost to completions three times and a restart that lost once go ahead.
     - bench run latency; bench runs random; bench tests evict_stream (lines 25 to 40 cycles late) and search_again (the turn rule)
   * - D15
     - An entry that sends no probe loads a zero count and is never done, because only a response sets the done flag.
     - minor
     - Done at once when zero is loaded.
     - bench run latency (read of an uncached line)
   * - D16
     - A forward to an owner in a disabled quadrant never leaves, and a timeout started by the last probe never starts.
     - minor
     - Such a read completes at once with ``ERR_OWNER_DISABLED``, and the timeout runs from activation whether or not a probe left. It counts only while responses are owed.
     - bench run timeout (owner in a disabled quadrant)
   * - D17
     - Forwards blocked in the mesh hold the shared data credits and stop drains to memory.
     - minor
     - Two credit classes on ``dat_out_credit[1:0]``.
     - bench run credits
   * - D18
     - A reset register behind a closed gate keeps its power-up value, and ``req_ready`` is still high at the first edge after reset falls.
     - minor
     - Gates of reset registers are enabled during reset, and valid, ready and credit outputs are gated by the synchroniser, which clears at once.
     - four-state simulation after reset; bench run reset
   * - D19
     - A synchronous reset on every flop costs up to one gate per flop, since no ASAP7 flop has a reset pin.
     - minor
     - Only control state is reset.
     - runs/ record of the first synthesis (cell count)
   * - D20
     - M6 and M8 both run horizontally, so without M7 straps only about a third of the M8 straps reach an M6 strap.
     - minor
     - M7 straps join M6 to M8.
     - signoff power and ir (grid check and drop)
   * - D21
     - The pin count in the plan was short of what the interfaces need.
     - minor
     - Recounted: 2,106 signal pins, 2,142 with clock, reset and test, 1,285 on the south edge.
     - utilization script (pin sides and counts)
   * - D22
     - Clusters A and B share a line and both send ``UPGRADE``. A's is taken first and invalidates B. B's request follows either as the ``READ_UNIQUE`` naming owner A that the directory sends after A's lookup, or as a stale ``UPGRADE`` with owner A and an empty vector. If A held B's forward, or B held A's ``INV``, both would time out. Owner O evicting the line while a read's forward to O is in flight, and then asking for it again, has the same risk.
     - minor
     - None needed. A cluster answers every ``INV`` at once and holds a forward only while its own read or upgrade is outstanding and it holds the line invalid or shared (D5). It answers a forward with ``FWD_EVICTED`` at once while its ``EVICT`` is outstanding, and makes no new request for the line until ``WB_DONE`` (:doc:`integration`, section What the neighbours must guarantee). The stale ``UPGRADE`` brings A's data by the rule of D23.
     - bench run ownership (two upgrades of one line in both variants; owner evicts with a forward in flight and asks again after ``WB_DONE``)
   * - D23
     - An ``UPGRADE`` comes from a cluster whose copy an earlier request has invalidated, while another cluster now owns the line. Because an ``UPGRADE`` ignored the owner fields, it completed with source none, the requester went on without the line and the owner kept its copy. An owner's own ``UPGRADE`` had no allowed form, since no request could name its requester as owner.
     - serious
     - An ``UPGRADE`` whose requester holds a copy (its sharer bit is set, or it is the owner) sends ``INV`` to the sharers and the owner other than itself, sends no forward, never gets ``ERR_OWNER_DISABLED``, and completes with source none. Any other ``UPGRADE`` is served exactly as a ``READ_UNIQUE``. A read still never names its requester as owner, and an owner that answers ``FWD_SHARED`` stays owner.
     - bench run latency (upgrade with a copy, from the owner, without a copy with no owner, with an owner, with an evicting owner, with the owner's quadrant disabled, and with a copy and a disabled owner); bench run ownership (a stale ``UPGRADE`` from an invalidated sharer)
   * - D24
     - Home is reset while a cluster still owes an ``INV_ACK`` for entry e. The response reaches home after ``home_up``, a new ``READ_UNIQUE`` has reused e, and the stale ack completes it before its own sharer has invalidated.
     - serious
     - A ``home_drained`` input, raised by the chip's reset sequence once every probe sent before the reset has been answered or dropped. ``home_up`` rises only while it is high. One more west pin, 2,107 signal pins and 2,143 in all.
     - bench run reset (stale ``INV_ACK`` held across a reset of home until ``home_drained`` rises; a second variant with ``home_drained`` high at once)
   * - D25
     - Twelve reads of one line, each with a sharer that answers 20 cycles after its ``INV``, form a chain that lasts well past a timeout of 3 units. The reads at the end of the chain might time out although every one is answered.
     - minor
     - None needed. The counter is loaded when an entry becomes active and runs only while it waits for responses (D16). A request waiting in a chain is not active, and an ``EVICT`` sends no probe.
     - bench run timeout (twelve chained reads with a timeout field of 3)
   * - D26
     - A cluster in quadrant 1 stops answering and its mesh stop keeps home's probe credits. The read that probed it times out, and a ``CONFIG`` that disables quadrant 1 then waits for the timed-out entry and the missing credits until reset, so the quadrant cannot be taken out of service.
     - serious
     - A ``CONFIG`` waits for no timed-out entry, nor for the probe queue and credits of a quadrant it disables. Probes still queued for that quadrant are discarded when it applies, and their entries stay out of use until reset. A disabled quadrant's credit counter holds the limit and ignores pulses. The chip empties a quadrant's mesh stop of home's probes before enabling it again. If the dead quadrant's queue is full, the probe stage stalls, and each request held there times out in turn and sends none of its held probes, so the ``CONFIG`` behind them is taken.
     - bench run config (quadrant disabled behind a dead cluster, with nothing queued and with 20 reads stuck behind it, then enabled again)
   * - D27
     - Every line arrives a few cycles after its ``EVICT`` has become active, or lines leave as forwards from the buffer. A scheme that reads the payload SRAM's single read port twice per line, once for the line and once for ``WB_DONE`` or the completion, halves the line rate to 25.6 GB/s.
     - serious
     - 51.2 GB/s in and out is required in both cases; the old RTL gave 29.4 and 29.2. ``WB_DONE`` and the completion of a buffer forward are built from the drain or forward job, which carries core and tag, so they need no payload read. An ``EVICT`` whose search misses parks its key in one of 8 wait rows, where the arriving line finds it without a second search. The rate holds for lines up to 9 cycles after their ``EVICT``, and for a stream of forwards from the buffer.
     - bench run workload, third phase (each line 3 cycles after its ``EVICT``, at least 1,000 lines) and fourth phase (forwards from the buffer, 51.2 GB/s)
