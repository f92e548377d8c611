Eighth pass: full timing ECO, cut-spacing fix and the first SIGNOFF PASS
=========================================================================

``make signoff_frozen`` at commit fa43683 on the build folder that route-07
left: its first detailed routing, run to the end (``FIRST_ROUTE_ITERATIONS =
64``, 0 violations, 647,961 um), is the input of this pass's timing ECO. Every
stage up to that routing is route-04's to the figure (runs/route-07), and the
committed configuration now asks for a routing to the end again, so the
frozen database is what ``make signoff_frozen`` rebuilds from an empty
folder. Machine of route-07's kind (15 cores, 47 GB); 14 threads for
detailed routing, 12 for the rest.

.. image:: pictures/route-08.png
   :width: 640

(final database, ``flow/picture.tcl``)

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - change
     - cause and evidence
   * - the first detailed routing runs to its end again
       (``FIRST_ROUTE_ITERATIONS = 64``)
     - the ECO then works on the parasitics of a finished routing, and the
       modes that keep wires have wires to keep; this pass's input was made so
   * - a cut-spacing fix stage between the timing ECO and fill
       (``flow/cut_fix.tcl``, ``flow/cut_fix_release.tcl``,
       ``flow/cut_fix_points.txt``)
     - the router does not model the deck's ``V1.S.2`` (23 nm corner to
       corner between two V1 cuts with 5 nm M2 end-caps; the technology
       LEF has an 18 nm cut spacing). The marker of route-04 came back at the
       same place after this pass's full re-route
   * - ``ECO_ROUTE = special`` (``flow/special_wires.tcl``): every net that
       kept its wire is held as a special net for the routing
     - route-03, route-04 and route-07 stopped with ``DRT-1231`` on pins of
       kept nets; a special net's pins need no access point
   * - a routing attempt that leaves violations with held nets routes those
       nets again in the next attempt (``flow/eco_route.tcl``,
       ``flow/eco_route.sh``)
     - see the kit-update ECO (runs/kit-02)

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - timing ECO: extraction and edits
     - 7 min
     - before: setup +17.3 ps at SS, hold -9.5 ps at FF (route-07's); 1 clock
       leaf split (145.4 ps at SS), 4 slew buffers in 5 nets (the
       ``test_mode`` net among them), 888 buffers ahead of 887 scan inputs,
       349 hold buffers, 33 cells resized; estimate setup +62.8 ps, hold
       +10.0 ps; 1,249 cells new, moved or resized
   * - ECO routing, every net again, 14 threads
     - 58 min 35 s
     - 22,752 violations after the first iteration (16 min), 2,783 after the
       second (22 min), then 1,767, 33, 5, 4, 4 and 0 after the eighth;
       648,677 um; peak 34.6 GB
   * - extraction after the ECO
     - 5 min
     - setup +46.5 ps at SS, hold +5.7 ps at FF (project's extraction)
   * - fill, final report, GDS
     - 9 min
     - 
   * - first sign-off run
     - 18 min
     - see below
   * - cut-spacing fix
     - 3 min
     - see below
   * - fill, final report, GDS again, sign-off run again
     - 9 min, 26 min
     - see below

The ECO's routing took 59 minutes against route-04's 1 h 46 min for the same
kind of routing, on a faster machine with two more threads.

The script that routed the ECO was edited while it ran (the special mode was
added to ``flow/eco_route.tcl``), and the session, which reads its script as
it goes, stopped with ``invalid command name "0"`` on the line after
``write_db``. The database had been written whole; the extraction after the
ECO, the recipe's last step, was run by hand with the recipe's own command,
and the flow went on from there. Scripts in use are not edited any more.

First sign-off run
------------------

The whole run (``signoff run signoff/hagfish_home.toml --record``) failed on
two items only, both pending rows:

::

    FAIL  electrical   13 of 14 items passed, 212 s
            fail pending/slew/*: nothing fails under the pending row hagfish_home:electrical:slew/*: remove the row
    OPEN  drc          3 of 4 items passed, 554 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (196.62, 51.67) in hagfish_home; stock blocks have none
    SIGNOFF FAIL hagfish_home (not signed off): 26 passed; failed: electrical; open: drc; ...

The ``test_mode`` slew miss of route-04 is gone, so the slew row left the
pending list. Every other check passed: setup +46.5 ps at SS, hold +0.95 ps
at FF.

Cut-spacing fix
---------------

The marker lies at the place of route-04's. In the deck's report it is an
edge pair between the right edge of a V1 cut at (196.596, 51.642) um and the
left edge of another at (196.624, 51.678). The first is a via of the clock
leaf net ``clknet_leaf_50_clk_home``. No signal wire or supply via has the
second: it is a V1 pin shape of the ``CLK`` pin of
``u_wb_buffer.g_slot[105].u_header_gate.u_icg`` (``ICGx8DC_ASAP7_75t_L``,
mirrored), a cut drawn inside the cell. The corners are 20.6 nm apart, above
the LEF's 18 nm and below the deck's 23.

``flow/cut_fix.tcl`` puts a V1 obstruction of the cut's size where the
routed cut was, destroys that net's wire, and ``flow/eco_route.sh`` routes
it again; ``flow/cut_fix_release.tcl`` then takes the obstruction off. On
the flow's ``gcd`` a diagonal pair of two nets, 25.5 nm apart, moved and
routed with 0 violations, and a place with no signal cut and a missing
obstruction each stopped the stage.

With every other wire kept as ``ROUTED`` (``ECO_ROUTE = all``), the one net
stopped the router after 20 minutes::

    [ERROR DRT-1231] Pin u_wb_buffer.g_slot\[36\].cluster_field\[3\]$_DFF_P_/SE does not have access point

the same scan enable pin that stopped route-04's and route-07's ECO
routings. With every other net held as a special net (``ECO_ROUTE =
special``, below) the same routing took 8 seconds::

    eco route: 86630 nets with a kept wire held as special nets (48 s)
    eco route: 1 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    eco route: 86630 special nets given back their wires, none changed (38 s)
    cut fix release: 1 V1 obstructions taken off

``scripts/check_held_wires.tcl`` on the edited and the fixed database::

    PASS  kept-wires      86630 wires of the edited database: 0 changed (), 0 lost ()
    PASS  routed-nets     1 nets without a wire before routing (0 of them after DRT-1231): 0 still without one ()

Special nets
------------

``flow/special_wires.tcl`` turns each net that kept its wire into a special
net whose shapes are special boxes (segments and patches as ``STRIPE``
boxes, since boxes of type ``NONE`` are read one half width longer at each
end, and vias as via boxes), keeps a detached copy of the wire, and after
the routing attaches the copy again and compares opcodes, data, decoded
paths and guides with the record. Two tool faults had to be avoided, both
found on ``gcd``: the router stops with ``DRT-0218`` on the guides of a
special net, so they are taken off and put back; and on a database with an
access-point catalogue it crashes after routing in
``dbITerm::setAccessPoint`` while it restores the preferred access points of
pins it did not route, so those are cleared on held pins and left for the
next routing to compute. The router computes access points only for the pins
of the nets it routes, which is why ``DRT-1231`` on held nets cannot occur
and why the routing is short. On ``gcd`` the check failed as it should on a
saved coordinate moved by 1.

Second sign-off run
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-04
     - route-08
   * - setup at SS
     - 0 ps, 35 ps kept for the kit update
     - +52.9 ps
     - +46.5 ps
   * - hold at FF
     - 0 ps
     - +1.1 ps
     - +0.1 ps
   * - slew
     - 0.32 ns
     - 1 pin over (``test_mode``)
     - none over
   * - clock latency, skew at SS
     - 350 ps, 80 ps
     - 295.3 ps, 61.5 ps
     - 295.8 ps, 61.5 ps
   * - clock slew at TT
     - 60 ps
     - 47.1 ps
     - 46.3 ps
   * - DRC, judged markers
     - 0
     - 1 (``V1.S.2``)
     - 0 (68 of 338 windows)
   * - static IR drop
     - 2.5%
     - 2.30%
     - 2.31%
   * - utilization, power at the workload
     - 53%
     - 53.9%, 77.2 mW
     - 54.0%, 77.2 mW
   * - wire, vias
     -
     - 648,133 um
     - 648,680 um, 904,273
   * - updated-kit setup at SS (``scripts/kit_update_timing.tcl``)
     - the update's cost kept
     - +4.7 ps
     - -2.1 ps (+46.5 on the installed kit, 14 banned cells swapped)

The fix re-routed one clock leaf net, and hold at FF fell from +0.95 ps in
the first run to +0.14 ps. Setup keeps 46.5 ps at SS, above the 35 ps that
the kit update was measured to cost on route-02 and below design review
D12's 50 ps aim; on this database the update costs 48.6 ps, so the
kit-update ECO starts 2.1 ps short (runs/kit-02).

The own checks on the frozen database all passed (clock tree at SS: 322.4
ps insertion, 75.8 ps skew; scan shift through 16 chains of up to 1,071
flops; reset-X; floorplan; SLVT share; bump feed points) and each bad case
failed. The hand-off models matched full timing within 0.5 ps at SS, TT
and FF, before the fix and on the final database, so the ``handoff_model``
row left the pending list.

What is not checked
-------------------

* The deck runs on 68 of the die's 338 windows in each run. Two more draws
  on the frozen database (``signoff run --only drc --seed 1`` and
  ``--seed 2``, each with its own ``--out``) passed too, so three draws of
  68 windows found no judged marker; windows no draw took were not checked.
* Hold at FF keeps 0.14 ps. The tool notes say hold inside a block read 4
  to 6 ps worse in flat timing at a top than alone; the chip's own timing
  must show it.
