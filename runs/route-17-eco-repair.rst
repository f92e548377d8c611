Seventeenth pass: the timing ECO without clones or new buffers in its setup repair
==================================================================================

Route-16's frozen database missed setup at SS by 16.1 ps through a gate that
the timing ECO's setup repair had cloned and timed with no wire. Commit
d0ee8c0 lets that repair only resize, swap threshold flavours and swap pins
(``-skip_gate_cloning -skip_buffering -skip_buffer_removal``). ``make
signoff`` ran at that commit in a clone at ``/work/rel``, beside the locked
limits, with route-16's build folder (RTL of a163817, global-route setting of
5959524): every committed file dated before the stages' databases and
``flow/eco.tcl`` after them, so it went on from route-16's router database
(``5_2_drt.odb``) with the timing ECO. It began at 14:41. One CI run at low
priority ran beside the timing ECO's edits and routing (14:43 to 15:05).

Flow (times from the log files' dates)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - timing ECO: extraction, edits
     - 12 min (14:41 to 14:53)
     - lines below
   * - timing ECO routing, untouched nets held
     - 1 h 57 min in two attempts
     - attempt 1 (14:53 to 15:57): 9,034, 1,208, 707, 28, 8, 8 and then 2
       or 4 violations to the router's last iteration, against the same two
       held nets as on route-16 (``clknet_leaf_21_clk_home_regs``,
       ``u_wb_buffer.u_wb0.read_data[19]``); attempt 2 (15:57 to 16:50)
       with those two nets routed again: 9,057, 1,223, 718, 34, 10, 10, 0;
       peak 37.3 GB
   * - extraction, fill, final report, GDS
     - 11 min
     - the cut-spacing stage lists no place, so it copied the database

The timing ECO's lines::

    eco before slow: setup WNS 18.3 ps TNS 0.0 ps, hold WNS 2.4 ps TNS 0.0 ps
    eco before fast: setup WNS 346.3 ps TNS 0.0 ps, hold WNS -4.0 ps TNS -4.9 ps
    hold fix: 206 buffers ahead of 206 scan inputs
    [INFO RSZ-0032] Inserted 163 hold buffers.
    [INFO RSZ-0051] Resized 126 instances: 33 up, 0 up match, 0 down, 93 VT
    [INFO RSZ-0043] Swapped pins on 9 instances.
    (setup repair: no gate cloned, no buffer inserted or removed; WNS 61.0 ps on the edit's estimate)
    eco: 90480 cells held, 408 cells new, moved or resized, 848 nets to route again, 6403 nets of their neighbours and 0 scan enable nets
    eco route: 84114 nets with a kept wire held as special nets (96 s)
    eco route: attempt 1 left violations with the held nets clknet_leaf_21_clk_home_regs u_wb_buffer.u_wb0.read_data\[19\]; they are routed again
    eco route: routed in attempt 2
    eco after slow: setup WNS 41.8 ps TNS 0.0 ps, hold WNS 20.9 ps TNS 0.0 ps
    eco after fast: setup WNS 346.9 ps TNS 0.0 ps, hold WNS 2.6 ps TNS 0.0 ps

Route-16's ECO, with clones, went from +18.3 ps to -16.1 ps at SS on the same
router database; this one went to +41.8 ps.

The first sign-off run: a short under a held wire
-------------------------------------------------

``signoff run signoff/hagfish_home.toml --record`` inside ``make signoff``
began at 17:03. The lock check ran and passed. By 17:35 three checks had
failed::

    FAIL  slack        42 of 43 items passed, 508 s
            fail pending/setup/func/SS: nothing fails under the pending row hagfish_home:slack:setup/func/SS: remove the row
    FAIL  lvs          6 of 7 items passed, 898 s
            fail shorts: 1 shorts: _002172_ to _038301_
    FAIL  routing      4 of 6 items passed, 1929 s
            fail rules/Short/M2: 1 in .../routing/violations.txt: _002172_ and _038301_ at 128.367 80.919 um
            fail shorts: 1 shorts: _002172_ to _038301_ on V2 at 128.277 80.919 um

and lock, size, placement, structure, design, grid, crossings, bench, equiv,
coverage, macros, parasitics, electrical, corners, gatesim, power, drc,
mutants and ir had passed. Every own check that had ended passed with its
bad case failing (bump-sources, reset-x, floorplan, utilisation, held-wires,
kit-update-copy, kit-update-timing on both kits, scan-shift, clock-tree,
clock-leaf, vt-share). The make was stopped there, before the rtl, clocks
and sdc checks had ended. The slack item asks only that the pending row of
route-16's miss go, since nothing fails under it any more (commit 81a3353).

The short, read from the frozen database and its DEF in sessions of the
project's own: the setup repair made ``_080293_`` a ``NOR3x2`` (it was a
``NOR3x1``) and legalisation put it one row up, at (127.926, 80.730) um,
mirrored. The ``NOR3x2``'s input ``A`` is an M2 bar, at y 80.910 to 80.928 um
from x 128.095 to 128.834 um there. The net ``_038301_`` had kept its wire,
held as a special net through the ECO's routing: none of its cells is within
the ECO's neighbour reach of the moved cell. Its M2 segment from
x 128.277 to 128.457 um at y 80.919 um, with its two ``VIA23``, lay on that
bar. The router reported no violation, since it does not judge a held wire
against a pin, and ``scripts/check_held_wires.tcl`` passed, since the held
wire was unchanged.

The pin-short fix (commit 4a03d39)
----------------------------------

A stage after the timing ECO: ``flow/pin_short.tcl`` compares each shape of
every signal wire (segments, vias, and the router's patches, taken as a
square of 23 database units each side of their point) with the pin shapes of
every cell and port on the same layer, and destroys each wire that overlaps or
touches a pin of another net. ``flow/eco_route.sh`` routes those nets again
with every other net held as a special net, and the script runs again on the
result, which must find none. On the ECO's database of this run::

    pin short: 1044172 pin shapes read (38 s)
    pin short: _038301_ on M2 at {128268 80910 128466 80928} over a pin of _002172_ at {128095 80910 128834 80928}
    (two more lines for the same wire's VIA23 enclosures)
    pin short: 91573 wires read (216 s)
    pin short: 1 wires over pins of other nets
    eco route: 91572 nets with a kept wire held as special nets (112 s)
    eco route: 1 nets to route
    (violations 1, 0)
    eco route: 91572 special nets given back their wires, none changed (87 s)
    pin short: 0 wires over pins of other nets

The stage took 14 min (17:51 to 18:05). Shapes of a net with a non-default
rule are taken at the layer's default width, so a wider wire's edge can be
missed; sign-off's lvs and routing checks remain the judges.

The frozen level
----------------

``make signoff`` was started again at 17:51 in the same clone at 4a03d39, so
it went on from the ECO's database with the pin-short fix, the copy of the
cut-spacing stage, fill and GDS (18:16). ``signoff run
signoff/hagfish_home.toml --record`` inside it, from about 18:17, with the own
checks beside it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 78 s
    PASS  size         2 of 2 items passed, 87 s
    PASS  structure    7 of 7 items passed, 108 s
    PASS  design       14 of 14 items passed, 114 s
    PASS  grid         7 of 7 items passed, 157 s
    PASS  crossings    4 of 4 items passed, 238 s
    PASS  bench        15 of 15 items passed, 247 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  equiv        6 of 6 items passed, 326 s
    PASS  parasitics   3 of 3 items passed, 541 s
    PASS  electrical   13 of 13 items passed, 544 s
    PASS  corners      11 of 11 items passed, 557 s
    PASS  slack        42 of 42 items passed, 557 s
    PASS  macros       11 of 11 items passed, 787 s
    PASS  lvs          7 of 7 items passed, 984 s
    PASS  power        3 of 3 items passed, 1366 s
    PASS  gatesim      24 of 24 items passed, 1483 s
    PASS  drc          3 of 3 items passed, 1641 s
    PASS  routing      6 of 6 items passed, 1689 s
    PASS  mutants      2 of 2 items passed, 1707 s
    PASS  ir           2 of 2 items passed, 1737 s
    PASS  rtl          7 of 7 items passed, 2613 s
    PASS  exceptions   3 of 3 items passed, 2758 s
    PASS  clocks       10 of 10 items passed, 2760 s
    PASS  constrained  19 of 19 items passed, 2760 s
    PASS  sdc          20 of 20 items passed, 2764 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hagfish_home: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, from ``build/signoff/full/report.json``: setup +41.8 ps at SS,
+285.7 ps at TT and +350.3 ps at FF; hold +2.6 ps at FF, +9.5 ps at TT and
+17.7 ps at SS; clock latency 292.1 ps and skew 57.5 ps, port skew 19.6 ps,
clock slew 41.1 ps; utilisation 56.4% of the core (cell area 14,713 um2),
90,888 placed cells (73,090 at synthesis); 702,681 um and 995,355 vias, 0
router violations, 0 judged DRC markers in the default draw (58,096 markers
in rules that stock blocks break too, not judged); IR drop 2.00%; 79.2 mW
(53.8 mW in the macros); lines 100% and branches 99.68%; mutants 100% and
100%. ``runs/signoff.csv`` takes this run's figures for ``hagfish_home``.

The own checks of the frozen level all passed, and each bad case failed::

    PASS  bump-sources          PASS  held-wires, held-wires-case
    PASS  kit-update-copy       PASS  scan-shift, scan-shift-case
    PASS  reset-x, reset-x-case PASS  clock-tree, clock-leaf-case, clock-tree-case
    PASS  floorplan             PASS  vt-share, vt-share-case
    PASS  utilisation-case      PASS  kit-update-timing, kit-update-timing-installed
    PASS  floorplan-case

Clock tree at SS 322.0 ps of insertion and 72.5 ps of skew over 18,060 sinks,
at TT 261.8 and 62.9 ps, at FF 231.4 and 59.8 ps. Kit-update timing (project's
extraction): +41.8 ps at SS on the installed kit and +5.4 ps on the updated
kit (36 banned cells swapped to LVT), so the update costs 36.4 ps and the
frozen level keeps more than that (design review D12).

This sign-off is not from an empty build folder. The stages up to detailed
routing ran in route-14 to route-16 (from a163817 to fdfe611, with the
global-route setting of 5959524); from fdfe611 to 4a03d39 no file that those
stages read changed (the synthesis inputs' stamp was equal), only the timing
ECO's setup repair and the new pin-short stage after it.

The layout picture of the frozen database (``6_final.odb``), drawn by the
same script as ``make route_picture`` (``flow/picture_run.tcl``) in a session
of its own while the make was in the hand-off views:

.. image:: pictures/route-17.png

State at the end of this record
-------------------------------

``make signoff`` went on to the hand-off views of the frozen level and then
to the ECO level (the kit-update ECO on this frozen database). Both were
running when this record was written, so nothing of the ECO level is known,
and the kit-update ECO's routing has no pin-short stage of its own (its
sign-off's lvs and routing checks judge it).
