Thirteenth pass: one make signoff from an empty folder through both levels
==========================================================================

``make signoff`` at commit 987620f in a fresh clone with a new, empty build
folder, on a machine of route-12's kind (15 cores, 47 GB; 12 threads, 14 for
detailed routing), begun at 05:18. At 987620f ``make signoff`` runs the
frozen level to its checks, views and picture, and then the ECO level
(cf30db7). The kit-update ECO's early-leaf step (cefa7bb) is not in this
commit, so this run's ECO level is kit-04's. Nothing else large ran beside
it: a CI run at low priority from 05:41 to 05:50, short analysis sessions of
kit-04's databases before 06:00, and two extra drc draws from 08:06 (below).

Flow (times from the log files' dates)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 4 min
     -
   * - floorplan, placement
     - 8 min
     -
   * - clock tree
     - 5 min
     -
   * - global routing with its repair
     - 18 min
     - 818,187 um, as route-08 to route-12
   * - first detailed routing, 14 threads
     - 1 h 05 min (route-12: 1 h 04 min)
     - the same sequence of violations as route-08 to route-12 (23,059,
       2,817, 1,853, 17, 7, 7, 0); peak 35.3 GB
   * - timing ECO: extraction, edits
     - 4 min
     - route-11's lines to the figure
   * - timing ECO routing, untouched nets held
     - 23 min
     - 6,723 nets routed in the first attempt, 0 violations; 79,065 held
       wires given back unchanged
   * - extraction, cut-spacing fix, fill, final report, GDS
     - 10 min
     - GDS at 07:35, 2 h 17 min after the start

Every line of the timing ECO is route-11's and route-12's::

    eco before slow: setup WNS 17.3 ps TNS 0.0 ps, hold WNS -12.0 ps TNS -12.0 ps
    eco before fast: setup WNS 331.0 ps TNS 0.0 ps, hold WNS -9.5 ps TNS -91.7 ps
    eco: clock leaf clknet_1_1__leaf_u_tracker.g_entry\[18\].fields_clk, 9 sinks, worst slew 145.4 ps at SS, split
    hold fix: 194 buffers ahead of 193 scan inputs
    eco: 84688 cells held, 406 cells new, moved or resized, 820 nets to route again, 5837 nets of their neighbours and 0 scan enable nets
    eco route: 79065 nets with a kept wire held as special nets (39 s)
    eco route: 6723 nets to route
    eco route: 79065 special nets given back their wires, none changed (35 s)
    eco route: routed in attempt 1
    eco after slow: setup WNS 52.9 ps TNS 0.0 ps, hold WNS 24.9 ps TNS 0.0 ps
    eco after fast: setup WNS 329.2 ps TNS 0.0 ps, hold WNS 4.1 ps TNS 0.0 ps
    cut fix: V1.S.2 at (196.619, 51.669): V1 cut of clknet_leaf_50_clk_home at (196.596, 51.642) blocked

The frozen level
----------------

``signoff run signoff/hagfish_home.toml --record`` inside ``make signoff``,
begun at 07:35 with the own checks beside it; the clone's folder sits beside
the locked limits, so the lock check ran in it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 211 s
    PASS  slack        42 of 42 items passed, 224 s
    PASS  corners      11 of 11 items passed, 226 s
    PASS  lvs          7 of 7 items passed, 350 s
    PASS  gatesim      24 of 24 items passed, 411 s
    PASS  power        3 of 3 items passed, 496 s
    PASS  drc          3 of 3 items passed, 604 s
    PASS  routing      6 of 6 items passed, 630 s
    PASS  ir           2 of 2 items passed, 654 s
    PASS  mutants      2 of 2 items passed, 684 s
    PASS  rtl          7 of 7 items passed, 1029 s
    PASS  clocks       10 of 10 items passed, 1153 s
    SIGNOFF PASS hagfish_home: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

**SIGNOFF PASS** for the frozen level, every figure equal to route-12's:
setup +52.9 ps at SS, hold +0.8 ps at FF, clock latency 296.7 ps and skew
63.6 ps at SS, port skew 30.6 ps, clock slew 44.4 ps at TT, utilization
53.9%, IR drop 2.32% (the worse rail), 77.2 mW (53.8 mW in the macros),
649,347 um and 916,463 vias, 85,094 placed cells, 0 judged DRC markers in
the default draw (57,289 markers in the rules that stock blocks break too,
not judged), mutants 100% and 100%. ``runs/signoff.csv`` came back
unchanged.

The own checks all passed and each bad case failed (summary at 07:54)::

    PASS  bump-sources          PASS  held-wires, held-wires-case
    PASS  kit-update-copy       PASS  scan-shift, scan-shift-case
    PASS  reset-x, reset-x-case PASS  clock-tree, clock-leaf-case, clock-tree-case
    PASS  floorplan             PASS  vt-share, vt-share-case
    PASS  utilisation-case      PASS  kit-update-timing, kit-update-timing-installed
    PASS  floorplan-case        PASS  signoff

with route-12's lines: the kit update from +52.9 ps on the installed kit to
+9.2 ps on the updated kit; the clock tree at SS 324.8 ps of insertion and
77.7 ps of skew, at TT 265.7 and 64.9 ps, at FF 235.7 and 62.3 ps. The
hand-off views followed (07:54 to 08:02), each model within 0.5 ps of full
timing on the 18 checked ports::

    handoff: abstract PASS
    handoff: PASS, hagfish_home_func.sdc reads back into sta with no warning
    handoff: PASS, hagfish_home_shift.sdc reads back into sta with no warning
    handoff: SS model against full timing, 18 ports, largest difference +0.5 ps, 0 over 5 ps, PASS
    handoff: TT model against full timing, 18 ports, largest difference +0.4 ps, 0 over 5 ps, PASS
    handoff: FF model against full timing, 18 ports, largest difference -0.3 ps, 0 over 5 ps, PASS

and the layout picture (``make route_picture``), the same file as
route-12's:

.. image:: pictures/route-13.png

Two more drc draws
------------------

The deck judges 68 of the die's 338 windows in each run. Beside the ECO
level, two more draws ran on this run's frozen database, each with its own
folder (``signoff run signoff/hagfish_home.toml --only drc --seed 1 -j 2
--out ...``, then ``--seed 2``; 19 and 18 minutes, 3.1 GB at most, at low
priority)::

    seed 1: PASS  drc          3 of 3 items passed, 1134 s
            note: 59198 markers lie in 16 rules that stock blocks break too, and are not judged
    seed 2: PASS  drc          3 of 3 items passed, 1096 s
            note: 57545 markers lie in 15 rules that stock blocks break too, and are not judged

With the default draw of the sign-off run, three draws of 68 windows on the
database that b81dd55 and later build found no judged marker. Windows that
no draw took are not checked.

The ECO level
-------------

``make signoff_eco`` inside the same ``make signoff``, begun at 08:04 after
the frozen level's picture. Both ECO rounds gave kit-04's lines: 14 banned
instances swapped, 81 then 24 cells new, moved or resized, 2,102 then 630
nets routed, each in a second attempt after a short against a held net
(``_002072_`` in round 1, ``net24706`` and ``net10774`` in round 2), every
held wire given back unchanged::

    eco route: 83762 special nets given back their wires, none changed (32 s)
    eco route: 85257 special nets given back their wires, none changed (33 s)
    eco route: routed in attempt 2

GDS at 09:37. The level's whole ``signoff run signoff/hagfish_home_eco.toml
--record``, with the lock check and ``[frozen]``::

    PASS  frozen       5 of 5 items passed, 246 s
    PASS  drc          3 of 3 items passed, 612 s
    PASS  clocks       10 of 10 items passed, 1036 s
    SIGNOFF PASS hagfish_home_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

**SIGNOFF PASS** for ``hagfish_home_eco``, every figure equal to kit-04's:
setup +8.2 ps at SS and hold +2.1 ps at FF on the updated kit, clock latency
302.6 ps and skew 65.9 ps, clock slew 53.8 ps at TT, IR drop 2.37% (the
worse rail), 77.5 mW, 649,451 um and 927,086 vias, 85,193 placed cells.
``runs/signoff.csv`` came back unchanged. The own targets::

    PASS  banned          no instance of the 46 banned cells
    PASS  frozen-location 89449 of 89451 instances (100.0%) at their frozen location and orientation, at least 90%, moved or gone: _091310_, place9851
    PASS  slvt-share      8559 SLVT of 85193 cells (10.0%), at most 32%
    PASS  utilization     53.9% of the 31931 um2 core, 53% within 5 points
    kit update timing: setup WNS 8.2 ps, TNS 0.0 ps at SS on the updated kit, 0 banned cells swapped to LVT, parasitics extracted
    clock tree SS: insertion 332.7 ps (limit 350), skew 80.0 ps (limit 80), 17157 sinks, latest u_probe_fanout.g_quadrant[3].g_slot[2].stored[19]$_DFF_P_/CLK, earliest u_wb_buffer.g_egress[14].group_data[2]$_DFF_P_/CLK
    clock tree SS: FAIL (skew)

and the hand-off views of the ECO database, each model within 0.6 ps of
full timing (SS +0.6, TT +0.4, FF +0.3 ps), and its picture, the same file
as kit-04's (105 instances added, moved or resized):

.. image:: pictures/route-13-eco.png

``make signoff`` ended at 10:07, 4 h 49 min after its start, and failed on
the one missed own check, as kit-04 did::

    PASS  signoff                PASS  signoff-eco
    FAIL  clock-tree-eco         PASS  kit-update-timing-eco
    PASS  eco, eco-held-wires    PASS  installed-kit, installed-kit-case
    PASS  eco-banned-case, eco-location-case, eco-slvt-case, eco-utilization-case
    make: *** [mk/signoff.mk:29: signoff] Error 1

This is the first single ``make signoff`` that ended both levels, each with
SIGNOFF PASS in a whole recorded run. It is not release 1.0: the project's
clock skew on the ECO database stays at 80.0 ps against 80, since 987620f
has no repair for it.

The repair (cefa7bb)
--------------------

Read from this run's and kit-04's databases at SS with one corner loaded
(``scripts/check_clock_tree.tcl``'s arrivals, a session of its own): the
raised RC put the latest sinks 7.9 ps later (324.8 to 332.7 ps) and the
earliest 5.6 ps later (247.1 to 252.7 ps). The earliest sink,
``u_wb_buffer.g_egress[14].group_data[2]``, is alone on its leaf buffer
(``BUFx12f`` SLVT, 4.6 um above the south edge) and 2.2 ps ahead of every
other sink; the next earliest are leaves of 11 sinks in
``u_probe_fanout.g_quadrant[2]``. From cefa7bb, before each kit-update ECO
round, ``flow/eco_skew.tcl`` gives each leaf buffer with a sink more than
78 ps ahead of the latest sink a slower flavour of the same cell, which keeps
its layout and wires. Trials on kit-04's databases (the same as this run's):

* plan on the input of round 1: one swap (that leaf buffer, SLVT to LVT),
  78.8 to 76.6 ps at SS; the round's edits with the plan gave the same counts
  as without it (14 banned swapped, 81 cells changed, 162 nets);
* the swap applied to kit-04's ECO database alone: skew at SS 77.9 ps (PASS;
  earliest now ``u_probe_fanout.g_quadrant[2].g_slot[1].stored[55]``), TT
  68.1 and FF 65.6 ps unchanged, setup on the updated kit +8.2 ps
  unchanged, and the worst hold at FF in the same session unchanged (a
  session of the project's own, not sign-off's).

No ``make signoff`` has yet run at cefa7bb or later.

