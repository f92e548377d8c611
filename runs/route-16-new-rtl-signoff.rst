Sixteenth pass: route-15's make signoff to the frozen level's sign-off
======================================================================

The session that ran route-15 ended while its detailed routing was in the
third iteration. ``make signoff`` was started again in the same folder and
clone (commit fdfe611, RTL of a163817, global-route setting of 5959524), with
every committed file dated before the stages' databases, so it went on from
route-15's global-route database (``5_1_grt.odb``). It began at 04:10 with
14 threads for detailed routing. Nothing else large ran beside it. One CI run
at low priority ran from 07:52 to 08:14, beside the timing ECO's routing.

Flow (times from the log files' dates)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - detailed routing, 14 threads
     - 2 h 26 min 42 s (route-13: 1 h 05 min)
     - violations after each iteration 24,226, 2,894, 2,009, 36, 2, 2, 0
       (route-13: 23,059, 2,817, 1,853, 17, 7, 7, 0); 701,008 um and
       972,061 vias; peak 36.4 GB
   * - timing ECO: extraction, edits
     - 12 min
     - lines below
   * - timing ECO routing, untouched nets held
     - 1 h 51 min in two attempts
     - attempt 1 (06:46 to 07:50): 9,049, 1,265, 747, 36, 9, 9 and then 2
       violations to the router's last iteration, both against held nets;
       attempt 2 (07:50 to 08:37) with those two nets routed again: 9,051,
       1,171, 746, 32, 5, 5, 0
   * - extraction, fill, final report, GDS
     - 8 min
     - GDS at 08:45; the cut-spacing stage lists no place, so it copied the
       database

The timing ECO's lines::

    eco before slow: setup WNS 18.3 ps TNS 0.0 ps, hold WNS 2.4 ps TNS 0.0 ps
    eco before fast: setup WNS 346.3 ps TNS 0.0 ps, hold WNS -4.0 ps TNS -4.9 ps
    eco: 0 clock leaves split
    hold fix: 206 buffers ahead of 206 scan inputs
    [INFO RSZ-0032] Inserted 163 hold buffers.
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    (setup repair: 82 gates resized, 2 cloned, 9 pin swaps; WNS 18.3 to 52.5 ps on the edit's estimate)
    eco: 90479 cells held, 411 cells new, moved or resized, 858 nets to route again, 6466 nets of their neighbours and 0 scan enable nets
    eco route: 84063 nets with a kept wire held as special nets (104 s)
    eco route: attempt 1 left violations with the held nets clknet_leaf_21_clk_home_regs u_wb_buffer.u_wb0.read_data\[19\]; they are routed again
    eco route: 84061 special nets given back their wires, none changed (60 s)
    eco route: routed in attempt 2
    eco after slow: setup WNS -16.1 ps TNS -16.1 ps, hold WNS 21.2 ps TNS 0.0 ps
    eco after fast: setup WNS 346.5 ps TNS 0.0 ps, hold WNS 2.6 ps TNS 0.0 ps

Route-13's ECO on the RTL of aa33be5 had gone from +17.3 to +52.9 ps at SS.
Here it went from +18.3 to -16.1 ps, on one endpoint.

The frozen level
----------------

``signoff run signoff/hagfish_home.toml --record`` inside ``make signoff``,
begun at 08:50, with the own checks beside it::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  size         2 of 2 items passed, 54 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  bench        15 of 15 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  electrical   13 of 13 items passed, 418 s
    FAIL  slack        41 of 42 items passed, 433 s
    PASS  corners      11 of 11 items passed, 434 s
    PASS  gatesim      24 of 24 items passed, 561 s
    PASS  lvs          7 of 7 items passed, 708 s
    PASS  power        3 of 3 items passed, 918 s
    PASS  drc          3 of 3 items passed, 1162 s
    PASS  mutants      2 of 2 items passed, 1226 s
    PASS  ir           2 of 2 items passed, 1242 s
    PASS  routing      6 of 6 items passed, 1284 s
    PASS  rtl          7 of 7 items passed, 1923 s
    PASS  clocks       10 of 10 items passed, 2237 s
    PASS  sdc          20 of 20 items passed, 2241 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hagfish_home (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(placement, structure, grid, crossings, macros, parasitics, exceptions and
constrained also passed; lines left out here). The clone sits in a cache
folder, away from the locked limits, so the lock check did not run in this
run. Its other figures, from ``build/signoff/full/report.json``: hold +2.6 ps
at FF (+18.6 ps at SS), setup +286.4 ps at TT and +350.9 ps at FF, clock
latency 292.6 ps and skew 57.1 ps, port skew 19.7 ps, clock slew 40.9 ps,
utilisation 56.4% of the core (cell area 14,713 um2, route-12: 13,899),
90,890 placed cells (73,090 at synthesis), 702,885 um and 995,685 vias, 0
judged DRC markers in the default draw (58,098 markers in rules that stock
blocks break too, not judged), IR drop 2.00%, 79.2 mW (53.8 mW in the
macros), lines 100% and branches 99.68%, mutants 100% and 100%.
``runs/signoff.csv`` takes this run's figures for ``hagfish_home``.

**The frozen level of the RTL of a163817 is not signed off.** Setup at SS
misses by 16.1 ps on one of 37,300 endpoints, the path that the ECO's own
extraction named::

    fail setup/func/SS: -0.016069 ns (at least 0), u_tracker.entry_completed[58]$_SDFFE_PN0P_/QN to u_tracker.read_forward$_DFFE_PP_/D; 1 of 37300 endpoints miss, by 0.01607 ns in all

The own checks of the frozen level::

    PASS  bump-sources          PASS  held-wires, held-wires-case
    PASS  kit-update-copy       PASS  scan-shift, scan-shift-case
    PASS  reset-x, reset-x-case PASS  clock-tree, clock-leaf-case, clock-tree-case
    PASS  floorplan             PASS  vt-share, vt-share-case
    PASS  utilisation-case      PASS  kit-update-timing, kit-update-timing-installed
    PASS  floorplan-case        FAIL  signoff

with the clock tree at SS 322.4 ps of insertion and 72.1 ps of skew over
18,060 sinks, at TT 261.9 and 62.7 ps, at FF 231.5 and 59.6 ps (route-12:
324.8 and 77.7 ps at SS).

The kit-update timing follows from the miss: -16.1 ps at SS on the installed
kit and -63.0 ps on the updated kit (TNS -66.6 ps, 36 banned cells swapped
to LVT; project's extraction), so the update costs 46.9 ps (route-12: 43.7).

The failing path
----------------

Read in two sessions of the project's own (the flow's ``load.tcl``, the
slow corner, ``report_checks``): the routed database after the ECO with its
extraction ``5_2_eco_after.spef``, and the router's database before the ECO
with ``5_2_eco_before.spef``.

After the ECO (arrival 1,491.3 ps, required 1,475.2 ps)::

     6   22.4  216.6  156.8  478.9 v u_tracker.entry_completed[58]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     ...
     8    8.3   48.6   36.8 1016.3 ^ place11348/Y (BUFx2_ASAP7_75t_SL)
     3   11.5  146.3   93.6 1109.9 ^ _090161_/Y (OR5x1_ASAP7_75t_L)
     6   22.0  178.3  150.5 1260.4 ^ clone28121/Y (OA211x2_ASAP7_75t_R)
     1    0.6   23.4  102.8 1363.2 ^ _103330_/Y (OA222x2_ASAP7_75t_R)
     ...
                            1491.3   data arrival time
                             -16.1   slack (VIOLATED)

Before the ECO, the worst path to the same endpoint started at
``u_tracker.entry_completed[40]``, ran through other gates of the same
completion logic and had +47.7 ps. The path that fails after the ECO runs
through ``clone28121``, a gate that the ECO's setup repair cloned, whose
output drives 22.0 fF with a slew of 178 ps. It also runs through
``_103330_``, which takes 102.8 ps with that slew at its input. The ECO
times each new net during its repair with no wire at all (``EST-0027``),
since the extraction it reads has no parasitics for a net that did not
exist. The clone's net, once routed, costs what the repair never saw. On
the RTL of aa33be5 the repair cloned gates too (route-11 to route-13), on
paths with more margin.

Not done in this run, and proposed for the next: the timing ECO's setup
repair without gate cloning, or a second round of extraction, repair and
held routing on the routed database, as the kit-update ECO has. Neither has
run.

The layout picture of the frozen database (``6_final.odb``), drawn by the
same script as ``make route_picture`` (``flow/picture_run.tcl``) in a
session of its own while the make was in the hand-off views:

.. image:: pictures/route-16.png

State at the end of this record
-------------------------------

``make signoff`` went on to the hand-off views and the layout picture of the
frozen level, and then to the ECO level on the failing frozen database. Both
were still running when this record was written, so nothing of the ECO
level is known.
