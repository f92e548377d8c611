Kit-update ECO on the frozen database of route-12, and its sign-off
===================================================================

``make signoff`` at 29f07a1 (runs/route-12) signed the frozen level off, but
its ECO level's routing was killed for lack of memory beside the frozen
level's checks. ``make signoff_eco`` then ran alone in the same clone and
build folder at 29f07a1, begun at 02:39: ``make kit_eco`` from the start (it
removes its folder first), on a copy of route-12's frozen routed database,
with the updated kit made by ``scripts/kit_update.sh`` under the build folder
(every SLVT sequential cell and the smallest SLVT ``INV``, ``BUF``,
``NAND2`` and ``NOR2`` banned, capacitance per unit length raised by 10% on
M1 to M4 and 6% on M5 to M7), then the level's whole sign-off run with
``--record``, its own targets, its hand-off views and its picture. 14
threads for routing, 12 for the rest; nothing else large beside it, but a CI
run at low priority from 03:46.

First round (02:39 to 03:23)
----------------------------

::

    eco before slow: setup WNS 22.4 ps TNS 0.0 ps, hold WNS 25.0 ps TNS 0.0 ps
    eco before fast: setup WNS 323.0 ps TNS 0.0 ps, hold WNS 5.8 ps TNS 0.0 ps
    eco: 14 banned instances swapped in place
    [INFO RSZ-0038] Inserted 15 buffers in 18 nets.
    slew fix: 6 buffers on the nets of 10 load pins above the limit less 10%
    hold fix: 53 buffers ahead of 53 scan inputs
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO RSZ-0051] Resized 14 instances: 5 up, 0 up match, 0 down, 9 VT
    eco: 85089 cells held, 81 cells new, moved or resized, 162 nets to route again, 1895 nets of their neighbours and 0 scan enable nets
    eco route: 83763 nets with a kept wire held as special nets (39 s)
    eco route: 2101 nets to route

The "before" figures are route-12's frozen database on the updated kit
before the swaps, in the ECO's own extraction (both corners loaded). The
first routing attempt (15 min of routing, peak 33.1 GB) ended with one short
against a held net, which the next attempt routes again::

    violation type: Short
        srcs: net:_002072_ net:net26160
        bbox = (127.2550, 54.8460) - (127.3910, 54.8640) on Layer M2
    eco route: violations with held nets: _002072_
    eco route: the wires of 1 held nets of earlier violations destroyed
    eco route: 2102 nets to route

The second attempt routed them with 0 violations in 12 minutes (peak 33.3
GB; 4,831, 1,016, 737, 69, 17, 15, 15, 0), and gave every held wire back::

    eco route: 83762 special nets given back their wires, none changed (32 s)
    eco after slow: setup WNS -12.5 ps TNS -61.0 ps, hold WNS 25.2 ps TNS 0.0 ps
    eco after fast: setup WNS 321.5 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps

Second round (from 03:23)
-------------------------

::

    eco: 0 banned instances swapped in place
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
    slew fix: 1 buffers on the nets of 1 load pins above the limit less 10%
    hold fix: 21 buffers ahead of 21 scan inputs
    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-0094] Found 49 endpoints with setup violations.
    [INFO RSZ-0051] Resized 7 instances: 1 up, 0 up match, 0 down, 6 VT
    eco: 85169 cells held, 24 cells new, moved or resized, 50 nets to route again, 564 nets of their neighbours and 0 scan enable nets
    eco route: 628 nets to route

The repair's estimate after its edits was +15.0 ps of setup at SS. The
first routing attempt (19 min of routing, peak 29.5 GB) ended its
iterations with two violations against held nets::

    eco route: 85259 special nets given back their wires, none changed (35 s)
    eco route: violations with held nets: net24706 net10774
    eco route: 630 nets to route

(``net24706`` was also the held net of kit-02's first-round short). The
second attempt routed the 630 nets with 0 violations in 15 minutes (peak
29.6 GB; 1,467, 194, 102, 18, 12, 12, then 3 for 36 iterations, then 0),
and the extraction of the result, in the flow's own session::

    eco route: 85257 special nets given back their wires, none changed (96 s)
    eco after slow: setup WNS 8.2 ps TNS 0.0 ps, hold WNS 25.2 ps TNS 0.0 ps
    eco after fast: setup WNS 321.2 ps TNS 0.0 ps, hold WNS 7.6 ps TNS 0.0 ps

Setup came 6.8 ps below the repair's estimate; every held wire came back
unchanged in both rounds.

Fill, the final report and GDS followed on the updated kit copy; the ECO's
GDS was there at 04:19, 1 h 40 min after the start.

Sign-off of the ECO database
----------------------------

``signoff run signoff/hagfish_home_eco.toml --record`` (``make
signoff_eco_run``), begun at 04:19; the clone's folder sits beside the
locked limits, so the lock check ran in it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 196 s
    PASS  slack        42 of 42 items passed, 206 s
    PASS  corners      17 of 17 items passed, 209 s
    PASS  frozen       5 of 5 items passed, 326 s
    PASS  lvs          7 of 7 items passed, 493 s
    PASS  power        3 of 3 items passed, 587 s
    PASS  gatesim      24 of 24 items passed, 593 s
    PASS  drc          3 of 3 items passed, 705 s
    PASS  routing      6 of 6 items passed, 729 s
    PASS  ir           2 of 2 items passed, 758 s
    PASS  rtl          7 of 7 items passed, 1081 s
    PASS  clocks       10 of 10 items passed, 1129 s
    figures: ... cell_area_um2=13907 wire_length_um=6.4945e+05 power_mw=77.455 period_ns=1.25 setup_slack_ns=0.008195 hold_slack_ns=0.002063 ...
    SIGNOFF PASS hagfish_home_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

**SIGNOFF PASS** for ``hagfish_home_eco``: setup +8.2 ps at SS on the
updated kit (``u_wb_buffer.g_hit[1].group_data[31]`` to
``u_tracker.entry_slot[9][0]``, the frozen database's worst path), hold
+2.1 ps at FF (``dat_in_data[55]`` to ``u_wb_buffer.g_ingress[1].group_data[19]``;
+7.6 ps in the ECO's own extraction), the ``[frozen]`` check's ports, pins,
pin order, outline and logic unchanged. ``runs/signoff.csv`` holds its
figures in place of kit-02's.

The level's own targets (``scripts/check_eco.tcl`` and the rest), then::

    PASS  banned          no instance of the 46 banned cells
    PASS  frozen-location 89449 of 89451 instances (100.0%) at their frozen location and orientation, at least 90%, moved or gone: _091310_, place9851
    PASS  slvt-share      8559 SLVT of 85193 cells (10.0%), at most 32%
    PASS  utilization     53.9% of the 31931 um2 core, 53% within 5 points
    PASS  kept-wires      85257 wires of the edited database: 0 changed (), 0 lost ()
    PASS  routed-nets     630 nets without a wire before routing (2 of them after DRT-1231): 0 still without one ()
    kit update timing: setup WNS 8.2 ps, TNS 0.0 ps at SS on the updated kit, 0 banned cells swapped to LVT, parasitics extracted
    clock tree SS: insertion 332.7 ps (limit 350), skew 80.0 ps (limit 80), 17157 sinks, latest u_probe_fanout.g_quadrant[3].g_slot[2].stored[19]$_DFF_P_/CLK, earliest u_wb_buffer.g_egress[14].group_data[2]$_DFF_P_/CLK
    clock tree SS: FAIL (skew)
    clock tree TT: insertion 272.3 ps (limit 350), skew 68.1 ps (limit 80), ...
    clock tree TT: worst sink slew 53.8 ps at u_tracker.entry_forward_issued[43]$_SDFFE_PP0P_/CLK (limit 60 at TT), ...
    clock tree FF: insertion 241.7 ps (limit 350), skew 65.6 ps (limit 80), ...

with each bad case failing (``eco-banned-case``, ``eco-location-case``,
``eco-slvt-case``, ``eco-utilization-case``, ``installed-kit-case``). The
project's clock-tree check fails at SS: its skew, the latest less the
earliest clock arrival over every flop and macro clock pin with one corner
loaded, is just over 80 ps (printed as 80.0), where it read 77.7 ps on the
frozen database with the same two sinks. The ECO's edits do not touch the
clock tree (no leaf split in either round); the raised capacitance alone
lengthens the longer branch more. Sign-off's own skew figure for the same
database is 65.9 ps (63.6 on the frozen one), and its clocks check passed.
The miss is listed in ``signoff/pending`` (``eco_clock_skew``); no repair was
tried.

The ECO database's hand-off views followed (``make handoff
HANDOFF_LEVEL=eco``, 04:41 to 04:53), each model within 0.6 ps of full
timing on the 18 checked ports::

    handoff: abstract PASS
    handoff: early model hagfish_home_SS_early.lib, 1002 outputs moved by 14.5 to 314.1 ps
    handoff: SS model against full timing, 18 ports, largest difference +0.6 ps, 0 over 5 ps, PASS
    handoff: TT model against full timing, 18 ports, largest difference +0.4 ps, 0 over 5 ps, PASS
    handoff: FF model against full timing, 18 ports, largest difference +0.3 ps, 0 over 5 ps, PASS

and the picture (``make eco_picture``, ``flow/eco_picture.tcl``), which marks
with a cross each of the 105 instances that the two rounds added, moved or
resized against the frozen database::

    eco picture: 105 instances added, moved or resized

.. image:: pictures/kit-04.png

``make signoff_eco`` then ended with its summary, and failed on the one
missed check::

    PASS  signoff-eco            PASS  eco, eco-held-wires
    FAIL  clock-tree-eco         PASS  eco-banned-case, eco-location-case
    PASS  kit-update-timing-eco  PASS  eco-slvt-case, eco-utilization-case
    PASS  installed-kit          PASS  installed-kit-case

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure, updated kit
     - frozen database (route-12)
     - ECO database
   * - banned instances
     - 14
     - 0
   * - setup WNS, TNS at SS
     - +22.4 ps, 0 (ECO's extraction, before the swaps); sign-off on the
       installed kit +52.9 ps
     - +8.2 ps, 0 (sign-off); +8.2 ps (ECO's extraction)
   * - hold WNS, TNS at FF
     - +5.8 ps, 0 (ECO's extraction); sign-off on the installed kit +0.8 ps
     - +2.1 ps, 0 (sign-off); +7.6 ps (ECO's extraction)
   * - instances moved
     - 
     - 2 of 89,451 moved or gone (100.0% in place)
   * - cells new, moved or resized by the ECO
     - 
     - 81 in round 1, 24 in round 2
   * - nets routed again
     - 
     - 2,102 in round 1 (second attempt), 630 in round 2 (second attempt)
   * - clock latency, skew at SS (sign-off)
     - 296.7 ps, 63.6 ps (installed kit)
     - 302.6 ps, 65.9 ps
   * - clock insertion, skew at SS (project's check)
     - 324.8 ps, 77.7 ps (installed kit)
     - 332.7 ps, 80.0 ps (fails)
   * - clock slew at TT (sign-off)
     - 44.4 ps
     - 53.8 ps
   * - static IR drop at the workload
     - 1.61% VDD, 2.32% VSS
     - 1.62% VDD, 2.37% VSS
   * - power at the workload
     - 77.2 mW
     - 77.5 mW
   * - SLVT share
     - 10.1%
     - 10.0%

The frozen column's sign-off figures are route-12's on the installed kit;
the ECO's own extraction of the frozen database on the updated kit is the
"before" line of the first round.

The ECO level, from ``make signoff_eco``'s start to its picture, took
2 h 15 min (02:39 to 04:54) on this machine, alone but for a CI run at low priority.
This is not the one ``make signoff`` that the release needs: with the two
levels one after the other (cf30db7), route-12's and this record's times add
up to about 5 h on this machine kind.
