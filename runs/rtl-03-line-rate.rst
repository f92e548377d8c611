Line rate of EVICT streams with late lines
==========================================

The line rate was measured at the ports with `tests/line_rate/run.sh` (a
standalone testbench, `tests/line_rate/line_rate_tb.sv`): `EVICT` to
distinct lines at one per cycle, cluster by cluster, each line on `dat_in`
exactly L cycles after its `EVICT` is taken, every credit returned 2 cycles
after its transfer, 3,000 lines. The testbench checks that every line drains
once with its data, address and destination, and that every `EVICT` gets one
`WB_DONE`. The sustained figure counts from the 750th `EVICT` with 64 entries
and from the 1,000th with 128, after the wait rows have filled.

Cause
-----

At commit 8b403ea the rate fell to 28.4 GB/s at L = 10 and 25.6 at L = 20
(64 entries), below the 34 and 26 that the interface then gave, and some
`EVICT`s waited until the stream ended (5,133 cycles for a `WB_DONE`). An
`EVICT` whose first search misses parks in one of the 8 wait rows, which it
holds for L - 2 cycles, so from L = 10 on some `EVICT`s find no row and
search again through the payload read. Three things then starved them:

* re-searches were granted to the lowest entry number, and new requests take
  the lowest free entry, so the few entries that the stream kept reusing won
  every time;
* wait-row claims always won the drain queue input over a search hit, so a
  hit in a claim cycle retried, and claims came almost every cycle;
* claims went to the lowest ready row.

Fix
---

Commits 006888a and a163817: re-searches and claims go round robin from the
last one granted, a claim and a search hit take turns at the drain queue
input, and a hit that lost once goes first on its next try (a flag carried
with the search key). The wait rows are unchanged at 8.

Results
-------

`bash tests/line_rate/run.sh` at a163817 (47 s)::

    entries  lag        span       in      out  mean_in mean_out late_lines wb_done_max slow_evicts
         64    9    750-3000     51.2     51.2     51.2     51.2          0          16           0
         64   10    750-3000     51.2     51.2     51.2     51.2          0          40           0
         64   14    750-3000     51.2     51.2     51.2     51.2          0          92           0
         64   15    750-3000     45.2     45.2     45.3     45.2          0         194           0
         64   20    750-3000     46.7     46.7     46.7     46.8          0         198           0
         64   30    750-3000     48.1     48.1     48.1     48.1          0         157           0
        128    9   1000-3000     51.2     51.2     51.2     51.2          0          16           0
        128   10   1000-3000     51.2     51.2     51.2     51.2          0          40           0
        128   14   1000-3000     51.2     51.2     51.2     51.2          0          92           0
        128   15   1000-3000     51.2     51.2     51.2     51.1          0         253           0
        128   20   1000-3000     46.7     46.7     47.0     46.3          0         365           0
        128   30   1000-3000     48.0     48.0     48.0     47.6          0         349           0

.. list-table::
   :header-rows: 1

   * - sustained, GB/s in and out (64 / 128 entries)
     - 8b403ea
     - a163817
   * - L = 9
     - 51.2 / 51.2
     - 51.2 / 51.2
   * - L = 10
     - 28.4 / 28.4
     - 51.2 / 51.2
   * - L = 20
     - 25.6 / 23.8
     - 46.7 / 46.7
   * - longest wait for ``WB_DONE``, L = 10
     - 5,133 / 4,826 cycles
     - 40 / 40 cycles

The 8b403ea figures come from the same testbench on that commit's RTL. At
a163817 lines up to 14 cycles after their `EVICT` hold 51.2 GB/s; with
64 entries the rate falls to 45.2 GB/s at 15 cycles, and from 15 to 40 cycles
it stayed between 45 and 49 GB/s in single runs of both sizes (15, 16, 17,
18, 19, 25, 30 and 40), with no `WB_DONE` later than 405 cycles. That is
below the required 51.2 GB/s and stays open. Streams other than this one
(mixed clusters, other credit delays, reads among the `EVICT`s) were not
measured.
