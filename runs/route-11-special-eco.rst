Eleventh pass: the frozen level's timing ECO with every untouched net held
=========================================================================

On route-10's machine kind (15 cores, 47 GB) one ``make signoff`` took about
7 h 30 min with its two levels one after the other: longer than a working
session. Its second longest stage was the timing ECO's routing of every net
again (1 h 10 min to 2 h). Commit b81dd55 makes the timing ECO route only the
nets it touched and their neighbours' nets, every other net held as a special
net (``ECO_ROUTE = special``, the mode that routed the cut-spacing fix and the
kit-update ECO), and has ``make signoff`` run the two levels side by side
once the frozen database and the kit copy are built.

``make signoff`` began at 17:31 in a fresh clone of f053f16 with a new, empty
build folder, on a replacement machine of route-10's kind, 14 threads for
detailed routing and 12 for the rest. At 18:00, during placement, the clone
was brought forward by fast-forward to b81dd55, which changes no input of
the stages before the timing ECO (``flow/config.mk`` below its synthesis
part, ``mk/signoff.mk`` and a comment in the ``Makefile``); the timing ECO
read the new mode from ``flow/config.mk`` when it began, at 21:28.

Detailed routing took half as long again as on route-10's machine, so
neither level's recipe could end within the session. At 22:00 the top
``make signoff`` process (still on f053f16's recipe, with the levels one
after the other) was stopped, and its ``make signoff_frozen`` went on alone:
to GDS, then its sign-off run with the own checks beside it. When the GDS
and the kit copy were there, ``make kit_eco`` was started by hand beside it
(22:37, at a lower priority), as ``make signoff`` at b81dd55 would do. This
pass is therefore not the one ``make signoff`` that the release needs.

Flow (times from the log files' dates)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 8 min
     -
   * - floorplan, placement
     - 17 min
     -
   * - clock tree
     - 10 min
     -
   * - global routing with its repair
     - 31 min
     - 818,187 um, as route-08 to route-10
   * - first detailed routing, 14 threads
     - 2 h 51 min (route-10: 1 h 55 min)
     - the same sequence of violations as route-08 to route-10 (23,059,
       2,817, 1,853, 17, 7, 7, 0); peak 35.0 GB
   * - timing ECO: extraction, edits
     - 7 min
     - see below
   * - timing ECO routing, untouched nets held
     - 47 min (route-10, every net again: about 2 h)
     - 6,723 nets routed in the first attempt, 0 violations; 79,065 held
       wires given back unchanged; peak 35.6 GB
   * - extraction, cut-spacing fix, fill, final report, GDS
     - 14 min
     - GDS at 22:36, 5 h 5 min after the start

Timing ECO
----------

The extraction of the first routing is route-10's to the picosecond::

    eco before slow: setup WNS 17.3 ps TNS 0.0 ps, hold WNS -12.0 ps TNS -12.0 ps
    eco before fast: setup WNS 331.0 ps TNS 0.0 ps, hold WNS -9.5 ps TNS -91.7 ps

With the wires held, the hold margin is 8 ps (10 when every net is routed
again, ``flow/config.mk``), so the edit puts buffers ahead of 193 scan
inputs where route-10 put them ahead of 887::

    eco: clock leaf clknet_1_1__leaf_u_tracker.g_entry\[18\].fields_clk, 9 sinks, worst slew 145.4 ps at SS, split
    [INFO RSZ-0038] Inserted 4 buffers in 5 nets.
    hold fix: 194 buffers ahead of 193 scan inputs
    [INFO RSZ-0032] Inserted 200 hold buffers.
    [INFO RSZ-0051] Resized 33 instances: 8 up, 0 up match, 0 down, 25 VT
    eco: 84688 cells held, 406 cells new, moved or resized, 820 nets to route again, 5837 nets of their neighbours and 0 scan enable nets
    eco route: 79065 nets with a kept wire held as special nets (61 s)
    eco route: 6723 nets to route

The repair's estimate after the edits was +62.8 ps of setup at SS and +8.0
ps of hold at FF.

The routing, its first attempt (pin access 10 min, iterations 35 min)::

    [INFO DRT-0199]   Number of violations = 7837.
    [INFO DRT-0199]   Number of violations = 1032.
    [INFO DRT-0199]   Number of violations = 573.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 110086 um.
    [INFO DRT-0267] cpu time = 07:18:21, elapsed time = 00:35:32, memory = 31858.18 (MB), peak = 35572.91 (MB)
    eco route: 79065 special nets given back their wires, none changed (48 s)

(the wire length is that of the routed nets only) and the extraction of the
result, in the flow's own session::

    eco after slow: setup WNS 52.9 ps TNS 0.0 ps, hold WNS 24.9 ps TNS 0.0 ps
    eco after fast: setup WNS 329.2 ps TNS 0.0 ps, hold WNS 4.1 ps TNS 0.0 ps

Against the estimate, setup lost 9.9 ps and hold 3.9 ps. Route-08's full
re-route, extracted the same way, read +46.5 ps and +5.7 ps, and its sign-off
+46.5 ps of setup at SS and +0.14 ps of hold at FF.

The cut-spacing fix found the same V1 cut as on route-08, on
``clknet_leaf_50_clk_home``, whose wire the timing ECO had held::

    cut fix: V1.S.2 at (196.619, 51.669): V1 cut of clknet_leaf_50_clk_home at (196.596, 51.642) blocked
    eco route: 85787 nets with a kept wire held as special nets (63 s)
    eco route: 1 nets to route
    eco route: 85787 special nets given back their wires, none changed (53 s)

Checks on the new frozen database
---------------------------------

``signoff run signoff/hagfish_home.toml --record`` from ``make
signoff_frozen`` (f053f16's recipe; its sub-makes read b81dd55's files),
begun at 22:36, with the own checks beside it; the clone's folder sits
beside the locked limits, so the lock check ran in it::

    PASS  parasitics   3 of 3 items passed, 377 s
    PASS  electrical   13 of 13 items passed, 378 s
    PASS  corners      11 of 11 items passed, 384 s
    PASS  slack        42 of 42 items passed, 386 s
    PASS  lvs          7 of 7 items passed, 637 s
    PASS  gatesim      24 of 24 items passed, 884 s
    PASS  power        3 of 3 items passed, 1080 s
    PASS  drc          3 of 3 items passed, 1381 s
    PASS  routing      6 of 6 items passed, 1414 s
    PASS  ir           2 of 2 items passed, 1437 s
    PASS  rtl          7 of 7 items passed, 2069 s
    PASS  clocks       10 of 10 items passed, 2444 s
    figures: ... synth_cells=67972 cell_area_um2=13899 wire_length_um=6.4935e+05 power_mw=77.218 setup_slack_ns=0.052911 hold_slack_ns=0.000837 ...
    SIGNOFF PASS hagfish_home: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

**SIGNOFF PASS** for the database that b81dd55 builds: setup +52.9 ps at SS
(route-08 to route-10: +46.5), hold +0.8 ps at FF (+0.14), 649,350 um of
wire, 77.2 mW, cell area 13,899 um2 (13,960). ``runs/signoff.csv`` holds
these figures. The run came from ``make signoff_frozen`` after its top
``make signoff`` had been stopped, so it is not the one ``make signoff``
that the release needs.

The own checks that had ended by then all passed, among them the held
wires' check, which on this level had had no kept wire to compare before::

    PASS  kept-wires      79065 wires of the edited database: 0 changed (), 0 lost ()
    PASS  routed-nets     6723 nets without a wire before routing (0 of them after DRT-1231): 0 still without one ()

and its bad cases (a kept wire lost, one changed, a touched net unrouted).
On the kit update (``scripts/kit_update_timing.tcl``)::

    kit update timing: setup WNS 52.9 ps, TNS 0.0 ps at SS on the installed kit, 0 banned cells swapped to LVT, parasitics extracted
    kit update timing: setup WNS 9.2 ps, TNS 0.0 ps at SS on the updated kit, 14 banned cells swapped to LVT, parasitics extracted

so the update now costs 43.7 ps and the database meets setup on the updated
kit before any repair (route-08: +46.5 and -2.1 ps). The clock tree at FF::

    clock tree FF: insertion 235.7 ps (limit 350), skew 62.3 ps (limit 80), 17157 sinks

The kit-update ECO
------------------

``make kit_eco`` on this database, beside the frozen level's checks. Its
first round::

    eco before slow: setup WNS 22.4 ps TNS 0.0 ps, hold WNS 25.0 ps TNS 0.0 ps
    eco before fast: setup WNS 323.0 ps TNS 0.0 ps, hold WNS 5.8 ps TNS 0.0 ps
    eco: 14 banned instances swapped in place
    eco: 85089 cells held, 81 cells new, moved or resized, 162 nets to route again, 1895 nets of their neighbours and 0 scan enable nets
    eco route: 83763 nets with a kept wire held as special nets (78 s)
    eco route: 2101 nets to route

Its first routing reported 4,762 violations after the first iteration at
23:17 (30.7 GB resident beside the frozen level's sign-off run, which then
took about 13 GB: under 4 GB of 47 were free); the session ended the run
there, with no ECO figure after routing and no ECO sign-off.

No layout picture of this database is committed: ``make route_picture``
comes after the hand-off views, which had not ended when the session ended.
