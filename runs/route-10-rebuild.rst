Tenth pass: make signoff from an empty build folder on a replacement machine
===========================================================================

``make signoff`` in a fresh clone of commit fcae689 (frozen-level inputs
those of the database freeze, 61e31f4), with a new, empty build folder, on a
replacement machine of the same kind (15 cores, 47 GB); 14 threads for
detailed routing, 12 for the rest. It began at 09:35. This record was
written while the run was in its frozen level's hand-off views, before the
own checks' summary and before the ECO level; the session ended the run
there, so neither has a figure here.

Flow (times from the log files' dates)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures, against route-09
   * - synthesis
     - 9 min
     - 67,972 cells, as route-09
   * - floorplan, placement, clock tree
     - 29 min
     -
   * - global routing with its repair
     - 34 min
     - 818,187 um, as route-09
   * - first detailed routing, 14 threads
     - 1 h 55 min (route-09: 1 h 8 min)
     - 647,961 um, 896,874 vias, 0 violations; the same violation sequence
       (23,059, 2,817, 1,853, 17, 7, 7, 0); peak 35.3 GB
   * - timing ECO: extraction, edits
     - 8 min
     - before: setup +17.3 ps at SS, hold -9.5 ps at FF, as route-08; the
       same edits: 1 leaf split, 1,249 cells new, moved or resized
   * - ECO routing, every net again
     - about 2 h (route-09: 1 h 10 min)
     - 22,752, 2,783 violations after the first two iterations, as
       route-09; its first two iterations took 36 min each
   * - sign-off run
     - 34 min
     - below

Every stage took 1.5 to 1.7 times as long as on route-09's machine with the
same thread counts (first detailed routing: 24 h 40 min of CPU in 1 h 55
min). CI ran beside the ECO routing for its last 20 minutes.

Sign-off run
------------

``signoff run signoff/hagfish_home.toml --record`` from ``make
signoff_frozen`` inside ``make signoff``; the clone's folder sits beside the
locked limits, so the lock check ran in this run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1024 s
    PASS  rtl          7 of 7 items passed, 1829 s
    PASS  clocks       10 of 10 items passed, 2013 s
    figures: ... synth_cells=67972 die_area_um2=33592 core_area_um2=31931 cell_area_um2=13960
    SIGNOFF PASS hagfish_home: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

setup_slack_ns=0.046474, hold_slack_ns=0.000141, wire_length_um=6.4868e+05,
power_mw=77.237: every figure is route-09's, and ``runs/signoff.csv`` as
the run rewrote it is byte for byte the committed file.

Not reached
-----------

The frozen level's own checks and hand-off views were still running, and
the ECO level (``make kit_eco`` and its sign-off run) had not begun, when
the session ended. One ``make signoff`` that ends both levels is still to
be run; on this machine it needs about 7 h 30 min.
