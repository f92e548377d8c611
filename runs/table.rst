Runs
====

One row per run that decided something. WNS and TNS are setup at SS from the
flow's own report of that stage, hold is the worst hold slack at FF, overflow is
global-route overflow, DRC is the detailed router's count.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-01 (96 entries)
     - 9c0434e
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 14,690
     - :doc:`synth-01-tracker-size`
   * - synth-02 (64 entries)
     - 9c0434e + size
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 12,852
     - :doc:`synth-01-tracker-size`
   * - place-01 (64 entries, first RTL)
     - 1c4a652
     - global placement and repair
     - +43.2
     - 0
     - 
     - 
     - 
     - 
     - :doc:`place-01-long-paths`
   * - place-02 (trial netlist)
     - aa21331
     - global placement and repair
     - +40.6
     - 0
     - -11.3 (ideal clocks)
     - 
     - 
     - 14,713
     - :doc:`place-02-trial`
   * - cts-01 (stock tree trial, stopped)
     - aa21331
     - clock tree, hold repair stopped
     - +8.6
     - 
     - -69 (14,851 endpoints failing at start)
     - 
     - 
     - 15,596
     - :doc:`cts-01-stock-tree`
