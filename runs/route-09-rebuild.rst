Ninth pass: the frozen database rebuilt by one make signoff from an empty build folder
=====================================================================================

``make signoff`` in a fresh clone of commit cf573d7, whose build folder was
a new, empty folder, on a machine of route-07's kind (15 cores, 47 GB); 14
threads for detailed routing, 12 for the rest. The run began at 03:26. Before
it reached its timing ECO stage, the clone was brought forward, by
fast-forward, to 3eddd9e, 90adca8 and then 14cf2ea; these commits change
only the kit-update ECO (``flow/eco.tcl`` with two switches that the frozen
level leaves off, ``mk/eco.mk``), the pictures' targets, records and the
pending list, and none of them changes what the frozen level's stages run.
Both levels' sign-off runs are therefore at 14cf2ea. Frozen-level input
files are those of the database freeze, 61e31f4.

.. image:: pictures/route-08.png
   :width: 640

(final database, ``make route_picture``: ``flow/picture.tcl``; the picture
came out byte for byte the same as route-08's, so route-08's file stands)

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures, against route-08
   * - synthesis
     - 4 min
     - 67,972 cells, as route-08
   * - floorplan, placement
     - 9 min
     - 
   * - clock tree
     - 7 min
     - 
   * - global routing with its repair
     - 22 min
     - 818,187 um, 826,858 vias; the log is route-08's line for line,
       apart from paths and times
   * - first detailed routing, 14 threads
     - 1 h 8 min (route-07: 1 h 37 min)
     - 647,961 um, 0 violations; the same sequence of violations and wire
       length at every iteration; peak 35.6 GB
   * - timing ECO: extraction, edits
     - 7 min
     - the same edits: 1 leaf split, 888 buffers ahead of 887 scan inputs,
       1,249 cells new, moved or resized
   * - ECO routing, every net again
     - 1 h 10 min (route-08: 59 min, alone)
     - 22,752, 2,783, 1,767, 33 ... 0 violations, as route-08; peak 34.9 GB
   * - extraction after the ECO
     - 2 min
     - setup +46.5 ps at SS, hold +5.7 ps at FF, as route-08
   * - cut-spacing fix
     - 3 min
     - the same V1 cut of ``clknet_leaf_50_clk_home``; 1 net routed with
       86,630 nets held, none changed
   * - fill, final report, GDS
     - 5 min
     - 
   * - sign-off run and own checks, side by side
     - 21 min
     - below

The ECO routing shared the machine with the kit-update ECO's trial and its
sign-off checks (runs/kit-03), so it took longer than route-08's.

Sign-off run
------------

``signoff run signoff/hagfish_home.toml --record`` from ``make
signoff_frozen`` inside ``make signoff``::

    PASS  electrical   13 of 13 items passed, 215 s
    PASS  slack        42 of 42 items passed, 223 s
    PASS  drc          3 of 3 items passed, 675 s
    PASS  ir           2 of 2 items passed, 711 s
    PASS  routing      6 of 6 items passed, 748 s
    PASS  clocks       10 of 10 items passed, 1235 s
    figures: ... wire_length_um=6.4868e+05 power_mw=77.237 period_ns=1.25 setup_slack_ns=0.046474 hold_slack_ns=0.000141 timed_endpoints=73027 ...
    SIGNOFF PASS hagfish_home: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure is route-08's: setup +46.5 ps at SS, hold +0.14 ps at FF,
latency 295.8 ps at SS, 648,680 um and 904,273 vias, IR drop 2.31%, 77.2 mW,
0 judged DRC markers in the default draw of 68 windows. The lock check had
nothing to compare from the clone's folder (``not applicable``); in the
working checkout, ``signoff run signoff/hagfish_home.toml --only lock``
passed on the same limit files. The own checks all passed and each bad case
failed::

    PASS  bump-sources          PASS  kit-update-timing
    PASS  reset-x               PASS  kit-update-timing-installed
    PASS  reset-x-case          PASS  scan-shift, scan-shift-case
    PASS  floorplan             PASS  clock-tree, clock-tree-case, clock-leaf-case
    PASS  floorplan-case        PASS  vt-share, vt-share-case
    PASS  utilisation-case      PASS  kit-update-copy
    SKIP  held-wires: ECO_ROUTE is all, the ECO keeps no wire
    PASS  signoff

``runs/signoff.csv`` holds this run's figures for ``hagfish_home``.

So the database freeze, 61e31f4, rebuilds route-08 from committed files in
one run from an empty folder, to the figure.

The ECO level
-------------

The same ``make signoff`` then went on to the ECO level, and there it
failed: ``signoff_eco`` started the ECO's sign-off run with no ECO database
(``error run: files.odb: there is no file build/hagfish_home_eco/6_final.odb``).
Its prerequisite, ``$(KIT_ECO_GDS)``, is defined in ``mk/eco.mk``, which the
Makefile reads after ``mk/signoff.mk``, so it had expanded to nothing. The
earlier ECO runs had built the ECO with ``make kit_eco`` first, which hid
it. That sign-off run was stopped about a minute in, before it wrote to
``runs/signoff.csv``, and so was ``make signoff``. Commit c3d5d11 expands
those prerequisites a second time (``.SECONDEXPANSION``), and ``make -n
signoff_eco`` in a clean clone now lists the kit-update ECO's steps before its sign-off run.
``make signoff_eco`` at c3d5d11 then began the ECO level on this build
folder. Its log, read while it ran, showed the first round's lines (14
banned instances swapped, 16 slew violations mended with 10 buffers, 8 more
buffers by the slew rule on 17 pins, 8 scan-link and 3 other hold buffers,
29 cells changed, 856 nets routed with 85,804 held, 0 routing violations)
and the second round, the fill and the GDS done, with the ECO's sign-off run
under way. The machine was then replaced and the build folder went with it,
before that sign-off run gave its verdict; no figure of it is recorded.
Both levels are therefore run again by one ``make signoff`` from an empty
folder in one invocation (runs/route-10).
