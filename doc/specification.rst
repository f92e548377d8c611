Specification
=============

``hagfish_home`` is the home slice of one directory bank of the Hagfish-HN
accelerator, one of 32 on its 256-core mesh. It takes decoded directory results,
sends up to four probes per cycle to the sharers and the owner of a line, counts
up to four responses per cycle, and sends one completion per request. The owner
forwards data straight to the requester. When the owner has already evicted the
line, home forwards it from its own writeback buffer of 128 lines, which also
drains evicted lines to memory. The block is flat in ASAP7 on one clock of
800 MHz, with 11 SRAM macros and about 50,000 cells. After the routed database is
frozen, a kit update is taken by ECO.

What the ports show is specified in :doc:`interface`. This document is the plan
that the RTL, the constraints and the flow are built from.

Protocol
--------

Every request takes one tracker entry, apart from ``CONFIG``. A reserved opcode
holds its entry only until its ``ERR_OPCODE`` completion. Requests for one line, or for lines of the same 14-bit tag hash, are
chained through links in the tracker, and only the head of a chain is active.
The probe set of a waiting request is kept in the conflict queue until it
starts. Ownership of an evicted line is held by a buffer slot, never by an entry:
the slot is claimed and drained only by its ``EVICT``, and a forward answered
``FWD_EVICTED`` only reads it.

Three hazards of the pipeline get a bypass, and no other bypass is planned:

* a request that links behind an entry compares that entry with the entries
  completing in the same and the previous cycle, and starts at once on a hit;
  the conflict queue's write, when a collision delays it, does the same;
* the slot-header search of an active ``EVICT`` or a ``FWD_EVICTED`` forward and
  the tag match of an arriving line each see the other's update of the same and
  the previous cycle;
* the request tag match sees the entry allocated one cycle earlier.

The message model and the pipeline model that check these rules, with what they
leave out and the choices their writer made, are described in
:doc:`protocol_models`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - module
     - contents
   * - ``hagfish_home``
     - top, wiring only
   * - ``home_req_ingress``
     - request capture with a skid register, opcode decode, 14-bit tag hash
   * - ``home_config``
     - quadrant enables, egress credit limits, probe timeout
   * - ``home_tracker``
     - tags, valid, tail and waiting flags, owner, pending-ack counters, slot link, chain links, timeout counters, both tag matches, allocation
   * - ``home_probe_fanout``
     - quadrant split, four probe queues, egress credit counters, probe formatting
   * - ``home_resp_combiner``
     - four response captures, entry decode, forward-notice merge, completion queue and formatting
   * - ``home_conflict_queue``
     - single-port SRAM control for waiting requests
   * - ``home_wb_buffer``
     - slot allocation, slot header flops and their search, drain order, read scheduling (forwards before drains), ingress and egress registers
   * - ``home_secded_dec``
     - one 72-bit word, corrects one bit and flags two
   * - ``home_sram_2p_128x64``, ``home_sram_1p_128x64``
     - macro wrappers, each macro clock pin behind its own gate
   * - ``home_clock_gate``, ``home_reset_sync``
     - cell wrappers

The tracker with the combiner's counter update is the hardest unit and is written
first.

Size
~~~~

We planned the block at about 50,000 cells, and that estimate was low. The
frozen RTL (commit aa33be5, 64 tracker entries) maps to 69,706 standard cells
and 11 macros when every module is synthesized on its own boundary, as
``scripts/unit_stats.sh`` does with the flow's Liberty, dont-use list and
mapping. The flow synthesizes the block flat and gets 67,544 cells, 3.1% fewer.
Flattening lets constants and unused outputs cross module ports, which removes
about 46 flops (in the probe fan-out, the buffer and the combiner), and the
mapping is no longer cut at the ports. No function was cut to approach the old
figure.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - cells
     - flops
     - macros
   * - ``u_req_ingress``
     - 1,325
     - 265
     -
   * - ``u_tracker``
     - 28,398
     - 4,686
     - 1
   * - ``u_probe_fanout``
     - 5,513
     - 1,773
     -
   * - ``u_resp_combiner``
     - 4,133
     - 831
     -
   * - ``u_conflict_queue``
     - 17
     - 0
     - 1
   * - ``u_wb_buffer``
     - 30,050
     - 9,545
     - 9
   * - ``u_config``, ``u_reset_sync``, top level
     - 270
     - 43
     -
   * - total
     - 69,706
     - 17,143
     - 11

Cells include the 306 clock gates and exclude the macros. The tracker and the
buffer hold 84% of the cells and 83% of the flops. The RTL frozen before
(bd3cc4d) gave 69,110 cells in the same run. The payload read arbitration of
aa33be5 adds about 350 cells to the tracker; the other units moved by up to 175
cells, which is within the spread of repeated runs of the mapper on unchanged
RTL (4,014 to 4,067 cells for the combiner).

Pipelines
---------

Request to first probe
~~~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle that ends with the edge taking the request.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - request captured (skid register behind it, because ``req_ready`` is a flop)
   * - 1
     - opcode decode, hash, match against the tags of entries in flight, free entry picked; bypass from the entry allocated one cycle earlier; probe set masked (requester, owner, disabled quadrants) and counted
   * - 2
     - entry flops and ``u_payload`` written; probe set split into the four probe queues, or written to ``u_cq`` when the request waits
   * - 3
     - first probe of each queue picked into the output register
   * - 4
     - ``snp_prb{q}_valid`` high

That is 4 cycles against the limit of 5. A waiting request restarts by reading its
masked probe set from ``u_cq``. Masking before the wait is safe because a
``CONFIG`` waits until no entry is active or waiting, so the quadrant enables
cannot change under a waiting request. A read and a write of ``u_cq`` in one
cycle collide on its single port, and the restart read then waits for the write.

Ack counting
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - up to four responses captured
   * - 1
     - each entry number decoded to a one-hot vector and registered, one copy of the decoder and its flops per bank of 24 entries
   * - 2
     - each counter subtracts the number of its four hit bits and sets its done flag at zero; forward notices set the entry's owner-done or owner-evicted flag

The decode of cycle 1 is banked so that no tag net fans out to all 64 counters
inside the loop of cycle 2. Four responses to one entry subtract four.

Last response to forwarded line out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0 to 2
     - as in ack counting
   * - 3
     - done entry picked, slot address sent to the nine buffer macros; ``u_payload`` read for the header
   * - 4
     - macro outputs registered
   * - 5
     - eight words corrected, poison collected
   * - 6
     - egress register loaded with the line and the header from ``u_payload``
   * - 7
     - ``dat_out_valid`` high

The single read port of ``u_payload`` serves forward headers first and the fast
line address compare of a ``FWD_EVICTED`` second, so the forward header is never
pushed past cycle 4. Below them come completions, then re-searches of entries
that wait for a line, then restarts of waiting requests. A re-search goes ahead
once completions have taken the port over it three times, and a restart that
lost to either goes ahead of both, so none of the three waits without bound.
Completions go ahead of re-searches because the re-search of an ``EVICT`` that
finds the drain queue full only retries, while the completions it would hold
back are what free the done queue, and with it the drain queue. The forward's
slot is found by a search of the slot-header flops that compares the full
40-bit address and the owner cluster, started from the response capture
register when the ``FWD_EVICTED`` arrives, so a line of another address with
the same hash is never sent.

Drains and buffer forwards need no completion read. Their drain or forward job
already carries the requester core and tag, so ``WB_DONE`` and the completion of
a forward from the buffer are built from the job and wait in a done queue of 4
in the buffer. A job is issued only while that queue has room for its
completion. An ``EVICT`` whose slot search misses parks its address and cluster
in one of 8 wait rows, and an arriving line is compared with the rows in full and
claimed into the drain queue. A line that arrives in the
cycle of the compare, or of the parking, is caught by a bypass compare against
the ingress register or the key being parked. With the rows full, the ``EVICT``
falls back to the hash match, payload read and search. A line that follows its
``EVICT`` by up to 9 cycles therefore costs no payload read and one search.
The slot search has one address input, so an ``EVICT`` whose first search
falls in the cycle of a search result from the port searches through the port
instead.
Claims and search hits share the drain queue input and take turns when both
are there, and a hit that lost once goes first on its next try. A re-search
of an ``EVICT`` waits while the drain queue was full in the previous cycle, and
a place that a claim takes counts as free for it, since its hit can go ahead
of the claim. Claims and re-searches go round the rows and entries from the last
one granted, so that no ``EVICT`` waits behind newer ones.

Completions leave in finish order. Each entry takes an eight-bit finish stamp
in the cycle it becomes a completion candidate, and each line that leaves the
buffer stamps its done-queue place the same way. One stamp is served at a time,
the lowest entry first within it, and the done queue's head only when its
stamp is served. Within a stamp the done queue's head goes ahead of the
payload read. The head is registered when it is taken and reaches the
completion queue one cycle later, as a payload read does, so the two never
meet and completions of both kinds in turn leave at one a cycle. At most every
entry and the 4 done-queue places hold a stamp at once (132 with 128 entries),
so eight bits never wrap onto a waiting stamp. A unique forward from the
buffer sets a flag on its slot, and the drain of a flagged slot has kind
``DRAIN_CLEAN``. The opcode field in ``u_payload`` carries a fetch flag
(bit 59), set for reads and for an ``UPGRADE`` from a cluster without a copy,
from which the completion's data source is taken.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - instance
     - macro
     - size (um)
     - use (128 words of 64 bits)
   * - ``u_payload``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - tracker payload by entry: line address, requester core, tag, opcode
   * - ``u_cq``
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - masked probe sets of waiting requests by entry; the chain links are flops
   * - ``u_wb0`` to ``u_wb7``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - writeback buffer, word k by slot
   * - ``u_wb8``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - writeback buffer, the eight check bytes by slot

The ten register files take 2,809 um2 and ``u_cq`` 361 um2, 3,170 um2 in all. Every
signal pin of both macros is on M4 along one long edge (the west edge in R0).
Writeback data is stored as received and corrected on every read. ``wmask_in`` is
tied to all ones. The kit ships no usable Verilog for either macro, so the
testbench has its own models. Both Liberty files are typical-only (clock to
output 218 ps, setup and hold 50 ps, 1.345 pJ per clock edge), so every figure
that rests on them is an estimate.

Clocking
--------

There is one clock, ``clk_home``, at 1.25 ns in the functional mode and 10 ns in
scan shift. Clock gates sit only at the last level of the tree. Each
``home_clock_gate`` is an LVT ``ICGx*`` cell with its test enable on ``scan_en``,
and drives at most about 60 fF, the load at which ``ICGx8DC`` reaches 60 ps of
output slew at TT. The data pipeline therefore has one gate per macro column and
stage, and tracker entries, slot headers and probe queues have one per group.
Each of the 21 macro clock pins has its own gate, enabled by that port's read,
write or chip enable, because the macro Liberty charges 2.15 mW per clock pin at
800 MHz. The tree is built from SLVT ``BUFx12f`` or larger, which the kit update
does not ban, routed on M5 and M6 with a non-default rule of double width and
spacing. Ungated leaves get a buffer matched to a gate, so that gated and
ungated flops are balanced.

Where placement spreads the registers of one gate over more than 60 um, the
gate is copied before the tree is built, one copy for each part of at most 60
um, each with the gate's clock, enable and test enable and standing at the
middle of its part. On route-03 the registers of one data group's gate spanned
222.8 um, and the tree builder padded every other branch towards its subtree
(runs/route-04). A ``BUFx12f`` stands at the ``clk_home`` port and drives the
trunk, so that the port's driver sees only the buffer.

The tree has about 17,000 flop sinks and 21 macro pins. At about 50 flops per
gate that is roughly 350 leaf gates, fed by four buffer levels. Delays below are
read from the SS Liberty at the loads shown, with wires from the platform's RC on
the non-default rule.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - level
     - cell
     - drives
     - delay at SS (ps)
   * - root
     - ``BUFx12f`` at the clock pin
     - M6 trunk of about 125 um to the centre
     - 55
   * - centre
     - ``BUFx24``
     - four branches of up to 110 um
     - 65
   * - region
     - ``BUFx16f``, about 16
     - about 60 fF each
     - 55
   * - leaf driver
     - ``BUFx12f``, about 90
     - four or five gates each
     - 45
   * - gate
     - ``ICGx8DC`` or matched buffer
     - at most 60 fF of flops
     - 65
   * - total
     -
     -
     - about 285

That leaves about 65 ps of the 350 ps insertion limit for detours, repair and
the spread between corners. The skew limit of 80 ps is planned as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - source
     - skew at SS (ps)
   * - gate load spread (35 to 60 ps for 20 to 60 fF), half left after grouping
     - 15
   * - LVT gates against SLVT matched buffers across corners
     - 15
   * - branch imbalance left after balancing
     - 20
   * - macro clock pins (25 fF each) on their own lightly loaded gates
     - 10
   * - routing detours and repair after the tree is built
     - 10
   * - reserve
     - 10
   * - total
     - 80

Insertion and skew are measured on flops and macro clock pins at every corner by
the project's insertion and skew script. Both shrink at TT and FF, so SS
decides.

Insertion delay
~~~~~~~~~~~~~~~

The specification's insertion delay is the clock latency that sign-off reports:
the mean clock arrival at the registers on port paths, at SS, with extracted
parasitics and the 5% late derate, from ``clk_home`` driven by the port model
(``BUFx2_ASAP7_75t_R``). Its limit is 350 ps, and the neighbours are built to
this figure. Skew is sign-off's spread of those arrivals about their mean.

The insertion and skew script reports a different figure: the latest arrival
at any flop or macro clock pin, from an ideal edge at the port, without derate,
and the spread between the latest late and the earliest early arrival over all
sinks. In the second pass it read 297.3 ps and 77.0 ps at SS where sign-off read
337 ps and 62.9 ps, and the mean of the script's arrivals was 267.4 ps.
Sign-off's figure is the higher one because of the port driver, which the
script leaves out, and the 5% derate (about 15 ps). Without a buffer at the
port, the ``BUFx2`` drove the wire to the tree's first buffers in the middle
of the block: on route-03's tree that added about 91 ps to the mean arrival
in the placement estimate. With a ``BUFx12f`` at the port, the driver adds
15 ps and the buffer with its wire about 20, 57 ps less in all
(runs/route-04). Sign-off's skew is lower because it covers only the port
registers and counts from the mean. The script keeps 350 ps and 80 ps as its
limits on its own figures.

We aim the frozen tree at about 330 ps and 70 ps by sign-off's definition. The
kit update raises the capacitance of M5 and M6, where the trunks run, by 6%,
which adds about 10 ps of insertion.

Reset and test
--------------

Only control state is reset: valids, flags, counters, credits and pointers. Slot
headers, payload and data registers are not. The reset is synchronous, from
``home_reset_sync``, so the scan flops (``SDFH*``, QN only) need no asynchronous
pin, and every gate of a reset register is enabled during reset. The valid,
ready and credit outputs and ``home_up`` are gated by the synchroniser's output,
which clears at once when ``rst_home_n`` falls. In ``test_mode`` the synchroniser
is bypassed and ``rst_home_n`` drives the reset directly.

After the reset releases, ``home_up`` waits for the ``home_drained`` input, which
the chip raises once no probe sent before the reset can still be answered. Until
then a stale response could be counted against a new request that reuses its
entry, because entries carry no generation bits.

The design has full scan in 16 chains of about 1,060 flops each, stitched after
placement and shifted at 100 MHz. The two synchroniser flops are not scanned.
``scan_out`` is tied low in the RTL and connected when the chains are stitched.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle with its long edges north and south. For the trial
we take 250 by 125 um:

* mapped cells, about 10,000 um2 at 50,000 cells;
* growth through scan, hold buffers, the clock tree and repair, 35%, which gives
  13,500 um2;
* macros, 3,170 um2, for a total of 16,670 um2;
* at 53% utilization, 31,450 um2, so a 2:1 outline of 250.8 by 125.4 um.

250 by 125 um gives 53.3%. The outline is fixed at RTL freeze from the measured
mapped area, with the same growth factor where the design is not yet routed, and
joins the locked limits then.

Fixed outline
~~~~~~~~~~~~~

The frozen RTL (commit bd3cc4d) maps to 10,410 um2 of cells. After scan, the
clock tree, hold buffers and repair through global routing it holds 13,657 um2
of cells, 31% more than mapped, with 3,170 um2 of macros and 120 um2 of taps:
16,947 um2 in all (run freeze build in ``runs/route-01-first-pass``). At 53%
that needs a core of 31,975 um2. With the core 2.16 um inside each die edge and
the die at 2:1, the outline is fixed at:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die width, height
     - 259.2 um, 129.6 um (4,800 sites, 480 rows)
   * - die area
     - 33,592 um2
   * - core
     - 254.88 by 125.28 um, 31,931 um2
   * - utilization at the measured area
     - 53.1%

The long edges stay north and south. The bump arrays of the integration notes
keep their pitch and origin, which gives 21 VDD and 18 VSS bumps on this
outline. The first full pass was built on the trial outline. The second
(``runs/route-02-full-pass``) uses this one.

Placement
~~~~~~~~~

The south band holds the nine buffer macros upright in one row, ``u_wb8`` in the
middle so that its check bytes reach every decoder within about 55 um (40 um on
average). The others are mirrored in pairs so that their pin edges face a shared
channel, which holds the decoders of those two words.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - position, west to east
     - instances
     - orientation
   * - pair 1
     - ``u_wb0``, ``u_wb1``
     - MY and R0, pins facing a 12 um channel
   * - pair 2
     - ``u_wb2``, ``u_wb3``
     - MY and R0
   * - middle
     - ``u_wb8``
     - R0, pins facing a channel of its own against the back of ``u_wb3``
   * - pair 3
     - ``u_wb4``, ``u_wb5``
     - MY and R0
   * - pair 4
     - ``u_wb6``, ``u_wb7``
     - MY and R0

With 2 um between pairs the row is about 137 um long, centred on the south edge.
The ingress and egress registers lie in a strip between the row and the south
edge, each word under its own macro, and the data pins follow the same order.

The tracker sits in the centre. ``u_payload`` stands just west of the middle of
the core, at x 113 um, mirrored so that its pins face east. The banked ack
decoders sit between the tracker and the north band. ``u_cq`` sits north-west
of the tracker, between the request logic and the probe queues, and is
mirrored too.

In the second pass ``u_payload`` stood at x 56 um with its pins facing west,
111 um from the centre of the tracker's cells, and the read address from the
tracker to it was the worst path. Moved to the middle, the frozen RTL of that
pass placed with 52.3 ps of setup slack at SS against 39.6 ps. In the third
pass the placer put the tracker around and west of the macro, its centre
43 um from the macro's, with the buffer's logic east of it. The pins of
``u_payload`` then face the tracker's eastern part and the combiner, not its
centre. The east fifth of the core, nearly empty in the second pass (0.20
cell density against about 0.5 elsewhere), now holds the buffer at 0.44; the
west fifth, with the request and completion logic, is the least dense at
0.32. That spread was not planned. The placer packs each unit towards its pins
and macros, and we keep the result because the utilization target is met over
the whole core and the less dense rows take the repair buffers and the kit
update's resizes without moving other cells. In the north band each
quadrant's probe queue and response capture sit under that quadrant's pins,
quadrant 0 at the west end.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 36 10 12 30

   * - edge
     - ports
     - pins
     - layer
     - pitch, span
   * - west
     - request, completion, ``home_up``, ``home_drained``, ``clk_home``, ``rst_home_n`` (clock and reset near the middle)
     - 232
     - M4
     - 0.48 um, 111 um of 125
   * - north
     - four probe and four response ports, quadrant 0 at the west
     - 592
     - M5
     - 0.384 um, 148 pins in 57 um per quadrant
   * - south
     - data ingress and egress, words in macro order, headers and control west of word 0
     - 1,285
     - M5, M7 spare
     - 0.096 um, 123 um of 250
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 34
     - M4
     - 2.4 um, 80 um of 125

The interfaces have 2,107 signal pins, 2,143 with clock, reset and test.

The south edge is the tight one. Its pins must be on vertical layers, and of
those M1 carries the rails, M3 the cells' own routing, and M9 the supply, which
leaves M5 and M7. M5 has a pitch of 0.048 um, so the 250 um edge has 5,208
tracks, and with one free track between pins 2,604 places. The M5 straps take
about 10% of them, which leaves about 2,340 places for 1,285 pins. Locally a word
has 128 pins (64 in, 64 out) in 12.3 um at 0.096 um, against the 14.4 um per word
under a pair, so the strap share there must stay under 15%. M7 (0.128 um with
one free track, 1,950 places) takes the pins where straps crowd M5.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - layer
     - direction
     - width, pitch (um)
     - use
   * - M1, M2
     - rails
     - 0.018, on every row
     - cell rails
   * - M5
     - vertical
     - 0.12, pairs every 5.4
     - straps, also over the macros, whose supply pins are M4 stripes
   * - M6
     - horizontal
     - 0.288, pairs every 5.4
     - straps
   * - M7
     - vertical
     - 0.544, pairs every 10.8
     - joins M6 to M8
   * - M8
     - horizontal
     - 1.6, pairs every 8
     - mesh
   * - M9
     - vertical
     - 1.6, pairs every 8
     - mesh; its straps are the block's supply pins

M7 straps are needed because M6 and M8 both run horizontally. Signals route on
M2 to M7 only. The widths and pitches are the starting values of the grid script
and are set by the IR result.

The static drop limit is 2.5% of the supply per rail. It is taken at the
typical corner with the workload's power, 2.5 mW more on each of the 11 macros,
and the bump feed points stated in :doc:`integration`, section Supply. The south
band carries the most current, about 4.4 mW for each two-port macro while
evictions stream, and gets the densest straps.

Vt
--

LVT is the base library and the only one for flops and clock gates. SLVT is
allowed on at most 32% of cells, where paths need it, and on the clock tree's
buffers. RVT may replace LVT off critical paths to recover leakage. Flops stay
LVT so that the kit update has no flop to swap.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - period
     - 1,250 ps at SS, 0.63 V, 100 C
   * - setup uncertainty
     - 40 ps
   * - hold
     - met at FF with 8 ps uncertainty, and at SS
   * - derates
     - 5% early and late on cells and nets, 10% on the macros (typical-only views)
   * - ECO reserve
     - about 50 ps of setup slack kept at SS in the frozen design

A register-to-register path at SS has 1,250 ps, less 40 ps uncertainty, 50 ps ECO
reserve, about 85 ps clock to output and 30 ps setup of an LVT ``SDFH`` flop, and
about 50 ps of late derate. That leaves about 1,000 ps of logic and wire per
stage. A macro read has 240 ps clock to output after derate, and the register of
cycle 4 sits within about 20 um of the macro pins.

Port budgets are delays outside the block, counted from the mean clock arrival
at the registers. Every input is captured in a flop before use, except the credit
returns, which only increment a counter, and ``home_drained``, which only gates
the rise of ``home_up``. Every output comes from a flop, apart from the reset
gating of valid, ready and credit outputs.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - interface
     - outside (ps)
     - inside (ps)
     - side
   * - request, completion, ``home_up``, ``home_drained``
     - 500
     - 750
     - west
   * - probes and responses
     - 560
     - 690
     - north
   * - data ingress and egress
     - 625
     - 625
     - south
   * - test ports
     - shift mode only
     -
     - east

The minimum input and output delay is 0 ps on every port. The boundary model is
a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.

Each macro input needs 50 ps of hold, 55 ps after derate, and 8 ps of
uncertainty on top. At FF a flop placed next to a macro launches in 30 to 40 ps,
and the macro's own gate may be up to about 25 ps later than the flop's. Each of
the about 870 macro inputs (80 on each register file, 73 on ``u_cq``) therefore
needs about 35 to 50 ps of added delay. These hold buffers are part of the 35%
growth.

Kit update ECO
--------------

After the database is frozen, the kit update bans every SLVT flip-flop and the
smallest-drive SLVT inverter, buffer, NAND2 and NOR2 (``INVxp33``, ``BUFx2``,
``NAND2xp33``, ``NOR2xp33``). It raises wire capacitance per unit length by 10% on
M1 to M4 and 6% on M5 to M7. The kit-update script copies the platform into the
build folder and applies both changes there, in the placement estimates and in
the extraction rules.

The ECO reads the frozen routed database, swaps each banned instance for its LVT
match, repairs timing on the raised RC with unchanged cells locked, and routes
incrementally. The raised RC moves clock arrivals unevenly (on kit-04 the
latest sink 7.9 ps later and the earliest 5.6 ps), so ahead of its repair the
ECO gives each leaf clock buffer whose sink lies more than 78 ps ahead of the
latest sink a slower flavour of the same cell, which keeps its layout and
wires, and holds the clock-tree script's skew within 80 ps. It must leave no banned instance, meet every target below on the
raised RC, and keep at least 90% of instances at their frozen location.
``hagfish_home_eco`` has the same limits as ``hagfish_home``, with a ``[frozen]``
table, corners on the updated extraction rules, and its own targets.

The frozen design keeps about 50 ps of setup slack at SS for the ECO. At SS a
banned gate swapped to LVT is about 7 ps slower (``BUFx2`` 28 to 35 ps,
``INVxp33`` 40 to 47 ps), and a full path with five of them loses about 35 ps. The
raised capacitance costs about 15 ps on a path of 1,000 ps whose delay is one
third wire. With SLVT flops the loss would be larger still (about 65 ps on a
path with two such flops and three ``BUFx2``), which is why flops stay LVT. The
reserve lets the ECO repair by swaps and small resizes in place instead of moving
cells. It is checked early by timing the first routed database on the updated
kit.

Database freeze: the frozen routed database is the one that ``make final``
builds from commit b81dd55 on, signed off in one ``make signoff`` from an
empty build folder at commit 29f07a1 (runs/route-12). Its timing ECO routes
only the nets it touched and their neighbours' nets. That database keeps
+52.9 ps of setup at SS in sign-off, and +9.2 ps on the updated kit before
the kit-update ECO (the project's extraction with the banned cells swapped),
so the update costs it 43.7 ps. Route-08 to route-10 signed off the database
of commit 61e31f4's flow (every net routed again in the timing ECO), with
+46.5 ps at SS and -2.1 ps on the updated kit.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - target
     - value
     - measured
   * - clock
     - 800 MHz, setup met at SS, 0.63 V, 100 C
     - +52.9 ps at SS (route-12)
   * - hold
     - met at FF and SS
     - +0.8 ps at FF, +19.4 ps at SS (route-12)
   * - setup and hold uncertainty
     - 40 ps, 8 ps
     - in the constraints (route-12)
   * - clock insertion
     - at most 350 ps
     - 296.7 ps (route-12)
   * - clock skew
     - at most 80 ps
     - 63.6 ps (route-12)
   * - request and completion port budget
     - 500 ps
     - met (route-12)
   * - snoop port budget
     - 560 ps
     - met (route-12)
   * - data port budget
     - 625 ps
     - met (route-12)
   * - SLVT share
     - at most 32% of cells
     - 10.1% (route-12)
   * - utilization
     - 53%
     - 53.9% (route-12)
   * - outline
     - 2:1, long edges north and south, fixed at 259.2 by 129.6 um
     - 259.2 by 129.6 um (route-12)
   * - pin sides
     - directory west, snoop north, data south
     - met (route-12)
   * - layers
     - signals up to M7, M8 and M9 for power
     - met (route-12)
   * - static IR drop
     - at most 2.5% per rail, 2.5 mW per macro
     - 1.61% VDD, 2.32% VSS (route-12)
   * - ack counter update
     - one cycle, four responses to one entry allowed
     - open
   * - request to first probe
     - at most 5 cycles
     - 4 cycles (bench)
   * - last response to forwarded line out
     - at most 7 cycles
     - 7 cycles (bench)
   * - requests, probes, responses per cycle
     - 1, 4, 4
     - 1, 4, 4 (bench)
   * - line data in and out
     - 51.2 GB/s each way
     - 51.2 GB/s each way (bench)
   * - outstanding transactions
     - 64 (64 to 128 allowed), set from the first synthesis
     - 64
   * - scan
     - 16 chains, shift at 100 MHz
     - 16 chains, shift met at 100 MHz (route-12)
   * - ECO
     - no banned cell, at least 90% in place, every target above on the raised RC
     - no banned cell, 100.0% in place, setup +8.2 ps at SS and hold +2.1 ps
       at FF on the raised RC, SIGNOFF PASS; the project's clock-tree check
       reads 80.0 ps of skew at SS, just over 80 (runs/kit-04)
