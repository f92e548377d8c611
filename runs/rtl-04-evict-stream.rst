EVICTs among reads at one request a cycle
=========================================

The RTL of a163817 left some ``EVICT``\ s waiting for ``WB_DONE`` for as long
as traffic lasted when the directory offered an ``EVICT`` and a
``READ_UNIQUE`` in turn at one request a cycle, with each line a few cycles
after its ``EVICT``. The bench test ``evict_stream`` makes that stream: 3,000
requests, each ``EVICT`` from the next cluster with fewer than two evictions
outstanding, its line L cycles after the take, reads with no owner and no
sharer, every credit returned 2 cycles after its transfer. It requires every
``WB_DONE`` within 64 cycles of its ``EVICT`` and the stream taken in 3,100
cycles.

Cause
-----

Two things held the ``EVICT``\ s back:

* Completions leave in finish order by stamp. A payload completion reaches
  the completion queue one cycle after its grant, but the done queue's head
  went out in the cycle it was taken, and not in a cycle with a payload
  return. With reads and ``WB_DONE``\ s finishing in turn, each done-queue
  completion lost a cycle behind the read ahead of it, so the served stamp
  fell 4 to 5 behind the newest, the done queue stayed full, and drains,
  which issue only while the done queue has room, kept the drain queue at 3
  or 4 of its 4 places. The 8 wait rows then filled with lines waiting to be
  claimed.
* An ``EVICT`` that found no free wait row searches again when its line
  arrives, but only while the drain queue had space in the previous cycle,
  and a place taken by a wait-row claim counted as no space. Claims took
  every place that freed, so such an ``EVICT`` never searched.

Fix
---

Commit 51e4dc1, in ``home_tracker``:

* The done queue's head is registered when it is taken and reaches the
  completion queue one cycle later, as a payload read does. A taken head and
  a payload grant never fall in the same cycle, and within a stamp the head
  goes first, so alternating kinds keep one completion a cycle.
* The re-search of an ``EVICT`` counts a place that a claim takes as space,
  since a search hit goes ahead of a claim at the drain queue input.

The second change alone leaves ``evict_stream`` failing (691 ``EVICT``\ s over
64 cycles at L = 5, requests taken at 0.907 a cycle); the first alone passes
it. The second is what lifts the line rate of late lines below, and the
bench test ``slow_drain`` needs it: 2,000 ``EVICT``\ s as fast as home takes
them, each line 14 to 30 cycles after its ``EVICT``, and the drain neighbour
returning each credit 15 to 17 cycles after its transfer, so that drains are
slower than arrivals and the wait rows overflow. It requires every
``WB_DONE`` within 1,200 cycles of its ``EVICT``.

Results
-------

``evict_stream`` with 64 entries, longest wait from ``EVICT`` to ``WB_DONE``
in cycles (``EVICT``\ s over 64 of 1,500 in parentheses):

.. list-table::
   :header-rows: 1

   * - L
     - a163817
     - 51e4dc1
   * - 0
     - 10
     - 10
   * - 5
     - 2,922 (44)
     - 13
   * - 9
     - 2,938 (44)
     - 17
   * - 14
     - 22
     - 22

``slow_drain``, longest wait in cycles (``EVICT``\ s over 1,200 of 2,000 in
parentheses); "first only" is 51e4dc1 without the re-search change:

.. list-table::
   :header-rows: 1

   * - lag / credit delay
     - a163817
     - first only
     - 51e4dc1
   * - 14 / 15
     - 4,734 (52)
     - 4,735 (52)
     - 302
   * - 15 / 16
     - 4,989 (52)
     - 4,990 (52)
     - 300
   * - 16 / 17
     - 5,239 (52)
     - 5,240 (52)
     - 326
   * - 30 / 16
     - 4,973 (14)
     - 4,974 (14)
     - 706

A scan of 72 shapes (lag 10 to 32, credit delay 14 to 20) was made to choose
these four. The RTL without the re-search change starved an ``EVICT`` for the
whole stream in only 4 of them and waited 907 to 2,155 cycles in a few more,
so a small change of timing could hide the fault from this test. The mended
RTL's worst wait in the scan was 913 cycles (lag 28, credit delay 20), against
an average of 153 to 170.

Requests were taken at 0.999 a cycle at L = 5 and 9 on a163817, and at 1.000
at every L on 51e4dc1. ``make test`` with both tests (commit c50a632, RTL of
51e4dc1) passed bench (12 runs), coverage (814 of 814 lines, 318 of 319
branches) and mutants (30 of 30, 20 of 20 in control).

``bash tests/line_rate/run.sh`` at 51e4dc1, the stream of runs/rtl-03 (one
``EVICT`` a cycle, every credit back after 2 cycles), sustained from the
750th ``EVICT`` with 64 entries and the 1,000th with 128::

    entries  lag        span       in      out  mean_in mean_out late_lines wb_done_max slow_evicts
         64    9    750-3000     51.2     51.2     51.2     51.2          0          17           0
         64   14    750-3000     51.2     51.2     51.2     51.2          0          65           0
         64   15    750-3000     51.2     51.2     51.2     51.2          0          67           0
         64   20    750-3000     51.2     51.2     51.2     51.2          0          82           0
         64   30    750-3000     51.2     51.2     51.2     51.2          0         112           0
        128   15   1000-3000     51.2     51.2     51.2     51.2          0          67           0
        128   20   1000-3000     51.2     51.2     51.2     51.2          0          82           0
        128   30   1000-3000     51.2     51.2     51.2     51.2          0         112           0

.. list-table::
   :header-rows: 1

   * - sustained, GB/s in and out, 64 entries
     - a163817
     - 51e4dc1
   * - L = 15
     - 45.2
     - 51.2
   * - L = 20
     - 46.7
     - 51.2
   * - L = 30
     - 48.1
     - 51.2
   * - longest wait for ``WB_DONE``, L = 20
     - 198 cycles
     - 82 cycles

Single runs at 16, 17, 18, 19, 25 and 40 cycles also held 51.2 GB/s with
both sizes, the longest ``WB_DONE`` 142 cycles at 40. The first window of
250 ``EVICT``\ s, while the wait rows fill, stays below 51.2 GB/s (43.0 in,
at 30 cycles). Streams other than these two shapes were not measured.
