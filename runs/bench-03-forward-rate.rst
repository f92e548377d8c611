Bench additions: buffer forward rate, mutant 26, timeout checks
===============================================================

Three phases were added to the testbench of commit 67f53d0 (RTL unchanged,
frozen at bd3cc4d):

* ``workload``, fourth phase: eight batches of 120 owners' lines are put in the
  buffer, then read one per cycle, each read naming the owner, which answers
  ``FWD_EVICTED``. The window of each batch runs from 20 to 120 cycles after its
  first read is taken, while ``dat_out`` carries forwards only.
* ``evict_race``, stray ``FWD_EVICTED`` after a claimed ``EVICT``: reads hold the
  entries below k (every seventh entry), an ``EVICT`` takes entry k, parks and is
  claimed from the wait rows; after its ``WB_DONE`` a new line of the same address
  and cluster goes into a slot, and a stray ``FWD_EVICTED`` names the free entry.
  Home must drop it.
* ``timeout``, probe queued past the timeout: sixteen reads use up the credits of
  probe port 1, a read times out with its second probe still queued, and the
  next read takes another entry.

Results
-------

``signoff run signoff/hagfish_home.toml --only lock,design,bench,coverage -j 3``::

    PASS  bench        15 of 15 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 163 s
    figures: ... bench_buffer_forward_data_out_gbps=51.2 bench_cycles=6757 ...

``signoff run ... --only mutants -j 3`` on the same bench (before a last
comment-only edit): 30 of 30 mutants caught (100%), 20 of 20 in control (100%),
against 96.7% and 100% before. Mutant 26 (``claim_entry[4]`` stuck at 0 in the
decode of entry 28) is now caught by ``evict_race``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - forwards from the buffer on ``dat_out``
     - not measured
     - 51.2 GB/s (800 lines in 800 cycles)
   * - mutants caught, all / control
     - 96.7% / 100%
     - 100% / 100%
   * - cycles of the workload run
     - 3,685
     - 6,757

Seen to fail
------------

``tests/cases/make_bench_mutant.sh NAME FOLDER`` copies ``rtl/`` with one edit.
The bench was built on each copy with Verilator, with signoff's own build flags
and cell models, outside the repository. Each new check failed on its copy:

.. list-table::
   :header-rows: 1

   * - copy
     - edit
     - run
     - first failing line
   * - ``claim_28``
     - the wait-row claim of entry 28 is lost (mutant 26)
     - ``evict_race``
     - ``BENCH FAIL cycle 4525: line addr 3c50000293 cluster 60 drained after a stray FWD_EVICTED for free entry 28``
   * - ``lost_inv``
     - a queue slot pops without its pending forward, so one ``INV`` is never sent
     - ``same_line``
     - ``BENCH FAIL cycle 3851: request 84 (...) timed out and 1 of its 2 probes never left, with no probe port held``
   * - ``early_retire``
     - a timed-out entry goes back to the pool with probes still owed
     - ``timeout``
     - ``BENCH FAIL cycle 641: probe for request 211 (...) after its entry 0 was given to another request``
   * - ``double_read``
     - every forward from the buffer also reads its header from the payload SRAM
     - ``workload``
     - ``BENCH FAIL cycle 8493: forwards from the buffer 25.600 GB/s on data out (400 lines in 800 cycles), goal 51.2``

Not checked: the held-port check takes a full probe queue as proof of a held
port. A few queue slots of 16 ``INV`` packets to one quadrant could stall the
probe stage for longer than a 2-unit timeout with no port held, so the check
could fail on correct RTL; no run makes that case.
