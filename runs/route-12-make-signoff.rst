Twelfth pass: make signoff from an empty folder, the frozen level signed off and the ECO level killed for memory
==============================================================================================================

``make signoff`` at commit 29f07a1 in a fresh clone with a new, empty build
folder, on a replacement machine of route-09's kind (15 cores, 47 GB; 12
threads, 14 for detailed routing), begun at 23:39. At 29f07a1 the timing ECO
routes only the nets it touched and their neighbours' nets, every other net
held (``ECO_ROUTE = special``), and ``make signoff`` runs the two levels side
by side once the frozen database and the kit copy are built.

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
     - 6 min
     -
   * - global routing with its repair
     - 18 min
     - 818,187 um, as route-08 to route-11
   * - first detailed routing, 14 threads
     - 1 h 04 min (route-11: 2 h 51 min)
     - the same sequence of violations as route-08 to route-11 (23,059,
       2,817, 1,853, ..., 17, 7, 7, 0); peak 34.5 GB
   * - timing ECO: extraction, edits
     - 4 min
     - route-11's lines to the figure
   * - timing ECO routing, untouched nets held
     - 23 min (route-11: 47 min)
     - 6,723 nets routed in the first attempt, 0 violations; 79,065 held
       wires given back unchanged; peak 35.7 GB
   * - extraction, cut-spacing fix, fill, final report, GDS
     - 9 min
     - GDS at 01:54, 2 h 15 min after the start

Every line of the timing ECO is route-11's (runs/route-11)::

    eco before slow: setup WNS 17.3 ps TNS 0.0 ps, hold WNS -12.0 ps TNS -12.0 ps
    eco before fast: setup WNS 331.0 ps TNS 0.0 ps, hold WNS -9.5 ps TNS -91.7 ps
    hold fix: 194 buffers ahead of 193 scan inputs
    eco: 84688 cells held, 406 cells new, moved or resized, 820 nets to route again, 5837 nets of their neighbours and 0 scan enable nets
    eco route: 79065 nets with a kept wire held as special nets (35 s)
    eco route: 6723 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    eco route: 79065 special nets given back their wires, none changed (29 s)
    cut fix: V1.S.2 at (196.619, 51.669): V1 cut of clknet_leaf_50_clk_home at (196.596, 51.642) blocked
    eco after slow: setup WNS 52.9 ps TNS 0.0 ps, hold WNS 24.9 ps TNS 0.0 ps
    eco after fast: setup WNS 329.2 ps TNS 0.0 ps, hold WNS 4.1 ps TNS 0.0 ps

The frozen level
----------------

``signoff run signoff/hagfish_home.toml --record`` inside ``make signoff``
(``make signoff_frozen``), begun at 01:54 with the own checks beside it; the
clone's folder sits beside the locked limits, so the lock check ran in it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 205 s
    PASS  lvs          7 of 7 items passed, 347 s
    PASS  gatesim      24 of 24 items passed, 446 s
    PASS  power        3 of 3 items passed, 655 s
    PASS  drc          3 of 3 items passed, 752 s
    PASS  mutants      2 of 2 items passed, 826 s
    PASS  ir           2 of 2 items passed, 849 s
    PASS  routing      6 of 6 items passed, 877 s
    PASS  rtl          7 of 7 items passed, 1124 s
    PASS  clocks       10 of 10 items passed, 1276 s
    figures: ... synth_cells=67972 cell_area_um2=13899 wire_length_um=6.4935e+05 power_mw=77.218 setup_slack_ns=0.052911 hold_slack_ns=0.000837 ...
    SIGNOFF PASS hagfish_home: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

**SIGNOFF PASS** for the frozen level from one ``make signoff`` on an empty
build folder at 29f07a1, every figure equal to route-11's (which came from
``make signoff_frozen`` alone): setup +52.9 ps at SS
(``u_wb_buffer.g_hit[1].group_data[31]`` to ``u_tracker.entry_slot[9][0]``),
hold +0.8 ps at FF (``dat_in_hdr[6]`` to ``u_wb_buffer.arrival_address[4]``),
clock latency 296.7 ps and skew 63.6 ps at SS, port skew 30.6 ps, clock slew
44.4 ps at TT, worst slew 0.300 ns and capacitance 15.3 fF, utilization
53.9%, IR drop 1.61% VDD and 2.32% VSS, 77.2 mW (53.8 mW in the macros),
649,347 um and 916,463 vias, 0 router violations, 0 judged DRC markers in the
default draw of 68 of 338 windows (57,289 markers in the 15 rules that stock
blocks break too, not judged), coverage 100% of lines and 99.65% of
branches, mutants 100% and 100%. ``runs/signoff.csv`` came back unchanged.

The own checks all passed and each bad case failed (summary at 02:16)::

    PASS  bump-sources          PASS  held-wires, held-wires-case
    PASS  kit-update-copy       PASS  scan-shift, scan-shift-case
    PASS  reset-x, reset-x-case PASS  clock-tree, clock-leaf-case, clock-tree-case
    PASS  floorplan             PASS  vt-share, vt-share-case
    PASS  utilisation-case      PASS  kit-update-timing, kit-update-timing-installed
    PASS  floorplan-case        PASS  signoff

with the same lines as route-11: 79,065 kept wires unchanged and 6,723
routed nets; the kit update from +52.9 ps on the installed kit to +9.2 ps on
the updated kit; the clock tree at FF 235.7 ps of insertion and 62.3 ps of
skew. The hand-off views followed (02:16 to 02:25), each model within 0.5 ps
of full timing on the 18 checked ports at SS, TT and FF::

    handoff: SS model against full timing, 18 ports, largest difference +0.5 ps, 0 over 5 ps, PASS
    handoff: TT model against full timing, 18 ports, largest difference +0.4 ps, 0 over 5 ps, PASS
    handoff: FF model against full timing, 18 ports, largest difference -0.3 ps, 0 over 5 ps, PASS

and the layout picture (``make route_picture``), the first committed from
the database that b81dd55 builds:

.. image:: pictures/route-12.png

The ECO level: killed for lack of memory
----------------------------------------

``make kit_eco`` began beside the frozen level's checks. Its first round's
lines are route-11's::

    eco before slow: setup WNS 22.4 ps TNS 0.0 ps, hold WNS 25.0 ps TNS 0.0 ps
    eco before fast: setup WNS 323.0 ps TNS 0.0 ps, hold WNS 5.8 ps TNS 0.0 ps
    eco: 14 banned instances swapped in place
    eco: 85089 cells held, 81 cells new, moved or resized, 162 nets to route again, 1895 nets of their neighbours and 0 scan enable nets
    eco route: 83763 nets with a kept wire held as special nets (41 s)
    eco route: 2101 nets to route

Its routing had reached 24.6 GB when the machine ran out of memory at 02:07,
with the frozen level's sign-off run and own checks beside it (the memory
log, every 30 s: 47,569 MB in use and 760 MB available at 02:07:32), and the
kernel killed the router::

    Out of memory: Killed process 16311 (openroad.bin) total-vm:29434536kB, anon-rss:28324772kB ...
    make[1]: *** [mk/eco.mk:97: build/hagfish_home_eco/6_final.gds] Error 1
    cat: build/eco_checks/summary.txt: No such file or directory
    make: *** [mk/signoff.mk:23: signoff] Error 1

``make signoff`` failed, as it should with a level missing, at 02:25. The
two levels side by side do not fit in this machine's memory, as route-11
had shown with under 4 GB to spare. From commit cf30db7 ``make signoff``
runs the ECO level after the frozen level's checks, and removes both
summaries at its start, so that a level whose database could not be built
leaves no earlier summary to be read. On this machine kind the two levels
one after the other take about 2 h 45 min for the frozen level and the ECO
level's own time after that (see runs/kit-04).

The ECO level then ran alone, ``make signoff_eco`` in the same clone and
build folder at 29f07a1 (runs/kit-04).
