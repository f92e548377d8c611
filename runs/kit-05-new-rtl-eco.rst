Kit-update ECO on the frozen database of route-17, and its sign-off
===================================================================

Route-17 signed off the frozen level of the RTL of a163817. Its ``make
signoff`` went on to the kit-update ECO and was stopped with the working
session, in the ECO's first routing round, so that level had no result.
Commit 318b3aa adds the pin-short fix of the timing ECO (``flow/pin_short.tcl``)
after the kit-update ECO's second routing round, since both rounds resize
cells under held wires as the timing ECO did on route-17, and points the
held-wires check at the second round's routing kept before the fix.

``make signoff_eco`` ran at 318b3aa in a fresh clone at ``/work/rel``,
beside the locked limits, on route-17's build folder (every committed file
dated before the stages' databases): ``make kit_eco`` from the start (it
removes its folder first) on a copy of route-17's router database after the
timing ECO and the pin-short fix, with the updated kit copy that route-17's
run had made, then the level's whole sign-off run with ``--record``, its own
targets, its hand-off views and its picture. It began at 21:00. 14 threads
for routing, 12 for the rest; nothing else ran beside it but one CI run at
low priority from 00:21.

First round (21:00 to 21:53)
----------------------------

::

    eco before slow: setup WNS 5.3 ps TNS 0.0 ps, hold WNS 23.3 ps TNS 0.0 ps
    eco before fast: setup WNS 341.4 ps TNS 0.0 ps, hold WNS 4.0 ps TNS 0.0 ps
    eco skew: before, latest 326.9 ps, earliest 253.3 ps, skew 73.6 ps (target 78.0)
    eco skew: after, latest 326.9 ps, earliest 253.3 ps, skew 73.6 ps, 0 leaf buffers swapped
    eco: 36 banned instances swapped in place
    [INFO RSZ-0038] Inserted 5 buffers in 13 nets.
    slew fix: 7 buffers on the nets of 23 load pins above the limit less 10%
    hold fix: 28 buffers ahead of 28 scan inputs
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO RSZ-0051] Resized 9 instances: 3 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0043] Swapped pins on 1 instances.
    eco: 90885 cells held, 46 cells new, moved or resized, 90 nets to route again, 1107 nets of their neighbours and 0 scan enable nets
    eco route: 90341 nets with a kept wire held as special nets (143 s)
    eco route: 1275 nets to route
    eco route: routed in attempt 1
    eco route: 90341 special nets given back their wires, none changed (106 s)
    eco after slow: setup WNS 12.2 ps TNS 0.0 ps, hold WNS 13.3 ps TNS 0.0 ps
    eco after fast: setup WNS 341.1 ps TNS 0.0 ps, hold WNS -0.6 ps TNS -0.6 ps

The "before" figures are route-17's frozen database on the updated kit
before the swaps, in the ECO's own extraction (both corners loaded); the
project's kit-update timing read +5.4 ps on the same database in route-17.
The early-leaf step (``flow/eco_skew.tcl``) found the skew at SS below its
78 ps target and swapped nothing. The routing ended clean in its first
attempt, 21:15 to 21:47 (2,758, 373, 228, 12, 6, 6, 0; peak 32.1 GB).

Second round (21:53 to 23:23)
-----------------------------

::

    eco skew: before, latest 328.3 ps, earliest 254.9 ps, skew 73.5 ps (target 78.0)
    eco skew: after, latest 328.3 ps, earliest 254.9 ps, skew 73.5 ps, 0 leaf buffers swapped
    eco: 0 banned instances swapped in place
    [INFO RSZ-0038] Inserted 2 buffers in 4 nets.
    slew fix: 1 buffers on the nets of 2 load pins above the limit less 10%
    hold fix: 25 buffers ahead of 25 scan inputs
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO RSZ-0051] Resized 6 instances: 3 up, 0 up match, 0 down, 3 VT
    eco: 90928 cells held, 39 cells new, moved or resized, 76 nets to route again, 856 nets of their neighbours and 0 scan enable nets
    eco route: 90716 nets with a kept wire held as special nets (108 s)
    eco route: 936 nets to route

The first routing attempt (22:00 to 22:42, 29 min in the router, peak
29.9 GB) came down to one violation within its first ten iterations and kept one to
five to the router's last (the 57th), against one held net::

    eco route: 90716 special nets given back their wires, none changed (89 s)
    eco route: violations with held nets: _024390_
    eco route: 937 nets to route

The second attempt routed the 937 nets with 0 violations in 17 minutes
(1,765, 158, 80, 10, 10, 0; peak 29.7 GB) and gave every held wire back::

    eco route: 90715 special nets given back their wires, none changed (81 s)

The pin-short fix of 318b3aa then read the result (23:12 to 23:19)::

    pin short: 1044725 pin shapes read (29 s)
    pin short: 91652 wires read (156 s)
    pin short: 0 wires over pins of other nets

so it routed nothing, and its check after found none either. The
extraction of the result, in the flow's own session::

    eco after slow: setup WNS 14.0 ps TNS 0.0 ps, hold WNS 18.3 ps TNS 0.0 ps
    eco after fast: setup WNS 341.3 ps TNS 0.0 ps, hold WNS 6.2 ps TNS 0.0 ps

Fill, the final report and GDS followed on the updated kit copy; the ECO's
GDS was there at 23:35, 2 h 35 min after the start.

Sign-off of the ECO database
----------------------------

``signoff run signoff/hagfish_home_eco.toml --record`` (``make
signoff_eco_run``), begun at 23:35; the clone's folder sits beside the
locked limits, so the lock check ran in it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 122 s
    PASS  size         2 of 2 items passed, 126 s
    PASS  structure    7 of 7 items passed, 152 s
    PASS  grid         7 of 7 items passed, 167 s
    PASS  design       14 of 14 items passed, 176 s
    PASS  crossings    4 of 4 items passed, 276 s
    PASS  bench        15 of 15 items passed, 297 s
    PASS  coverage     3 of 3 items passed, 370 s
    PASS  equiv        6 of 6 items passed, 409 s
    PASS  macros       11 of 11 items passed, 520 s
    PASS  parasitics   3 of 3 items passed, 594 s
    PASS  electrical   13 of 13 items passed, 598 s
    PASS  slack        42 of 42 items passed, 631 s
    PASS  corners      17 of 17 items passed, 646 s
    PASS  mutants      2 of 2 items passed, 846 s
    PASS  frozen       5 of 5 items passed, 865 s
    PASS  gatesim      24 of 24 items passed, 990 s
    PASS  lvs          7 of 7 items passed, 1195 s
    PASS  power        3 of 3 items passed, 1446 s
    PASS  drc          3 of 3 items passed, 1758 s
    PASS  routing      6 of 6 items passed, 1770 s
    PASS  ir           2 of 2 items passed, 1804 s
    PASS  rtl          7 of 7 items passed, 3214 s
    PASS  exceptions   3 of 3 items passed, 3488 s
    PASS  clocks       10 of 10 items passed, 3489 s
    PASS  constrained  19 of 19 items passed, 3490 s
    PASS  sdc          20 of 20 items passed, 3494 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hagfish_home_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

**SIGNOFF PASS** for ``hagfish_home_eco``. Its figures, from
``build/signoff/eco_full/report.json``: setup +14.0 ps at SS on the updated
kit (``u_tracker.entry_completed[59]`` to ``u_tracker.forward_slot[6]``),
+285.3 ps at TT and +344.8 ps at FF; hold +3.6 ps at FF (``req_data[91]`` to
``u_req_ingress.skid_data[91]``), +11.5 ps at TT and +18.3 ps at SS; clock
latency 299.1 ps and skew 58.5 ps, port skew 20.9 ps, clock slew 40.4 ps at
TT; worst slew 0.287 ns and capacitance 17.0 fF; utilisation 56.4% (cell area
14,719 um2), 90,967 placed cells; 702,450 um and 1,002,457 vias, 0 router
violations, 0 opens and shorts, 0 judged DRC markers in the default draw;
IR drop 1.71% VDD and 2.01% VSS; 79.4 mW; the ``[frozen]`` check's ports,
pins, pin order, outline and logic unchanged (79 cells added, 44 resized, 2
moved, 1,668 nets routed again, in its own count). The rtl check took 53
minutes beside the CI run (44 in route-17's frozen run).
``runs/signoff.csv`` takes this run's figures for ``hagfish_home_eco`` in
place of kit-04's.

The level's own targets then::

    PASS  banned          no instance of the 46 banned cells
    PASS  frozen-location 95243 of 95245 instances (100.0%) at their frozen location and orientation, at least 90%, moved or gone: place11023, place14528
    PASS  slvt-share      9748 SLVT of 90967 cells (10.7%), at most 32%
    PASS  utilization     56.4% of the 31931 um2 core, 53% within 5 points
    PASS  kept-wires      90715 wires of the edited database: 0 changed (), 0 lost ()
    PASS  routed-nets     937 nets without a wire before routing (1 of them after DRT-1231): 0 still without one ()
    kit update timing: setup WNS 14.0 ps, TNS 0.0 ps at SS on the updated kit, 0 banned cells swapped to LVT, parasitics extracted
    installed kit: PASS, no kit-update marks in 105 Liberty files under /opt/orfs/flow/platforms/asap7/lib
    clock tree SS: insertion 328.3 ps (limit 350), skew 73.3 ps (limit 80), 18060 sinks, latest u_wb_buffer.g_slot[102].cluster_field[1]$_DFF_P_/CLK, earliest u_wb_buffer.g_read[0].group_data[24]$_DFF_P_/CLK
    clock tree SS: PASS
    clock tree TT: insertion 267.0 ps (limit 350), skew 63.0 ps (limit 80), ...
    clock tree TT: PASS
    clock tree FF: insertion 236.0 ps (limit 350), skew 60.3 ps (limit 80), ...
    clock tree FF: PASS

with each bad case failing (``eco-banned-case``, ``eco-location-case``,
``eco-slvt-case``, ``eco-utilization-case``, ``installed-kit-case``). The
held-wires check (``kept-wires``, ``routed-nets``) read the second round's
routing before the pin-short fix (``5_2_eco_route_r2.odb``; the fix changed
nothing here). Its "after DRT-1231" counts the nets that the routing script
routed again after an attempt, whatever stopped it: the one net here is
``_024390_``, the held net of the first attempt's violation, not a pin
without access.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen database (route-17)
     - ECO database, updated kit
   * - banned instances
     - 36
     - 0
   * - setup WNS, TNS at SS
     - +41.8 ps, 0 (sign-off, installed kit); +5.4 ps on the updated kit
       (project's extraction), +5.3 ps (ECO's extraction)
     - +14.0 ps, 0 (sign-off); +14.0 ps (ECO's extraction)
   * - hold WNS, TNS at FF
     - +2.6 ps, 0 (sign-off, installed kit); +4.0 ps on the updated kit
       (ECO's extraction)
     - +3.6 ps, 0 (sign-off); +6.2 ps (ECO's extraction)
   * - cells new, moved or resized by the ECO
     -
     - 46 in round 1, 39 in round 2
   * - nets routed again
     -
     - 1,275 in round 1 (first attempt), 937 in round 2 (second attempt),
       every held wire unchanged
   * - clock latency, skew at SS (sign-off)
     - 292.1 ps, 57.5 ps
     - 299.1 ps, 58.5 ps
   * - clock insertion, skew at SS (project's check)
     - 322.0 ps, 72.5 ps
     - 328.3 ps, 73.3 ps
   * - clock slew at TT (sign-off)
     - 41.1 ps
     - 40.4 ps
   * - static IR drop at the workload (worst rail)
     - 2.00%
     - 2.01% (VSS)
   * - power at the workload
     - 79.2 mW
     - 79.4 mW
   * - placed cells, cell area
     - 90,888, 14,713 um2
     - 90,967, 14,719 um2
   * - wire, vias
     - 702,681 um, 995,355
     - 702,450 um, 1,002,457

The frozen column's sign-off figures are route-17's on the installed kit.

The clock-tree check's skew miss of kit-04 (80.0 ps at SS against 80 ps,
listed in ``signoff/pending`` as ``eco_clock_skew``) does not recur on this
layout: 73.3 ps. The early-leaf step swapped no buffer in either round, so
this run does not test it; the row goes from ``signoff/pending`` because the
check now passes.

The ECO database's hand-off views followed (``make handoff
HANDOFF_LEVEL=eco``, 00:50 to 01:17), each model within 0.4 ps of full
timing on the 18 checked ports::

    handoff: abstract PASS
    handoff: PASS, hagfish_home_func.sdc reads back into sta with no warning
    handoff: PASS, hagfish_home_shift.sdc reads back into sta with no warning
    handoff: early model hagfish_home_SS_early.lib, 1002 outputs moved by 15.5 to 284.2 ps
    handoff: SS model against full timing, 18 ports, largest difference +0.4 ps, 0 over 5 ps, PASS
    handoff: TT model against full timing, 18 ports, largest difference +0.3 ps, 0 over 5 ps, PASS
    handoff: FF model against full timing, 18 ports, largest difference -0.2 ps, 0 over 5 ps, PASS

Each corner's model was written in a session with that corner alone
(``scripts/handoff_model.tcl``). The models' bad cases
(``make handoff_check_case``) are not part of ``make signoff`` or ``make
signoff_eco``; run by hand after it on the views of both levels, each was
rejected::

    handoff: SS model against full timing, 18 ports, largest difference -60.0 ps, 1 over 5 ps, FAIL
    model check rejects a clock-to-output arc 60 ps slow
    handoff: SS model against full timing, 18 ports, largest difference +20.0 ps, 1 over 5 ps, FAIL
    model check rejects an early clock-to-output arc 20 ps late

(the ECO level; the frozen level's read -60.1 and +20.1 ps). A first try
on the ECO level's views named the kit copy's folder without ``asap7`` and
stopped on the missing Liberty folder before comparing anything.

The picture (``make eco_picture``, ``flow/eco_picture.tcl``) marks with a
cross each instance that the two rounds added, moved or resized against the
frozen database::

    eco picture: 85 instances added, moved or resized

.. image:: pictures/kit-05.png

``make signoff_eco`` then ended with its summary, every line passing::

    PASS  signoff-eco            PASS  eco, eco-held-wires
    PASS  clock-tree-eco         PASS  eco-banned-case, eco-location-case
    PASS  kit-update-timing-eco  PASS  eco-slvt-case, eco-utilization-case
    PASS  installed-kit          PASS  installed-kit-case

The ECO level, from ``make signoff_eco``'s start to its picture, took
4 h 17 min (21:00 to 01:17): 2 h 35 min to the ECO's GDS, 58 min of
sign-off run (beside CI from 00:21), and 42 min of own checks, hand-off
views and picture.

State at the end of this record
-------------------------------

Both levels of the RTL of a163817 are signed off: the frozen level in
route-17 (``make signoff`` at 4a03d39) and the kit-update ECO level here
(``make signoff_eco`` at 318b3aa). They come from two makes that continued
the build folder of route-14 to route-16, not from one ``make signoff`` on
an empty folder, so release 1.0 is not made.
