Kit-update ECO: the second round's hold and slew misses traced, and a trial
===========================================================================

The second round of kit-02 (runs/kit-02) mended setup but missed hold at FF
by 1.8 ps on five scan links and left ``_090798_/A`` at 0.3253 ns of slew at
SS. This record traces both from the project's extraction of the two rounds'
routed databases, changes the recipe at the cause (3eddd9e), and runs the new
second round on a copy of kit-02's first-round routed database.

Hold: the split clock leaf
--------------------------

The worst hold path at FF, ``u_tracker.g_entry[49].forward_field`` to
``u_tracker.read_forward/SI``, read in the project's extraction (both corners
loaded, as in the ECO) after each round; the capture clock's last stages::

    after round 1:
               13   62.9   25.6   28.5  186.7 ^ clkbuf_4_3_0_clk_home_regs/Y (BUFx24_ASAP7_75t_SL)
               30   27.1   19.6   42.7  229.4 ^ clkbuf_leaf_19_clk_home_regs/Y (BUFx24_ASAP7_75t_SL)
                                               8.0   slack (MET)
    after round 2:
               14   69.3   21.6   28.3  186.8 ^ clkbuf_4_3_0_clk_home_regs/Y (BUFx24_ASAP7_75t_SL)
               30   27.1   20.9   53.3  240.1 ^ clkbuf_leaf_19_clk_home_regs/Y (BUFx24_ASAP7_75t_SL)
                                              -1.8   slack (VIOLATED)

(fanout, capacitance in fF, slew, delay and time in ps). The launch side is
unchanged within 1 ps. The second round had split the sibling leaf
``clknet_leaf_158_clk_home_regs`` (30 sinks, 57.3 ps at SS against
``ECO_CLOCK_SLEW`` of 57), whose clone hangs on the same parent net. The
parent net, with a new pin, was routed again among held wires and took a
longer way: 6.4 fF more, and 10.6 ps more from ``clkbuf_4_3_0`` to
``clkbuf_leaf_19`` at FF. The capture clock came later than the edit's
timing could know: the edit times its changed nets without their new routes
(it warns ``EST-0027``, no estimated parasitics).

The split was not needed: sign-off read 55.1 ps of clock slew at TT after
the first round, against the limit of 60 ps. The second round now runs with
``ECO_CLOCK_SPLIT = 0`` and splits no leaf (``mk/eco.mk``,
``flow/eco.tcl``); the first round still splits a leaf above 57 ps at SS.

Slew: the repair's own estimate
-------------------------------

The ECO's own timing of the first round's routed database, with its
extraction, reads the same slew as sign-off::

    slew_max _090798_/A 325.338348
    Net _004327_
     Wire capacitance: 23.3367
    Driver pins
     u_resp_combiner.g_bank[2].evicted_bank[4]$_SDFF_PN0_/QN output (SDFHx1_ASAP7_75t_L) (141, 73)
    Load pins
     _090798_/A input (OR2x2_ASAP7_75t_R) 0.3461-0.4730 (102, 72)
     u_resp_combiner.g_bank[1].done_bank[2]$_SDFF_PN0_/SI input (SDFHx1_ASAP7_75t_L) 0.4516-0.5667 (141, 72)

So the two timers agree. ``repair_design`` found the violation in both
rounds (``RSZ-0034``: 16 and 7 slew violations) but inserted buffers on
only some of those nets (10 in 16 nets, 1 in 7): it plans its buffers on its
own wire estimate, not on the extraction, and by that estimate this 39 um
net needs none. The scan flop's size is fixed (``SDF*`` is in
``DONT_USE_CELLS``). Each round of the kit-update ECO now buffers by rule
(``ECO_SLEW_RULE = 1``): every net with a load pin still above the limit
less the margin (288 ps) after ``repair_design`` gets a ``BUFx4`` at its
driver. The frozen database's timing ECO runs without the rule, as at the
database freeze.

Trial of the new second round
-----------------------------

The second round's commands of ``mk/eco.mk``, by hand, on a copy of kit-02's
first-round routed database and its extraction (``build/kit_trial3``), with
``flow/eco.tcl`` as at 3eddd9e less its later check that every violation
line of the slew report is read::

    eco: 0 clock leaves split
    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 7 nets.
    slew fix: net _004327_ buffered at its driver u_resp_combiner.g_bank\[2\].evicted_bank\[4\]$_SDFF_PN0_
    ...
    slew fix: 6 buffers on the nets of 12 load pins above the limit less 10%
    hold fix: 2 buffers ahead of 2 scan inputs
    [INFO RSZ-0051] Resized 7 instances: 2 up, 0 up match, 0 down, 5 VT
    eco: 85956 cells held, 11 cells new, moved or resized, 22 nets to route again, 313 nets of their neighbours and 0 scan enable nets
    eco route: 86315 nets with a kept wire held as special nets (52 s)
    eco route: 346 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    eco route: 86315 special nets given back their wires, none changed (56 s)
    eco route: routed in attempt 1
    eco after slow: setup WNS 15.8 ps TNS 0.0 ps, hold WNS 25.9 ps TNS 0.0 ps
    eco after fast: setup WNS 325.9 ps TNS 0.0 ps, hold WNS 7.1 ps TNS 0.0 ps

The edit took 2 minutes and the routing 6 minutes (peak 19.9 GB). Then, in
the same extraction, with the test ports' case analysis lifted and a slew
limit of 300 ps, no pin was over the limit, and ``_090798_/A`` read 39.7 ps.

.. list-table::
   :header-rows: 1

   * - project's extraction, updated kit
     - kit-02 round 1
     - kit-02 round 2
     - this trial (round 2)
   * - setup WNS at SS
     - -9.0 ps
     - +13.7 ps
     - +15.8 ps
   * - hold WNS at FF
     - +6.6 ps
     - -1.8 ps
     - +7.1 ps
   * - ``_090798_/A`` slew at SS
     - 325.3 ps
     - 325.3 ps (sign-off)
     - 39.7 ps
   * - sign-off, slack and electrical groups
     - setup -9.0 ps, hold +3.9 ps, one slew pin over
     - hold -1.8 ps, one slew pin over
     - setup +15.8 ps, hold +3.8 ps, every item passed
   * - clock leaves split, cells changed, nets routed
     - 0, 21, 651
     - 1, 20, 451
     - 0, 11, 346

On kit-02's first round, sign-off read hold at FF 2.7 ps below this
extraction (+3.9 against +6.6 ps) and the same setup.

The picture (``runs/pictures/kit-03.png``, ``make eco_picture`` on the
trial's database: ``flow/eco_picture.tcl``) marks with a cross each of the
32 instances that the two rounds added, moved or resized against the frozen
database.

.. image:: pictures/kit-03.png

Sign-off of the timing and electrical checks
--------------------------------------------

The trial's database went through fill and GDS on the updated kit copy
(``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds``, as in
``mk/eco.mk``), and then ``signoff run signoff/hagfish_home_eco.toml -D
eco=build/kit_trial3 --only slack,electrical -j 1`` (its own ``--out``, not
recorded; one core, beside the first detailed routing of a ``make signoff``
from an empty build folder)::

    FAIL  electrical   13 of 14 items passed, 751 s
            fail pending/slew/*: nothing fails under the pending row hagfish_home_eco:electrical:slew/*: remove the row
    FAIL  slack        42 of 43 items passed, 753 s
            fail pending/setup/*: nothing fails under the pending row hagfish_home_eco:slack:setup/*: remove the row
    figures: period_ns=1.25 setup_slack_ns=0.015784 hold_slack_ns=0.0038

Every timing and electrical item passed: setup +15.8 ps at SS, hold +3.8 ps
(against +7.1 ps in the project's extraction, 3.3 ps lower, as 2.7 ps was on
kit-02's first round). The only failures are the two pending rows of
kit-02's misses, which no longer have anything under them; they are removed
(``signoff/pending``).

Not run
-------

* No whole sign-off run of the trial's database; the other groups were not
  run on it.
* The first round with the slew rule has not run; it runs in the
  ``make signoff`` from an empty build folder, whose ECO level then gives the
  sign-off figures of the recipe as committed.
