Kit-update ECO on the frozen database
=====================================

``make kit_eco`` on route-08's frozen database (runs/route-08), with the
updated kit made by ``scripts/kit_update.sh`` under the build folder: every
SLVT sequential cell and the smallest SLVT ``INV``, ``BUF``, ``NAND2`` and
``NOR2`` banned, and the capacitance per unit length raised by 10% on M1 to
M4 and 6% on M5 to M7. The ECO swaps each banned instance in place for its
LVT match, extracts on the raised capacitance, repairs slew, hold and setup
with every unchanged cell locked, and routes only the nets it touched and
the nets of their neighbours' cells, every other net held as a special net
(``KIT_ECO_ROUTE = special``, ``flow/special_wires.tcl``).

First round
-----------

::

    eco before slow: setup WNS 20.3 ps TNS 0.0 ps, hold WNS 25.7 ps TNS 0.0 ps
    eco before fast: setup WNS 326.5 ps TNS 0.0 ps, hold WNS 6.2 ps TNS 0.0 ps
    eco: 14 banned instances swapped in place
    [INFO RSZ-0038] Inserted 10 buffers in 16 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    eco: 85937 cells held, 21 cells new, moved or resized, 41 nets to route again, 577 nets of their neighbours and 0 scan enable nets
    eco route: 86002 nets with a kept wire held as special nets (49 s)
    eco route: 650 nets to route

The "before" figures are the frozen database on the updated kit before the
swaps (``scripts/kit_update_timing.tcl``, which swaps first, reads -2.1 ps).
The repair's estimate after the edits was +18.3 ps of setup at SS and +8.0
ps of hold.

The first routing attempt ended its 64 iterations with one violation::

    violation type: Short
        srcs: net:net24706 net:net26996
        bbox = (106.5190, 93.7260) - (106.5830, 93.7440) on Layer M2

``net26996`` is a net of the new slew buffers (24 pins), and ``net24706`` a
held net, which the router cannot move. ``flow/eco_route.tcl`` now fails on
any violation it leaves and names the held nets in them, and
``flow/eco_route.sh`` routes those nets again in the next attempt. The
second attempt routed 651 nets with 0 violations in 10 minutes (peak 25.3
GB); the routing had been killed once for lack of memory beside the start of
a sign-off run, and ran again from the edited database.

The extraction after the routing::

    eco after slow: setup WNS -9.0 ps TNS -9.0 ps, hold WNS 26.4 ps TNS 0.0 ps
    eco after fast: setup WNS 326.4 ps TNS 0.0 ps, hold WNS 6.6 ps TNS 0.0 ps

Setup fell 27 ps from the estimate on one path, ``u_tracker.drain_space_seen``
to ``u_tracker.forward_slot[0]``: the wire buffer on ``net26996`` now drives
48.6 fF, and the next buffer's stage takes 147 ps. Routed among held wires,
that net took a long way round.

Sign-off of the first round
---------------------------

``make signoff_eco`` on the first round's database (``signoff run
signoff/hagfish_home_eco.toml --record``, recorded in ``runs/signoff.csv``)::

    OPEN  slack        41 of 42 items passed, 272 s
            fail setup/func/SS: -0.009029 ns (at least 0), u_tracker.drain_space_seen$_SDFF_PN1_/QN to u_tracker.forward_slot[0]$_DFFE_PP_/D; 1 of 35510 endpoints miss
    FAIL  electrical   11 of 13 items passed, 251 s
            fail slew/func/SS: 1 pins over; worst _090798_/A 0.3253 ns (at most 0.32)
    PASS  frozen       5 of 5 items passed, 430 s
    SIGNOFF FAIL hagfish_home_eco (not signed off): 27 passed; failed: electrical; open: slack; ...

The setup miss was on the pending list before the run; the slew pin was not,
and it is now. Its own targets (``scripts/check_eco.tcl``)::

    PASS  banned          no instance of the 46 banned cells
    PASS  frozen-location 90294 of 90294 instances (100.0%) at their frozen location and orientation, at least 90%
    PASS  slvt-share      8545 SLVT of 85958 cells (9.9%), at most 32%
    PASS  utilization     54.1% of the 31931 um2 core, 53% within 5 points

and each of its bad cases failed (an SLVT flop, 15% of instances moved,
46% SLVT, 62.9% utilization), as did the installed kit's. The held wires'
check passed on this block for the first time (``eco-held-wires``: every
kept wire of the edited database unchanged, every net without a wire
routed)::

    PASS  kept-wires      86001 wires of the edited database: 0 changed (), 0 lost ()
    PASS  routed-nets     651 nets without a wire before routing (1 of them after DRT-1231): 0 still without one ()

The one net that the check counts under ``DRT-1231`` is the held net of the
first attempt's short, which the script lists with the nets of lost access
points. The ECO level's hand-off views were built, and its timing models
matched full timing within 0.5 ps at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - frozen, installed kit
     - frozen, updated kit
     - ECO, first round (updated kit)
   * - banned instances
     - 0
     - 
     - 14
     - 0
   * - setup WNS, TNS at SS
     - 0
     - +46.5 ps, 0
     - -2.1 ps, -2.1 ps
     - -9.0 ps, -9.0 ps
   * - hold WNS at FF
     - 0
     - +0.1 ps
     - 
     - +3.9 ps
   * - instances at their frozen place
     - at least 90%
     - 
     - 
     - 90,294 of 90,294 (100%); sign-off's ``cells_moved`` 0
   * - nets routed again
     - 
     - 
     - 
     - 651 of 86,653 (the rest held)
   * - insertion, skew at SS (sign-off)
     - 350 ps, 80 ps
     - 295.8 ps, 61.5 ps
     - 
     - 301.1 ps, 62.8 ps
   * - clock slew at TT
     - 60 ps
     - 46.3 ps
     - 
     - 55.1 ps
   * - static IR drop, VDD and VSS
     - 2.5%
     - 1.61%, 2.31%
     - 
     - 1.62%, 2.35%
   * - power at the workload
     - 
     - 77.2 mW
     - 
     - 77.5 mW

The frozen and updated-kit columns are route-08's sign-off run and
``scripts/kit_update_timing.tcl`` on it; the ECO column is this sign-off
run, on the updated kit's Liberty and extraction rules.

Second round, on a copy
-----------------------

``make kit_eco`` now runs a second round on the extraction of the first
round's routing (``mk/eco.mk``). It ran on a copy of the first round's
results in ``build/kit_round2`` with the recipe's commands, by hand::

    eco: clock leaf clknet_leaf_158_clk_home_regs, 30 sinks, worst slew 57.3 ps at SS, split
    [INFO RSZ-0038] Inserted 1 buffers in 7 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO RSZ-0051] Resized 7 instances: 2 up, 0 up match, 0 down, 5 VT
    eco: 85956 cells held, 20 cells new, moved or resized, 37 nets to route again, 403 nets of their neighbours and 0 scan enable nets
    eco route: attempt 1 left violations with the held nets _045391_; they are routed again
    eco route: routed in attempt 2
    eco after slow: setup WNS 13.7 ps TNS 0.0 ps, hold WNS 26.9 ps TNS 0.0 ps
    eco after fast: setup WNS 326.0 ps TNS 0.0 ps, hold WNS -1.8 ps TNS -4.5 ps

The routings took 17 and 5 minutes (peak 16.9 GB). A sign-off run of the
timing and electrical checks on the copy (``signoff run
signoff/hagfish_home_eco.toml -D eco=build/kit_round2 --only
slack,electrical,clocks``, its own ``--out``, not recorded; the clocks
group had not ended when this record was written)::

    fail hold/func/FF: -0.001798 ns (at least 0), u_tracker.g_entry[49].forward_field$_DFF_P_/QN to u_tracker.read_forward$_DFFE_PP_/SI; 5 of 35509 endpoints miss, by 0.004485 ns in all
    fail pending/setup/*: nothing fails under the pending row hagfish_home_eco:slack:setup/*: remove the row
    fail slew/func/SS: 1 pins over; worst _090798_/A 0.3253 ns (at most 0.32)

So the second round mends setup (+13.7 ps at SS in the project's
extraction), but breaks hold on five scan links at FF by up to 1.8 ps,
where its own estimate kept 8 ps, and leaves the slew pin as it was: the
ECO's slew repair does not see ``_090798_/A`` over its 10% margin, so its
timing and sign-off's read that pin's slew differently. That was not
traced. The second round's database has not had a whole sign-off run.

What next
---------

* Hold on scan links after a held routing: the frozen level needed a 10 ps
  margin with a full re-route, and the kit ECO uses 8 ps; scan links could
  take the frozen level's rule of buffering by rule instead of repair alone.
* The slew pin: compare the ECO's slew at ``_090798_/A`` with sign-off's
  before choosing a margin.
* A third round, or both fixes in the second, then the whole sign-off run.
