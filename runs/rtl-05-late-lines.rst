EVICTs among reads with lines 25 to 40 cycles late
==================================================

The RTL of 51e4dc1 took the evict stream of runs/rtl-04 (an ``EVICT`` and a
``READ_UNIQUE`` in turn at one request a cycle, every credit back after 2
cycles) at one request a cycle with each line up to 20 cycles after its
``EVICT``. With the lines 25, 30 or 40 cycles late, it took about 0.64
requests a cycle, its tracker stayed full and some ``EVICT``\ s waited
thousands of cycles for ``WB_DONE``.

Cause
-----

At these lags about L/2 ``EVICT``\ s wait for their lines at once, more than
the 8 wait rows hold, so the rest search again through the payload read port
when their lines arrive. Re-searches went ahead of completions at that port,
and an ``EVICT`` hit that finds the drain queue full only retries. Since
51e4dc1 a place that a claim takes counts as free for a re-search, so
re-searches kept running against a full queue. Completions, which leave in finish order, then held
the ``WB_DONE``\ s behind them in the done queue. Drains issue only into
done-queue room, so the drain queue stayed full and the loop held for as
long as the stream lasted.

Fix
---

Commit abfb88c, in ``home_tracker``: below forward headers and fast
searches, completions now go first at the read port, then re-searches, then
restarts. A re-search goes ahead once completions have taken the port over
it three times (a two-bit count of losses), and a restart that lost to a
completion or a re-search goes ahead of both, so none of the three waits
without bound. Forward headers keep the first place, so their bound is
unchanged.

Two other counts were tried on the hand-built bench before the choice:

.. list-table::
   :header-rows: 1

   * - re-search goes ahead after
     - requests a cycle at L = 25, 30, 40
     - longest ``WB_DONE``, cycles
   * - one loss
     - 0.821, 0.826, 0.822
     - 789, 1,387, 1,204
   * - three losses (abfb88c)
     - 1.000 at each
     - 52, 84, 136
   * - seven losses
     - 1.000 at each
     - 52, 72, 150

Results
-------

The bench test ``evict_stream`` (commit 6d22cd7) now also runs at L = 25,
30 and 40. It limits each ``WB_DONE`` to the lag, 50 cycles and 8 for each
``EVICT`` that the wait rows cannot hold (115, 136 and 186 cycles), requires
the stream taken within 3,100 cycles, and requires the mean wait of the last
500 ``EVICT``\ s within 4 cycles of that of ``EVICT``\ s 250 to 749. Hand
builds of the bench, 64 entries, longest wait in cycles (``EVICT``\ s over
the limit of 1,500 in parentheses) and requests a cycle:

.. list-table::
   :header-rows: 1

   * - L
     - 51e4dc1
     - abfb88c
   * - 0, 5, 9, 14
     - 10, 13, 17, 22; 1.000
     - 10, 13, 17, 22; 1.000
   * - 25
     - 954 (661); 0.636
     - 52; 1.000
   * - 30
     - 2,539 (558); 0.631
     - 84; 1.000
   * - 40
     - 2,053 (393); 0.643
     - 136; 1.000

The mean wait of abfb88c at L = 40 is 61.1 cycles over ``EVICT``\ s 250 to
749 and 62.0 over the last 500. The other eleven bench runs pass on both
RTLs, and ``slow_drain`` gives the same waits as on 51e4dc1 (302, 300, 326
and 706 cycles). With the tracker's default raised to 128 entries in a copy
of the RTL, outside the bench, abfb88c gave the same figures as with 64, and
51e4dc1 took 0.660, 0.655 and 0.657 requests a cycle with waits up to 1,978,
3,778 and 1,686 cycles.

``bash tests/line_rate/run.sh`` at abfb88c, the one-``EVICT``-a-cycle stream
of runs/rtl-03 with lags 25 and 40 added::

    entries  lag        span       in      out  mean_in mean_out late_lines wb_done_max slow_evicts
         64   25    750-3000     51.2     51.2     51.2     51.2          0          97           0
         64   40    750-3000     51.2     51.2     51.2     51.2          0         142           0
        128   25   1000-3000     51.2     51.2     51.2     51.2          0          97           0
        128   40   1000-3000     51.2     51.2     51.2     51.2          0         142           0

Every lag from 9 to 40 holds 51.2 GB/s in and out with both sizes.

Mutants
-------

``make test`` in CI at f063ca6 passed bench, coverage (100% of lines,
99.69% of branches) and mutants (30 of 30, 19 of 20 in control). The
survivor, mutant 101, inverts the condition that counts completions granted
over a waiting re-search. The count then fills in idle cycles, so a
re-search goes first as soon as it appears, but it never moves while
completions are wanted in every cycle, and a re-search that arrives then
waits as long as they are. The bench test ``search_again`` (commit 919ec28,
in the latency run) makes that case: the wait rows full, a ninth ``EVICT``
whose line arrives inside a stream of 300 reads at one a cycle, and its
``WB_DONE`` required within 54 cycles of the line while the stream runs. At
919ec28 each of its eight rounds (lags 12 to 19) takes 14 cycles; on the
mutant 6 of the 8 take 235 to 241 cycles, until the stream ends.

Weaknesses
----------

* At L = 40 the read port is busy in about 99% of cycles (0.50 completions
  and 0.49 re-searches a cycle, seen in a monitor added to a copy of the
  RTL), so the stream has almost no spare port capacity there.
* Part of that load comes from ``EVICT``\ s whose first search meets a search
  result from the port and so searches through the port too; at L = 40 up to
  18 re-search candidates were seen where the wait rows alone imply 12. The
  specification now states that rule.
* The test's limit counts one retry per ``EVICT``. The documents do not rule
  out a second, and the fixed 50 cycles are carried over from the shorter
  lags. The 4-cycle margin of the level check is a choice of the test.
* The bench cannot change the tracker size, so the 128-entry figures above
  come from a copy of the RTL, not from ``make test``.
