First synthesis and the tracker size
====================================

The first synthesis of the full RTL was run through the flow's own Yosys step
(``make synth``, flat, ``SYNTH_ARGS = -noabc``, LVT first, the SS corner) at
commit 9c0434e, with ``TRACKER_ENTRIES`` at its planned value of 96. The plan
allows 64 to 128 entries and asks for the size nearest 50,000 cells.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - cells
     - flops (``DFFHQNx1``)
     - clock gates
     - area with macros (um2)
   * - 96
     - 76,003
     - 18,766
     - 327
     - 14,690
   * - 64
     - 63,031
     - 16,268
     - 295
     - 12,852

From ``synth_stat.txt``::

    76003 1.47E+04 cells                      (96 entries)
    63031 1.29E+04 cells                      (64 entries)
    Chip area for module '\hagfish_home': 12852.217800

The tracker is about 410 cells per entry (tags matched twice a cycle, counters,
timers, chain links), and the slot-header search and data path take about
25,000 cells whatever the entry count. Even the smallest allowed tracker stays
above the plan's 50,000, so we set ``TRACKER_ENTRIES`` to 64, the value nearest
to it. No function was cut to get there.

The standard-cell area at 64 entries is about 9,760 um2, close to the plan's
10,000 um2, so the trial outline of 250 by 125 um stands until RTL freeze.

Not checked here: the 64-entry tracker's effect on throughput is carried by
the bench (``workload`` keeps 1 request, 4 probes and 4 responses per cycle).
