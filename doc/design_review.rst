Design review
=============

The plan was reviewed before any design work, from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets. Each
finding below came with a failing case, and the plan was fixed for every one.
The specification in :doc:`specification` and :doc:`interface` carries the fixes.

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
     - runs/ record of the early ECO timing; the ECO's sign-off
   * - D13
     - An ``UPGRADE`` has no data source to name but owner, buffer or memory, and so starts a useless memory read.
     - minor
     - Data source none.
     - bench run latency (upgrade)
   * - D14
     - Other users of the payload SRAM's read port can delay a forward header past the 7-cycle bound.
     - minor
     - Fixed priority: forward headers, address compares, completions, restarts.
     - bench run latency; bench runs random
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
