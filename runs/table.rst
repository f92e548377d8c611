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
   * - cts-02 trials A to F (stopped before repair, but E)
     - aa21331
     - clock tree
     - +0.6 (E)
     - 
     - +5.0 (E, flow estimate)
     - 
     - 
     - 
     - :doc:`cts-02-gated-tree`
   * - rtl-02 (review cases, placement)
     - 759bbea
     - global placement and repair
     - +0.2
     - 0
     - 
     - 
     - 
     - 15,419
     - :doc:`rtl-02-review-cases`
   * - route-01 first pass
     - 759bbea
     - detailed route, stopped in its second iteration
     - +0.6 (global route)
     - 0
     - +5.0 (flow estimate)
     - 0
     - 37,258 after the first iteration
     - 16,792
     - :doc:`route-01-first-pass`
   * - route-01 freeze build
     - bd3cc4d
     - global route and repair (stopped there)
     - +0.02
     - 0
     - +5.0 (flow estimate)
     - 0
     - 
     - 16,947
     - :doc:`route-01-first-pass`, :doc:`freeze-01`
   * - kit-01 (kit-update timing, placement estimate)
     - bd3cc4d
     - global route and repair
     - +27.5, updated kit -6.7
     - 0, updated kit -0.009
     - 
     - 
     - 
     - 
     - :doc:`kit-01-update-margin`
   * - bench-03 (bench additions)
     - 67f53d0
     - testbench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench-03-forward-rate`
   * - route-02 second full pass
     - bd3cc4d, flow 2cbddb6
     - GDS and whole sign-off run
     - -6.6 (signoff, extracted)
     - -0.008
     - -1.9 (signoff, FF)
     - 0
     - 0 (router), 0 judged DRC markers
     - 16,958 (13,788 std cells and taps, 3,170 macros), 53.5%
     - :doc:`route-02-full-pass`
   * - route-02 timing ECO
     - bd3cc4d, flow b27ab7b
     - ECO detailed routing, stopped
     - -6.6 before
     - 
     - -1.9 before
     - 
     - 1,080,400 at 30% of the first iteration
     - 
     - :doc:`route-02-full-pass`
   * - kit-02 (kit-update timing, extracted)
     - bd3cc4d
     - GDS
     - -40.8 on the updated kit
     - -2.110
     - 
     - 
     - 
     - 
     - :doc:`route-02-full-pass`
   * - eco-01 probe (one buffer on route-02)
     - 26bcdca
     - ECO detailed routing, first iteration
     - 
     - 
     - 
     - 0
     - 0
     - 
     - :doc:`eco-01-incremental-route`
   * - eco-01 timing ECO trial on route-02
     - ebcb625
     - ECO detailed routing, killed at 30% (memory)
     - -6.6 before
     - 
     - -1.9 before
     - 
     - 94 at 30% of the first iteration
     - 
     - :doc:`eco-01-incremental-route`
   * - eco-01 kit-update ECO trial on route-02
     - 58e5f93
     - ECO edits, stopped before detailed routing
     - -40.8 before (updated kit)
     - -2.067
     - -0.7 before
     - 
     - 
     - 53.5%
     - :doc:`eco-01-incremental-route`
   * - route-03 clock tree, first try (every leaf trimmed)
     - a7167bd
     - clock tree, discarded
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`route-03-closure`
   * - route-03 global routing, first try
     - bebd251
     - global-route repair, stopped (RSZ-3006)
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`route-03-closure`
   * - route-03 third full pass
     - aa33be5, flow 295a39c
     - detailed routing
     - +24.2 (project extraction); -14.1 on the updated kit
     - 0.000
     - -2.5 (project extraction, FF)
     - 0
     - 0 (router)
     - 
     - :doc:`route-03-closure`
   * - route-03 timing ECO, first try
     - 8abc6f2
     - ECO detailed routing, stopped (DRT-1231)
     - +45.3 after repair (estimate)
     - 
     - 
     - 
     - 
     - 
     - :doc:`route-03-closure`
   * - route-03 timing ECO, second try (neighbours' nets)
     - 2a79e8e
     - ECO detailed routing, stopped (DRT-1231 on the same pin)
     - +45.3 after repair (estimate)
     - 
     - 
     - 
     - 
     - 
     - :doc:`route-03-closure`
   * - route-03 timing ECO, third try (every net routed again)
     - 9bc6e8c
     - ECO detailed routing and fill
     - +31.7 (project extraction)
     - 0.000
     - -2.0 (project extraction, FF)
     - 
     - 0 (router)
     - 
     - :doc:`route-03-closure`
   * - rtl check, synthesis without FSM recoding
     - 503eada
     - synthesis netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`route-04-latency`
   * - route-04 placement, first try
     - c4d2efe
     - placement repair, stopped (RSZ-3006)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`route-04-latency`
   * - route-04 clock tree trials on route-03's placement
     - c4d2efe + tree changes
     - clock tree before repair
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`route-04-latency`
   * - route-04 fourth full pass
     - aa33be5, flow 74d6612
     - detailed routing
     - +17.3 (project extraction)
     - 0.000
     - -9.5 (project extraction, FF)
     - 0
     - 0 (router)
     - 
     - :doc:`route-04-latency`
   * - route-04 timing ECO, routing attempts 1 and 2
     - ee807b4, 1e0fa13
     - ECO detailed routing, stopped (DRT-1231 on two scan enable pins)
     - +50.0 after repair (estimate)
     - 
     - 
     - 
     - 
     - 
     - :doc:`route-04-latency`
   * - route-04 timing ECO, every scan enable net routed again
     - eb9485f
     - ECO detailed routing, stopped (DRT-1231 on a scan input pin, third iteration)
     - +50.0 after repair (estimate)
     - 
     - 
     - 
     - 
     - 
     - :doc:`route-04-latency`
   * - route-04 timing ECO routed in full, sign-off
     - 1077639
     - final database, whole sign-off run (SIGNOFF FAIL: slew on test_mode, 1 DRC marker)
     - +52.9 (signoff)
     - 0.000
     - +1.1 (signoff, FF)
     - 0
     - 0 (router), 1 (signoff deck)
     - 13,899
     - :doc:`route-04-latency`
   * - route-05 rebuild from an empty folder, second timing ECO
     - 12bf106
     - timing ECO started after detailed routing; no ECO routing or sign-off yet
     - +45.4 (flow estimate, global route)
     - 0.000
     - 
     - 0
     - 0 (router)
     - 
     - :doc:`route-05-rebuild`
   * - route-06 first routing stopped early
     - 3fa23de
     - second iteration of detailed routing; the session ended
     - 
     - 
     - 
     - 0
     - 23,059 after the first iteration
     - 
     - :doc:`route-06-early-stop`
   * - route-07 full routing, held-wire ECO at 10 ps hold margin
     - 0e3697d
     - ECO routing stopped with DRT-1231 in its third iteration
     - +17.3 (project's extraction of the routed database)
     - 0.000
     - -9.5
     - 0
     - 0 (router, first routing)
     - 
     - :doc:`route-07-held-eco`
   * - route-07 held-wire ECO at 8 ps hold margin
     - 31790b0
     - ECO routing stopped with DRT-1231 in three attempts
     - +62.8 (ECO estimate after edits)
     - 0.000
     - +8.0 (ECO estimate)
     - 0
     - 496 after the second iteration of the third attempt
     - 
     - :doc:`route-07-held-eco`
   * - route-08 timing ECO routed in full, first sign-off
     - fa43683
     - SIGNOFF FAIL: the V1.S.2 marker and the slew row with nothing under it
     - +46.5 (sign-off)
     - 0.000
     - +1.0 (sign-off)
     - 0
     - 0 (router), 1 judged deck marker
     - 13,960
     - :doc:`route-08-signoff`
   * - route-08 cut-spacing fix, with the wires kept as routed
     - 1e12f66
     - stopped with DRT-1231 on a scan enable pin after 20 min
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`route-08-signoff`
   * - route-08 cut-spacing fix with special nets, sign-off
     - 4c32cac
     - SIGNOFF PASS; database freeze
     - +46.5 (sign-off)
     - 0.000
     - +0.1 (sign-off)
     - 0
     - 0 (router), 0 judged deck markers
     - 13,960
     - :doc:`route-08-signoff`
   * - kit-02 kit-update ECO, first round, sign-off on the updated kit
     - 61e31f4
     - SIGNOFF FAIL: setup at SS (pending) and one slew pin
     - -9.0 (sign-off)
     - -0.009
     - +3.9 (sign-off)
     - 0
     - 0 (router)
     - 
     - :doc:`kit-02-eco`
   * - kit-02 second round, on a copy
     - 9cf9c40
     - timing and electrical checks only: hold at FF on five scan links, the slew pin
     - +13.7 (project's extraction)
     - 0.000
     - -1.8 (sign-off)
     - 0
     - 0 (router)
     - 
     - :doc:`kit-02-eco`
   * - kit-03 second round without leaf split, slew by rule, on a copy
     - 3eddd9e
     - timing and electrical checks only: every item passed
     - +15.8 (sign-off)
     - 0.000
     - +3.8 (sign-off)
     - 0
     - 0 (router)
     - 
     - :doc:`kit-03-round2-trial`
   * - route-09 make signoff from an empty build folder, frozen level
     - 14cf2ea
     - SIGNOFF PASS; route-08 rebuilt to the figure
     - +46.5 (sign-off)
     - 0.000
     - +0.1 (sign-off)
     - 0
     - 0 (router), 0 judged deck markers
     - 13,960
     - :doc:`route-09-rebuild`
   * - route-10 (replacement machine)
     - fcae689
     - sign-off of the frozen level; ECO level not reached
     - +46.5 (sign-off)
     - 0.000
     - +0.1 (sign-off)
     - 0
     - 0 (router)
     - 13,960
     - :doc:`route-10-rebuild`
   * - route-11 timing ECO with untouched nets held (replacement machine)
     - b81dd55
     - SIGNOFF PASS of the frozen level (from make signoff_frozen); kit-update ECO not ended
     - +52.9 (sign-off)
     - 0.000
     - +0.8 (sign-off)
     - 0
     - 0 (router)
     - 13,899
     - :doc:`route-11-special-eco`
   * - route-12 make signoff from an empty build folder (replacement machine)
     - 29f07a1
     - SIGNOFF PASS of the frozen level; the ECO level's routing killed for lack of memory beside it
     - +52.9 (sign-off)
     - 0.000
     - +0.8 (sign-off)
     - 0
     - 0 (router)
     - 13,899
     - :doc:`route-12-make-signoff`
   * - kit-04 kit-update ECO on route-12's frozen database (make signoff_eco)
     - 29f07a1
     - SIGNOFF PASS of the ECO level on the updated kit; the project's clock-skew figure 80.0 ps at SS, just over 80
     - +8.2 (sign-off)
     - 0.000
     - +2.1 (sign-off)
     - 0
     - 0 (router)
     - 13,907
     - :doc:`kit-04-make-signoff-eco`
   * - route-13 one make signoff from an empty folder through both levels
     - 987620f
     - SIGNOFF PASS of both levels, every figure equal to route-12 and kit-04; make signoff fails on the ECO's project clock skew, 80.0 ps at SS against 80; two more drc draws passed
     - +52.9 / +8.2 (sign-off)
     - 0.000
     - +0.8 / +2.1 (sign-off)
     - 0
     - 0 (router)
     - 13,899 / 13,907
     - :doc:`route-13-make-signoff`
   * - rtl-03 line rate of late lines
     - 8b403ea, a163817
     - standalone testbench, 12 streams
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`rtl-03-line-rate`
   * - route-14 first layout of the RTL of a163817
     - a163817 to e7a9062
     - global routing stopped, overflow 6 (GRT-0116)
     - +26.6 (placed, flow)
     - 0.000
     - -6.1 (placed, flow)
     - 6
     - 
     - 14,217 (synthesis)
     - :doc:`route-14-new-rtl`
   * - route-15 route-14 continued, M2 0.45 and M3 0.35 kept back
     - 5959524 (flow), fdfe611
     - global routing without overflow; detailed routing continued in route-16
     - +45.3 (grt repair, flow)
     - 
     - +8.0 (grt repair, flow)
     - 0
     - 24,226, then 2,894 (iterations 0 and 1)
     - 
     - :doc:`route-15-grt-setting`
   * - route-16 route-15's make signoff continued to the frozen level's sign-off
     - fdfe611
     - GDS and sign-off run of the frozen level: SIGNOFF FAIL, setup at SS
     - -16.1 (sign-off)
     - -0.016
     - +2.6 (timing ECO's extraction, FF)
     - 0
     - 0 (detailed routing; timing ECO's routing in attempt 2)
     - 
     - :doc:`route-16-new-rtl-signoff`
   * - route-17 timing ECO without clones or new buffers, pin-short fix
     - d0ee8c0, 4a03d39
     - GDS and sign-off run of the frozen level: SIGNOFF PASS (after one run stopped on a short under a held wire)
     - +41.8 (sign-off)
     - 0.000
     - +2.6 (sign-off, FF)
     - 0
     - 0 (timing ECO's routing in attempt 2; pin-short routing)
     - 14,713 (sign-off)
     - :doc:`route-17-eco-repair`
   * - kit-05 kit-update ECO of route-17's frozen database, pin-short fix after its second round
     - 318b3aa
     - GDS and sign-off run of the ECO level: SIGNOFF PASS
     - +14.0 (sign-off, updated kit)
     - 0.000
     - +3.6 (sign-off, FF)
     - 
     - 0 (round 1 in attempt 1, round 2 in attempt 2; pin-short fix found none)
     - 14,719 (sign-off)
     - :doc:`kit-05-new-rtl-eco`
   * - rtl-04 EVICTs among reads and behind slow drains
     - a163817, 51e4dc1
     - bench tests evict_stream and slow_drain, standalone line-rate testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`rtl-04-evict-stream`
   * - route-18 the RTL of 51e4dc1 from an empty folder, 0.15 of M5 and M6 kept back from the second global routing
     - 51e4dc1, 6c33c28
     - global routing with its repair; the first global routing stopped with overflow 49 (GRT-0116)
     - +43.1 (global route, flow)
     - 
     - -22.1 (global route, flow, FF)
     - 0
     - 
     - 
     - :doc:`route-18-new-rtl`
   * - rtl-05 EVICTs among reads with lines 25 to 40 cycles late
     - 51e4dc1, abfb88c
     - bench test evict_stream at lags 25, 30 and 40, standalone line-rate testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`rtl-05-late-lines`
   * - route-19 the RTL of abfb88c from an empty folder; root repeaters tried and taken out, the register tree balanced after global routing
     - abfb88c, 89b0202, fceb3ad
     - detailed routing, before the timing ECO
     - +33.1 (global route, flow)
     - 
     - +8.0 (global route, flow, FF)
     - 0
     - 0
     - 
     - :doc:`route-19-clock-balance`
