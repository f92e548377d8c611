Interface
=========

``hagfish_home`` is one home slice of the directory. The directory, west of it,
sends one decoded result per request. Home probes the sharers and the owner of
the line, counts their responses, and sends one completion per request. When an
owner has already evicted the line, home forwards the line from its writeback
buffer, and the same buffer drains evicted lines towards memory. Everything below
is seen at the ports of the module ``hagfish_home`` with its parameter
``TRACKER_ENTRIES`` at 64. Bit 0 is the least significant bit of every field.

Ports
-----

The ports appear in the module header in the order of this table. Sides are
those of the floorplan in :doc:`specification`, section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 46

   * - port
     - dir
     - width
     - side
     - use
   * - ``clk_home``
     - in
     - 1
     - west
     - the only clock, 800 MHz
   * - ``rst_home_n``
     - in
     - 1
     - west
     - reset, active low, asserted asynchronously
   * - ``req_valid``
     - in
     - 1
     - west
     - request offered
   * - ``req_ready``
     - out
     - 1
     - west
     - home takes the request (flop output)
   * - ``req_data``
     - in
     - 160
     - west
     - decoded directory result or ``CONFIG`` packet
   * - ``cpl_valid``
     - out
     - 1
     - west
     - completion transfer
   * - ``cpl_data``
     - out
     - 64
     - west
     - completion
   * - ``cpl_credit``
     - in
     - 1
     - west
     - returns one completion credit
   * - ``snp_prb{q}_valid`` (q = 0..3)
     - out
     - 1
     - north
     - probe transfer to quadrant q
   * - ``snp_prb{q}_data``
     - out
     - 96
     - north
     - probe
   * - ``snp_prb{q}_credit``
     - in
     - 1
     - north
     - returns one probe credit of port q
   * - ``snp_rsp{q}_valid`` (q = 0..3)
     - in
     - 1
     - north
     - response transfer
   * - ``snp_rsp{q}_data``
     - in
     - 48
     - north
     - response
   * - ``snp_rsp{q}_credit``
     - out
     - 1
     - north
     - grants one response credit on port q
   * - ``dat_in_valid``
     - in
     - 1
     - south
     - line transfer into home
   * - ``dat_in_hdr``
     - in
     - 64
     - south
     - ingress header
   * - ``dat_in_data``
     - in
     - 576
     - south
     - line, eight codewords
   * - ``dat_in_credit``
     - out
     - 1
     - south
     - grants one data credit
   * - ``dat_out_valid``
     - out
     - 1
     - south
     - line transfer out of home
   * - ``dat_out_hdr``
     - out
     - 64
     - south
     - egress header
   * - ``dat_out_data``
     - out
     - 576
     - south
     - line, eight corrected codewords
   * - ``dat_out_credit``
     - in
     - 2
     - south
     - bit 0 returns a forward-class credit, bit 1 a drain-class credit
   * - ``home_up``
     - out
     - 1
     - west
     - home is out of reset and holds its full credit counts
   * - ``home_drained``
     - in
     - 1
     - west
     - nothing from before home's last reset is left in the mesh or the clusters (synchronous to ``clk_home``)
   * - ``scan_en``
     - in
     - 1
     - east
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - east
     - test mode, bypasses the reset synchroniser
   * - ``scan_in``
     - in
     - 16
     - east
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - east
     - scan chain outputs (tied low in RTL, driven once the chains are stitched)

Transfers and credits
---------------------

The request port is a valid and ready handshake. A request is taken at a rising
edge of ``clk_home`` where ``req_valid`` and ``req_ready`` are both high. The
directory must hold ``req_data`` stable while ``req_valid`` is high and the
request has not been taken.

Every other port is credit based, and every cycle in which a ``_valid`` is high is
one transfer. A credit signal returns one credit for every cycle in which it is
high, so eight credits can come back as eight consecutive high cycles. A credit
pulse and a transfer in the same cycle are both counted.

.. list-table::
   :header-rows: 1
   :widths: 24 14 22 40

   * - port
     - credits held by
     - count
     - rule
   * - ``cpl``
     - home
     - completion limit (16)
     - one credit per completion, returned on ``cpl_credit``
   * - ``snp_prb{q}``
     - home
     - probe limit per port (16)
     - one credit per probe, returned on ``snp_prb{q}_credit``
   * - ``dat_out``, forward class
     - home
     - forward limit (8)
     - used by every line with kind ``FORWARD``, returned on ``dat_out_credit[0]``
   * - ``dat_out``, drain class
     - home
     - drain limit (8)
     - used by every drain, returned on ``dat_out_credit[1]``
   * - ``snp_rsp{q}``
     - neighbour
     - 8 per port
     - home grants 8 after ``home_up`` rises, then one for each response it takes
   * - ``dat_in``
     - neighbour
     - at most 8 outstanding
     - home grants 8 after ``home_up`` rises, then one per line written into the buffer (a line is written at the edge after it is taken)

Home's egress counters hold their limits when ``home_up`` rises and fall by one
per transfer. Counting from the rise of ``home_up``, or from the last ``CONFIG``,
home never makes more transfers on a port, or in a data class, than the limit
then in force plus the credits returned since. Missing
credits back up home's queues, which in turn take ``req_ready`` low. Nothing is
dropped.

Home never stalls the response ports. It takes a response in every cycle on
every port. A credit port carries at most one pulse per cycle, so home keeps a
count of the credits it owes on each port (the 8 grants after ``home_up`` and
one for each response taken) and pulses in every cycle while that count is not
zero, starting at most 4 cycles after the count leaves zero. With no backlog a
response's credit is therefore back at most 4 cycles after the response, and a
backlog drains at one credit per cycle.

Data credits are granted only while the free slots of the buffer exceed the
credits outstanding plus the lines taken but not yet written. They follow the
same rule as response credits while there are free slots: one pulse per cycle
while credits are owed, the first at most 4 cycles after the count leaves zero.
A full buffer withholds data credits and changes nothing else. In particular it
never holds ``req_ready``.

Field layouts
-------------

Request
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``req_data``
     - field
   * - [2:0]
     - opcode: 0 ``READ_SHARED``, 1 ``READ_UNIQUE``, 2 ``UPGRADE``, 3 ``EVICT``, 4 ``CONFIG``, 5 to 7 reserved
   * - [42:3]
     - line address, 40 bits
   * - [50:43]
     - requester core; its cluster is core[7:2]
   * - [58:51]
     - requester tag
   * - [59]
     - owner valid
   * - [65:60]
     - owner cluster
   * - [129:66]
     - sharer vector; bit c is cluster c, which is in quadrant c/16
   * - [159:130]
     - zero for every opcode; home ignores them

Probe
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``snp_prb{q}_data``
     - field
   * - [1:0]
     - kind: 0 ``INV``, 1 ``FWD_SHARED``, 2 ``FWD_UNIQUE``
   * - [41:2]
     - line address
   * - [49:42]
     - requester core
   * - [57:50]
     - requester tag
   * - [64:58]
     - home entry (tracker entry number, 0 to 63)
   * - [70:65]
     - target cluster, always in quadrant q of the port
   * - [95:71]
     - zero

Response
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``snp_rsp{q}_data``
     - field
   * - [1:0]
     - kind: 0 ``INV_ACK``, 1 ``FWD_DONE``, 2 ``FWD_EVICTED``; 3 must not be sent
   * - [8:2]
     - home entry, copied from the probe
   * - [14:9]
     - responder cluster, not used by home
   * - [47:15]
     - ignored

A response may arrive on any of the four ports. It normally comes on its
responder's quadrant, but home does not check the port.

Completion
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``cpl_data``
     - field
   * - [3:0]
     - status: 0 ``OK``, 1 ``WB_DONE``, 2 ``CONFIG_DONE``, 8 ``ERR_TIMEOUT``, 9 ``ERR_OWNER_DISABLED``, 10 ``ERR_OPCODE``
   * - [5:4]
     - data source: 0 none, 1 owner, 2 home buffer, 3 memory
   * - [13:6]
     - requester core
   * - [21:14]
     - requester tag
   * - [61:22]
     - line address
   * - [63:62]
     - zero

Every error status, ``WB_DONE`` and ``CONFIG_DONE`` carry source none. A
completion with source memory is the request for the memory read of that line.

Data headers
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``dat_in_hdr``
     - field
   * - [1:0]
     - kind: 0 ``DIRTY``, 1 ``CLEAN``
   * - [41:2]
     - line address
   * - [47:42]
     - source cluster
   * - [63:48]
     - ignored

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``dat_out_hdr``
     - field
   * - [1:0]
     - kind: 0 ``FORWARD``, 1 ``DRAIN_DIRTY``, 2 ``DRAIN_CLEAN``
   * - [41:2]
     - line address
   * - [49:42]
     - destination core: the requester core for ``FORWARD``, {2'b00, source cluster} for a drain
   * - [57:50]
     - requester tag for ``FORWARD``, zero for a drain
   * - [58]
     - class: 0 forward, 1 drain (the credit class used)
   * - [59]
     - poison: some word of the line had an uncorrectable error
   * - [63:60]
     - zero

Line data
~~~~~~~~~

A line is 72 bytes, eight words of 64 data bits, each with a check byte, as in the
reference slides "The Dynamic Granularity Memory System", section "Unified
data/ECC layout". In ``dat_in_data`` and ``dat_out_data``, word k (k = 0 to 7) is
in bits [64k+63:64k] and its check byte in bits [512+8k+7:512+8k].

Configuration
-------------

A request with opcode 4 (``CONFIG``) writes the configuration. It uses the request
bits as follows. There is no read-back.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - ``req_data``
     - field
     - reset value
   * - [6:3]
     - quadrant enables, bit q enables quadrant q; always written
     - 4'b1111
   * - [11:7]
     - probe credit limit of each probe port, 1 to 31; 0 keeps the value
     - 16
   * - [16:12]
     - completion credit limit, 1 to 31; 0 keeps
     - 16
   * - [21:17]
     - data forward-class credit limit, 1 to 31; 0 keeps
     - 8
   * - [26:22]
     - data drain-class credit limit, 1 to 31; 0 keeps
     - 8
   * - [34:27]
     - probe timeout in units of 16 cycles, 1 to 255; 0 keeps
     - 64 (1,024 cycles)
   * - [50:43], [58:51]
     - requester core and tag, echoed in the completion
     -
   * - other bits
     - ignored
     -

Note that the quadrant enables are written by every ``CONFIG``, so a packet that
means to change only a limit must repeat the enables.

A ``CONFIG`` allocates no tracker entry. It waits until all of the following
hold:

* every tracker entry is free or timed out;
* the completion queue and both data egress queues are empty, and all of their
  credits have come back;
* for every quadrant enabled in the new configuration, the probe queue is empty
  and all of its probe credits have come back.

The ``CONFIG`` then applies every field in one cycle, sets each egress credit
counter to its new limit, and sends ``CONFIG_DONE`` (source none, core and tag
echoed, address zero), which uses one completion credit of the new limit. No
request taken after the ``CONFIG`` starts before it has applied. ``req_ready``
is low while the ``CONFIG`` waits, except that one more request may be taken
while it waits, and that request waits behind it.
Response and data ingress credits are not affected.

For a quadrant disabled in the new configuration, the ``CONFIG`` waits for
neither the probe queue nor the probe credits. Probes still queued for that
quadrant when the ``CONFIG`` applies are discarded. They can only belong to
timed-out entries. A discarded probe is never answered, so its entry stays out
of the free pool, and the tracker is short of that entry until home is reset.

While a quadrant is disabled, its probe credit counter holds the limit and
pulses on its ``snp_prb{q}_credit`` are ignored. A ``CONFIG`` that enables the
quadrant again sets the counter to the limit like every other counter, so the
chip must have emptied that quadrant's mesh stop of home's probes before it
sends that ``CONFIG``.

Transactions
------------

Each request, of every opcode, is one request transfer and produces exactly one
completion.

Reads and upgrades
~~~~~~~~~~~~~~~~~~

``READ_SHARED``, ``READ_UNIQUE`` and ``UPGRADE`` allocate a tracker entry. If
another entry with the same tag hash is in flight, the new entry waits behind the
newest of them and becomes active when that one completes. Otherwise it is
active at once.

When the entry becomes active, home decides how to serve it from the request's
own fields. Below, R is the requester's cluster (core[7:2]), S the sharer vector
and O the owner cluster, which counts only when the owner valid bit is set.

An ``UPGRADE`` whose requester still holds a copy, because S[R] is set or
because O is valid and equal to R, only invalidates. Home sends ``INV`` to every
cluster in S, and to O when it is valid, except R itself and clusters in
disabled quadrants. It sends no forward, an owner in a disabled quadrant is not
an error, and the completion has source none.

In every other case the request is served as a read. An ``UPGRADE`` whose
requester holds no copy is served exactly as a ``READ_UNIQUE``, and in the rest
of this document a read includes it. A read whose owner is valid and lies in a
disabled quadrant completes at once with ``ERR_OWNER_DISABLED`` and sends no
probe. Otherwise home sends:

* ``INV`` to every cluster in S, except R, O when it is valid, and clusters in
  disabled quadrants;
* ``FWD_SHARED`` (for ``READ_SHARED``) or ``FWD_UNIQUE`` (for ``READ_UNIQUE`` and
  an ``UPGRADE`` served as one) to O when it is valid.

Home sends ``INV`` to whatever sharers the vector names, whatever the opcode. The
directory gives a ``READ_SHARED`` an empty vector when the sharers may keep the
line. Each probe goes to the port of its target's quadrant.

The entry's pending count is the number of probes sent, at most 64. Each response
that carries the entry's number takes one off the count, and four in one cycle
take four off. When the count reaches zero, or was zero when the entry became
active, the entry is done and completes with status ``OK``:

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - case
     - source
     - data
   * - a ``FWD_DONE`` was received
     - owner
     - the owner sends the line to the requester directly
   * - a ``FWD_EVICTED`` was received
     - home buffer
     - home sends the line on ``dat_out`` before the completion
   * - a read with no owner
     - memory
     - the completion asks for the memory read
   * - an ``UPGRADE`` whose requester holds a copy
     - none
     -

An owner that answers ``FWD_SHARED`` with ``FWD_DONE`` sends the line to the
requester, keeps its own copy and stays owner. Home does nothing further for
it.

For ``FWD_EVICTED`` home uses the buffer slot whose header holds the same 40-bit
line address and whose source cluster equals the owner cluster. If no such slot
holds a line yet, the entry waits until that line arrives on ``dat_in``. Home
sends the corrected line with kind ``FORWARD``, the forward class, the requester
core and tag, and the poison bit of the line. The completion follows in a later
cycle. The slot stays in the buffer, because it belongs to the owner's
``EVICT``. A forward for a ``READ_UNIQUE``, or for an ``UPGRADE`` served as one,
hands the line, its ownership and its dirty data to the requester, so the
owner's ``EVICT`` later drains that slot with kind ``DRAIN_CLEAN``. A forward for
a ``READ_SHARED`` leaves the slot's kind as it came in.

Evictions
~~~~~~~~~

The evicting cluster of an ``EVICT`` is its requester core[7:2]. An ``EVICT``
allocates an entry and chains by hash like any request, and sends no probe. When
it is active, it claims the slot with the same line address and source cluster,
and waits for the line if it has not arrived. It then drains the line on
``dat_out`` (drain class, kind ``DRAIN_DIRTY`` or ``DRAIN_CLEAN`` from the ingress
kind, destination {2'b00, cluster}, tag zero), frees the slot, and in a later
cycle sends ``WB_DONE`` (source none). A slot that a unique forward has handed
on drains with kind ``DRAIN_CLEAN`` (section Reads and upgrades), so that an old
owner's write-back never overwrites the new owner's.

An arriving line takes a free slot and waits there for its ``EVICT``. It holds no
tracker entry and never holds ``req_ready``. An ``EVICT`` and its line may arrive
in either order and at any distance, including in the same cycle and one cycle
apart.

Reserved opcodes
~~~~~~~~~~~~~~~~

Opcodes 5 to 7 complete with ``ERR_OPCODE``, source none, with core, tag and
address echoed. They hold a tracker entry and chain by hash like a read, so
they complete in their chain's order.

Completions at a glance
~~~~~~~~~~~~~~~~~~~~~~~

As in section Reads and upgrades, a read here includes an ``UPGRADE`` whose
requester holds no copy.

.. list-table::
   :header-rows: 1
   :widths: 40 24 16 20

   * - request and outcome
     - status
     - source
     - address
   * - read, owner answered ``FWD_DONE``
     - ``OK``
     - owner
     - line
   * - read, owner answered ``FWD_EVICTED``
     - ``OK``
     - home buffer
     - line
   * - read, no owner
     - ``OK``
     - memory
     - line
   * - ``UPGRADE`` whose requester holds a copy
     - ``OK``
     - none
     - line
   * - ``EVICT``
     - ``WB_DONE``
     - none
     - line
   * - ``CONFIG``
     - ``CONFIG_DONE``
     - none
     - zero
   * - read, owner in a disabled quadrant
     - ``ERR_OWNER_DISABLED``
     - none
     - line
   * - any entry that timed out
     - ``ERR_TIMEOUT``
     - none
     - line
   * - opcode 5 to 7
     - ``ERR_OPCODE``
     - none
     - as given

SEC-DED code
------------

Each word is one 72-bit codeword of an extended Hamming code, with data bits
d[63:0] and check byte c[7:0]. The codeword positions are numbered 1 to 71, and
c[7] is an overall parity bit outside them.

* Check bit c[j] (j = 0 to 6) sits at position 2^j (1, 2, 4, 8, 16, 32, 64).
* The other 64 positions, in increasing order, hold d[0] to d[63].
* c[j] is the XOR of every data bit whose position has bit j set.
* c[7] is the XOR of all 64 data bits and c[0] to c[6], so the 72 bits have even
  parity.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - data bits
     - positions
   * - d[0] to d[3]
     - 3, 5, 6, 7
   * - d[4] to d[10]
     - 9 to 15
   * - d[11] to d[25]
     - 17 to 31
   * - d[26] to d[56]
     - 33 to 63
   * - d[57] to d[63]
     - 65 to 71

To decode, home recomputes c[6:0] from the received data. The syndrome s[6:0] is
the received c[6:0] XOR the recomputed bits, and p is the XOR of all 72 received
bits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - syndrome
     - result
   * - s = 0, p = 0
     - no error
   * - s = 0, p = 1
     - c[7] is wrong and is corrected (single error)
   * - s = 1 to 71, p = 1
     - the bit at position s is wrong and is corrected, data or check (single error)
   * - s > 71, p = 1, or s != 0, p = 0
     - uncorrectable: the word passes unchanged and the line's poison bit is set

The buffer stores each line as received and corrects it on every read. The egress
carries the corrected codewords, data and check bytes, so a line with single
errors leaves home exactly as it was encoded. Home reports errors only through
the poison bit.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - data
     - check byte
   * - 64'h0000_0000_0000_0000
     - 8'h00
   * - 64'h0000_0000_0000_0001
     - 8'h83
   * - 64'h8000_0000_0000_0000
     - 8'hc7
   * - 64'h0123_4567_89ab_cdef
     - 8'h9c
   * - 64'hffff_ffff_ffff_ffff
     - 8'hff

For example, d[0] flipped gives s = 3 and p = 1. d[0] and d[1] flipped give s = 6
and p = 0, an uncorrectable word. Three flips at positions 1, 62 and 64 give
s = 127 and p = 1, which is also uncorrectable.

Tag hash
--------

Home orders requests by a 14-bit hash of the line address a[39:0]::

   hash[13:0] = a[13:0] ^ a[27:14] ^ {2'b00, a[39:28]}

Two addresses with the same hash are treated as the same line for ordering, so
the later request waits although it need not. For example, 40'h00_0000_0001 and
40'h00_0000_4000 have the same hash. A line is served from the buffer only after
a full compare of the 40-bit address and the source cluster.

Ordering
--------

* Requests with the same hash become active and complete in the order home took
  them.
* Across different hashes, completions go out in the order their entries finish.
  ``CONFIG`` and reserved opcodes complete in that order too, relative to
  requests. An entry finishes when it becomes active with nothing to wait for
  (a ``CONFIG``, a reserved opcode, or a read or ``UPGRADE`` without probes),
  when its last response is taken, when it times out, or, for a forward from the
  buffer and for an ``EVICT``, when its line leaves. Entries that finish in the
  same cycle complete in any order among themselves. A completion therefore
  waits only for completions of entries that finished before it.
* The probes of one quadrant go out in the order their entries became active.
  The order of one entry's probes is free, and so is the order across quadrants.
* When a forward and a drain are ready in the same cycle, the forward goes out
  first. Drains of different lines leave in any order.
* A line forwarded from the buffer leaves before its completion, and a drain
  leaves before its ``WB_DONE``.
* Because a request waits behind an ``EVICT`` of its line until the ``WB_DONE``,
  every drain of a line leaves ``dat_out`` before any completion with source
  memory for a request of that line taken after the ``EVICT``.

Timeout
-------

Each entry has a timeout counter, loaded with the timeout field when the entry
becomes active. A global tick every 16 cycles takes one off the counter of every
active entry. An entry that reaches zero while it still waits for responses
completes with ``ERR_TIMEOUT``, and its successor in the chain becomes active.
The timeout therefore fires between 16(T - 1) and 16T + 16 cycles after
activation, for a timeout field T, and the testbench accepts that window.

A request that waits in a chain is not active, so its counter is neither loaded
nor decremented while it waits. However long a chain takes, each request in it
gets the full timeout from its own activation.

An entry whose responses are all in never times out, even while it waits for a
line (an ``EVICT`` before its line, or a forward answered ``FWD_EVICTED``). That
line is already owed and its data credit granted, so the wait cannot fail, and a
timeout there would strand the line in a slot that nothing drains.

A timed-out entry stays out of the free pool until late responses bring its
count to zero, or until home is reset. These responses are counted and do
nothing else, so a late ``FWD_EVICTED`` sends no line and no second completion
follows. Probes still queued when the entry times out are sent all the same,
unless a ``CONFIG`` discards them (section Configuration). Each quadrant's probe
queue has two places. Each place holds one request's probes for that quadrant,
up to 16 ``INV`` and one forward, and every probe of a queued place is sent. Probes that have not
yet entered their queues, because the probe stage is stalled behind a full
queue, are never sent once their entry times out: the entry then owes
responses only for the probes already queued or sent, and the probe stage moves
on to the next request. A response to a free
entry, or to a timed-out entry whose count is already zero, is dropped, and so is
a response with an entry number of 64 or more.

Latency and throughput
----------------------

Without contention:

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - figure
     - measured
     - limit
   * - ``req_to_probe_cycles``
     - from the edge that takes a request to the first edge at which a ``snp_prb{q}_valid`` is high for it
     - at most 5 cycles
   * - ``rsp_to_line_cycles``
     - from the edge that takes the last response of an entry answered ``FWD_EVICTED``, with its line already in the buffer, to the first edge at which ``dat_out_valid`` is high for it
     - at most 7 cycles

A read with no probes, or an ``UPGRADE`` with none, completes without waiting for
any response. Other latencies are not specified.

Sustained, home takes one request, sends four probes, takes four responses,
sends one completion, takes one line and sends one line per cycle. With 64-byte
payload lines at 800 MHz that is 51.2 GB/s each way. The line rate must hold
whatever the order of an ``EVICT`` and its line, including when every line
arrives up to 9 cycles after its ``EVICT`` is taken, and it must hold
for lines forwarded from the buffer as well as for drains. The design holds it
at every lag measured, from 9 to 40 cycles after the ``EVICT``, in a stream of one
``EVICT`` a cycle with every credit returned after 2 cycles, from the 750th
``EVICT`` on, with 64 and 128 entries (run rtl-04). In a stream of one request
a cycle, an ``EVICT`` and a ``READ_UNIQUE`` in turn, it takes one request a
cycle with every line 0 to 40 cycles after its ``EVICT``, with 64 and 128
entries (run rtl-05).

The testbench measures this in four phases, with neighbours that return
credits 2 cycles after a transfer:

* reads: ``READ_UNIQUE`` to distinct lines, each with one sharer in every quadrant
  and no owner (four ``INV``, completion source memory);
* evictions: ``EVICT`` to distinct lines with their lines on ``dat_in``, drained on
  ``dat_out``;
* evictions with each line after its ``EVICT``: ``EVICT`` to distinct lines, each
  line on ``dat_in`` 3 cycles after its ``EVICT`` is taken, for at least 1,000
  lines. This phase reports ``evict_first_data_in_gbps`` and
  ``evict_first_data_out_gbps``, and each must reach 51.2 GB/s;
* forwards from the buffer: batches of 120 owners' lines are put in the buffer,
  then read one per cycle, each read naming the owner, which answers
  ``FWD_EVICTED``. The owners' ``EVICT`` packets follow. Over a window of 100
  cycles a batch, in which ``dat_out`` carries forwards only, the phase reports
  ``buffer_forward_data_out_gbps``, which must reach 51.2 GB/s.

A forwarded line keeps its slot until its ``EVICT`` drains it, so a stream of
forwards alone lasts at most one buffer of lines.

The data rate is 64 bytes times lines per cycle times 0.8 GHz.

Reset and home_up
-----------------

``rst_home_n`` is asserted asynchronously and released through a two-flop
synchroniser. From the moment it falls, ``home_up``, ``req_ready``, every
``_valid`` output and every credit output are low, so a request offered at the
next edge is not taken. Only control state is reset: valids, flags, counters,
credits and pointers. Slot headers, payload and data registers keep whatever
they held, but no slot is valid after reset. The control state is reset on clock
edges, so ``clk_home`` must run during reset, and ``rst_home_n`` must stay low for
at least 2 rising edges.

``home_up`` rises only in a cycle where ``home_drained`` is high. It rises at
least a fixed number of cycles after ``rst_home_n`` rises, and at most 8 cycles
after the later of the rise of ``rst_home_n`` and the rise of ``home_drained``.
The fixed number is free and the testbench accepts any value up to 8. While
``home_up`` is high, ``home_drained`` is ignored until the next reset.
``req_ready`` rises no earlier than ``home_up``. When ``home_up`` rises, the
configuration holds its reset values, every egress counter holds its limit, and
home grants 8 credits on each ``snp_rsp{q}_credit`` and 8 on ``dat_in_credit``.
The first request is taken at the first edge with ``req_ready`` high, like any
other.

The chip's reset sequence holds ``home_drained`` low until every probe that home
sent before its reset has been answered or dropped, and no transfer to or from
home is left in the mesh or the clusters, and then drives it high. When nothing
was left, at power-up for example, it may already be high when ``rst_home_n``
rises. Without this, a response to a
probe sent before the reset could reach home after ``home_up`` and be counted
against a new request that reuses the same entry, which would then complete
before its own probes were answered.

While ``home_up`` is low, the neighbours must:

* drop every transfer to and from home that they hold, and send none;
* clear every credit they hold towards home, and return no credit to home;
* leave their own buffers empty for home's full egress limits.

Home drops a response or line that arrives while its reset is asserted. In
``test_mode`` the synchroniser is bypassed and ``rst_home_n`` drives the internal
reset directly.

Where requests meet
-------------------

These cases follow from the rules above. They are listed because the testbench
must expect exactly these outcomes.

Same line and same hash
~~~~~~~~~~~~~~~~~~~~~~~

* Two requests for one line: the second waits behind the first and becomes
  active when the first is done, at whatever distance it arrived, including in
  the cycle the first receives its last response and the cycle after. Its
  completion follows the first one's on ``cpl``. Its probes may leave before the
  first one's completion, when that completion waits for a credit.
* Different addresses with the same hash: handled exactly as one line. The
  waiting request does not use the other's data.
* A chain of any length is served in arrival order. Every waiting request holds a
  tracker entry. Once the tracker is full, up to two more requests are taken
  into the request registers, and then ``req_ready`` falls.

Evictions and forwards
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - line arrives before its ``EVICT`` is active
     - the line waits in a slot; the ``EVICT`` finds it when active and drains it
   * - ``EVICT`` active before its line arrives
     - the ``EVICT`` waits; the arriving line is handed to it and drained
   * - ``EVICT`` and line in the same cycle, or one or two cycles apart
     - they meet as above; neither waits for ever
   * - read forwards to owner O, O answers ``FWD_EVICTED``, O's line already in a slot
     - the line is forwarded from the slot, then the completion (home buffer); O's ``EVICT``, behind the read, then drains the same slot and sends ``WB_DONE``
   * - read forwards to O, ``FWD_EVICTED`` arrives before O's line
     - the read waits for the line, forwards it on arrival, then completes; the ``EVICT`` drains it afterwards
   * - line and ``FWD_EVICTED`` in the same cycle or one cycle apart
     - they meet; the forward is served once
   * - O's ``EVICT`` taken before a read that names O as owner
     - excluded by the directory's order; if it happens, the ``EVICT`` drains first, and the read, whose responses are all in, waits for a line that never comes and holds its chain until reset
   * - lines of one address from two clusters in the buffer
     - each is found only by its own source cluster, and drained by its own ``EVICT`` in chain order
   * - two lines of one address from one cluster in the buffer
     - cannot happen under the directory's rules; if it does, which one a search finds is free
   * - ``EVICT`` active long before its line arrives
     - the ``EVICT`` waits for its line however long it takes, since a wait for a line never times out

Responses
~~~~~~~~~

* Up to four responses to one entry in one cycle, on any ports: the count falls
  by their number in that cycle, and the entry is done in that cycle if the count
  reaches zero.
* Responses to different entries in one cycle are all counted.
* The last response and the timeout expiry in the same cycle: exactly one
  completion is sent, either the normal one or ``ERR_TIMEOUT``. Home never sends
  a forward line and then ``ERR_TIMEOUT`` for the same entry.

Credits and full resources
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A completion without a credit waits, and later completions wait behind it in
  order. ``req_ready`` falls before the completion queue could overflow. Other
  work may stall behind a full completion queue, but nothing is dropped.
* Forward credits withheld: forwards and their completions wait, and any request
  chained behind them waits. Drains of other lines carry on. Drain credits
  withheld: the reverse.
* Probe credits withheld on one port: that quadrant's probes wait in order, and
  the other quadrants carry on until the waiting queue fills and ``req_ready``
  falls. Entries waiting for those probes may time out.
* Tracker full: up to two more requests are taken into the request registers,
  then ``req_ready`` is low. Buffer full: data credits are withheld.

Configuration under traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A ``CONFIG`` taken behind traffic waits until no entry is active or waiting,
  and until the queues and credits named in section Configuration are back.
  Requests behind it wait.
* Lines that arrive ahead of their ``EVICT`` wait in slots and do not hold the
  ``CONFIG``. Their ``EVICT`` requests, taken after it, claim them once it has
  applied.
* A timed-out entry does not hold the ``CONFIG``, even when its late responses
  never arrive.
* A cluster stops answering, a read that probed it times out, and its mesh stop
  keeps home's probe credits. A ``CONFIG`` that disables the cluster's quadrant
  still applies and completes with ``CONFIG_DONE``, and it discards that
  quadrant's queued probes. Later requests skip the disabled quadrant and
  complete normally on the other three, unless their owner is in it.
* If more probes wait for the dead quadrant than its credit limit and the two
  places of its queue hold, the probe stage stalls and ``req_ready`` falls. Each
  request held there times out in turn and sends none of its waiting probes
  (section Timeout), so the stall clears one timeout at a time and the
  ``CONFIG`` behind it is taken. Software should still disable a quadrant as
  soon as one of its clusters times out, because each stalled request costs a
  full timeout.
* New enables, limits and timeout apply to every entry that becomes active after
  the ``CONFIG``.

Reset of home alone
~~~~~~~~~~~~~~~~~~~

A reset of home alone, with the neighbours running, loses every transaction in
flight, every line in the buffer (dirty lines too) and the configuration. No
completion is sent for what was lost. Bringing the directory and the clusters
back to a consistent state for those lines is the chip's reset sequence and not
home's. Because ``home_up`` waits for ``home_drained``, no response to a probe of
the lost transactions reaches the new ones. Traffic may start in the first
cycle that the rules of section Reset and home_up allow.
