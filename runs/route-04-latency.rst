Fourth full pass: RTL check, clock latency and placement repair
================================================================

The RTL of aa33be5 (runs/freeze-02), built from an empty build folder on 12
threads. Route-03 (runs/route-03) left three causes that no ECO on its
database can remove, so this pass starts from synthesis:

* the check against the RTL fails, because synthesis recoded a state
  register;
* the clock tree comes out about 33 ps later on the mean than route-02's,
  which puts sign-off's clock latency above the specification's 350 ps;
* the flow as committed after route-03 stops in the placement's own repair
  (``RSZ-3006``), so a build from an empty folder cannot pass it.

The pass also takes the smaller changes that route-03 showed to be needed.

.. image:: pictures/units-route-04.png
   :width: 640

(placed database by unit, ``make unit_picture``)

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - change
     - cause and evidence
   * - synthesis with ``-nofsm`` (``flow/config.mk``)
     - the FSM pass recoded the tracker's 2-bit ``read_user`` into four
       one-hot flops (``read_user[2]`` and ``[3]`` had no partner in the RTL),
       and the 218 registers loaded on its decodes (the restart record and
       the search registers) stayed unmatched. ``signoff run --only rtl`` on a
       synthesis netlist of the frozen RTL made with ``-nofsm``: 4 of 6 items
       passed, one register and four outputs differing, all through five RTL
       registers without a partner. Those five load a constant 1 and have no
       reset, so synthesis ties them off; listed under ``[[retimed]]``, the
       same run passed 7 of 7 items (597 of 54,155 points rest on the random
       cycles).
   * - ``scan_out`` buffers not held (``flow/scan_stitch.tcl``)
     - the first placement of this pass stopped in ``3_4_place_resized``:
       ``[ERROR RSZ-3006] Failed to insert buffer before loads for net
       _015115_``, its load ``scan_out_14_port_buffer/A`` held. Route-03's
       placement had run an older stitch step and CI's quick flow stops
       before that repair, so neither had shown it. The ECO still buffers
       any ``scan_out`` port left without its buffer and counts them.
   * - clock gates copied by part (``flow/pre_cts.tcl``)
     - see Clock latency below
   * - a ``BUFx12f`` at the ``clk_home`` port (``flow/post_cts.tcl``)
     - see Clock latency below
   * - scan links buffered by rule before the repair after global routing
       (``flow/pre_grt.tcl``)
     - route-03's repair there sat at -17.8 ps on one scan link for about
       1,070 iterations and added about 900 buffers that did not move it
   * - ECO setup margin 50 ps (``flow/config.mk``), 60 ps after the third
       routing attempt
     - design review D12's aim; the update cost route-03 38.3 ps
   * - ECO routes every net within its guides (``ECO_ROUTE = all``), with
       margins of 60 ps of setup and 8 ps of hold
     - the ECO's routing of only the touched nets stopped with ``DRT-1231`` on
       an untouched pin twice on route-03 and three times on this pass (below)

Clock latency
-------------

On the router's database of route-03, with the project's extraction at SS and
an ideal edge at the port, the mean register clock arrival was 300.3 ps
against 267.4 ps on route-02's final database, and the latest 331.0 against
297.3. Route-02's sign-off latency was 337 ps, so route-03's would be about
370 ps against the limit of 350.

``scripts/probes/clock_branches.tcl`` takes the tree builder's balancing
buffers (``delaybuf*``) and the flow's trim buffers off each register's
arrival. On the tree databases (placement estimate, clock wires on M5) the
latest such branch of both passes is the one behind
``u_wb_buffer.g_egress[14].u_gate``: its 36 registers span 222.8 um, and its
own subtree took 104.5 ps (route-02) and 107.1 ps (route-03) against 60 to 70
ps for most gates. The builder pads every other branch towards it: 48.7 ps on
the mean in route-02 and 75.4 ps in route-03. The next latest were the other
data groups 14 and 15 and the wait-row keys (spreads of 78 to 127 um).

The port is a second cause. Sign-off drives ``clk_home`` from a
``BUFx2_ASAP7_75t_R``, and the tree's first buffers stand about 94 um east of
the port on route-03, at the middle of the sinks. The specification's tree
plan puts a ``BUFx24`` at the clock pin (Clocking); the flow had none.

Two changes, tried on copies of route-03's placement with the tree step
stopped before its repair (``CTS_STOP_BEFORE_REPAIR``), judged by the probe
with the port model (``CLOCK_DRIVER=BUFx2_ASAP7_75t_R``), placement
estimate, SS:

.. list-table::
   :header-rows: 1

   * - tree
     - mean register arrival (ps)
     - mean padding (ps)
     - latest natural branch (ps)
     - flow's 99.5th percentile (ps)
   * - route-03 as built
     - 393.8
     - 79.6
     - 396.3 (``g_egress[14]``, 107.1 below its gate)
     - 442.1
   * - gates over 60 um copied by part (24 gates, 51 copies)
     - 368.9
     - 49.4
     - 359.0 (a slot header, 45.1 below its gate)
     - 415.9
   * - and a ``BUFx12f`` at the port
     - 311.7
     - 46.5
     - 301.4
     - 355.5

Without the port model the same probe read 302.4 ps on route-03's tree and
296.6 ps on the last trial: the ``BUFx2`` at the port cost 91.4 ps on the
mean before the port buffer and 15.1 ps after it, and the buffer with its
wire adds about 20. These are placement estimates; sign-off reads extracted
parasitics and a 5% derate. A copied gate has the original's clock, enable and test enable; the
rtl check has not yet run on a netlist with copies.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, placement, first try
     - stopped in placement
     - ``RSZ-3006`` in the placement's repair (above)
   * - synthesis and floorplan
     - 7 min
     - with ``-nofsm``
   * - placement
     - 13 min (beside route-03's ECO routing)
     - setup +47.6 ps at SS with ideal clocks (route-03: +47.5)
   * - clock tree and repair
     - 8 min
     - 25 gates split into 66 copies; port buffer; 29 leaves split, 22 gates
       delayed; flow's 99.5th percentile 354.2 ps (route-03: 442.1); 5,613
       scan-link buffers, 3,668 hold buffers (route-03: 6,174 and 4,538);
       setup +47.1 ps (estimate)
   * - global routing and repair
     - 30 min
     - no overflow (M2 45.6%, M3 46.4%, M4 33.9%, M5 19.0%, M6 20.3%, M7
       2.2%); 844 buffers ahead of 784 scan inputs by rule, then 123 hold
       buffers (route-03: 1,027); setup +45.4 ps, hold +8.0 ps (flow
       estimate)

   * - detailed routing
     - 92 min
     - 23,059 violations after the first iteration, 2,817, 1,853, 17, 7, 7,
       and none after the seventh; 647,961 um of wire (route-03: 659,034)
   * - timing ECO, first routing attempt
     - 5 min extraction, 5 min edits, 24 min routing (stopped)
     - ``DRT-1231`` on an untouched scan enable pin (below)
   * - timing ECO, second routing attempt
     - 53 min (stopped)
     - ``DRT-1231`` on another untouched scan enable pin at the end of the
       first iteration
   * - timing ECO, third routing attempt
     - stopped by hand after a few minutes
     - the session's time ran out
   * - timing ECO, every scan enable net routed again, 8 threads
     - 4 min extraction, 5 min edits, 1 h 36 min routing (stopped)
     - 8,943 violations after the first iteration, 910 after the second,
       then ``DRT-1231`` on an untouched scan input pin (below)
   * - timing ECO, every net routed again, 12 threads
     - 3 min extraction, 4 min edits, 1 h 46 min routing, 3 min extraction
     - 404 cells new, moved or resized; 22,731 violations after the first
       iteration, none after the eighth; setup +52.9 ps, hold +3.6 ps
       (project's extraction)
   * - fill, final report, GDS
     - 6 min
     -
   * - sign-off run and own checks
     - 26 min, then the hand-off views (23 min)
     - SIGNOFF FAIL: slew on ``test_mode``, one DRC marker; the SS timing
       model 5.5 ps off on one port (below)

The hold repair at the tree stage sat at +4.2 ps on one scan input
(``u_wb_buffer.g_ingress[15].group_data[5]/SI``) for about 90 iterations
while it buffered other links; it ended at the 8 ps margin with 3,668 buffers.
After global routing, with the short scan links buffered first, the repair
needed 123 hold buffers and 6 minutes.

Routed database and timing ECO
------------------------------

The project's extraction of the router's database::

    eco before slow: setup WNS 17.3 ps TNS 0.0 ps, hold WNS -12.0 ps TNS -12.0 ps
    eco before fast: setup WNS 331.0 ps TNS 0.0 ps, hold WNS -9.5 ps TNS -91.7 ps

Setup came out 28.1 ps below the global-route estimate (route-03: 22.3 ps
below), and hold at FF 9.5 ps short. The ECO's edits, with its setup margin
of 50 ps::

    eco: clock leaf clknet_1_1__leaf_u_tracker.g_entry\[18\].fields_clk, 9 sinks, worst slew 145.4 ps at SS, split
    eco: 1 clock leaves split
    [INFO RSZ-0038] Inserted 2 buffers in 4 nets.
    hold fix: 7 buffers ahead of 6 scan inputs
    [INFO RSZ-0032] Inserted 46 hold buffers.
        final |       0 |      20 |        0 |      0 |     0 |    +0.0% |   50.014 | ...
    [INFO RSZ-0051] Resized 20 instances: 4 up, 0 up match, 0 down, 16 VT
    eco: 84691 cells held, 60 cells new, moved or resized, 129 nets to route again, and 518 nets of their neighbours

Its first routing attempt (``flow/eco_route.sh``) reported, 20 minutes into
the first iteration::

    [ERROR DRT-1231] Pin u_tracker.g_entry\[3\].cluster_field\[1\]$_DFF_P_/SE does not have access point

The router went on with its iteration after the message, so the session was
stopped by hand after 24 minutes, and the script started its second attempt
with that flop's nets destroyed as well (``flow/eco_route.sh`` now stops an
attempt itself as soon as the message appears). As on route-03, no cell
within 3 um of the flop had changed, and the scan enable net of its pin (14
pins) had kept its wire. The second attempt routed the first iteration to its
end (1,534 markers at 90%) and then stopped::

    [ERROR DRT-1231] Pin u_wb_buffer.g_slot\[36\].cluster_field\[3\]$_DFF_P_/SE does not have access point
    Error: eco_route.tcl, 34 DRT-1231
    eco route: attempt 2 stopped with DRT-1231 on u_wb_buffer.g_slot\[36\].cluster_field\[3\]$_DFF_P_/SE; the nets of its cell are routed again

Each retry costs up to an hour and names another flop, so the retries alone
do not converge here. All three failures so far, on two passes, were on the
``SE`` pin of an ``SDFHx1`` flop on an untouched scan enable net that kept its
wire. The edit step then destroyed the wires of every net that reaches a scan
flop's ``SE`` pin as well (``flow/eco.tcl``, section Scan enable nets), and
the ECO ran again with the same edits (``make route``, 8 threads)::

    eco: 84691 cells held, 60 cells new, moved or resized, 129 nets to route again, 518 nets of their neighbours and 1631 scan enable nets
    [INFO DRT-0199]   Number of violations = 8943.
    [INFO DRT-0199]   Number of violations = 910.
    [ERROR DRT-1231] Pin u_wb_buffer.drain_queue\[0\]\[7\]$_DFFE_PP_/SI does not have access point

This time the first iteration passed, and the third stopped after 1 h 36 min
on the scan input of a flop whose net nothing had touched. In the router's
source (``FlexDRWorker::initNets_searchRepair`` and ``initNet_term_helper``)
a routing window that starts from kept wires takes as a net's pins those that
a kept wire ends on inside the window, and stops with this message when none
of such a pin's access points lies inside the window. We take the cause to be
a kept wire that meets a pin at a point that the new session's pin access no
longer offers; that was not shown on the database. Which pin it hits depends
on the windows of each iteration, which fits each attempt naming another
flop, and routing the reported cell's nets again cannot converge at an hour
or more per attempt. The ECO now routes every signal net again within its
guides (``ECO_ROUTE = all``, the default), the remedy that routed route-03
clean. Since route-03 lost 13.6 ps of setup and about 5 ps of hold against its
edit's estimate that way, the ECO's margins rose to 60 ps of setup and 8 ps
of hold (``flow/config.mk``).

ECO routed in full and sign-off
------------------------------

The ECO then ran from the router's database again (``make signoff_frozen``,
12 threads, commit 1077639). With the higher margins its edits were larger::

    hold fix: 194 buffers ahead of 193 scan inputs
    [INFO RSZ-0032] Inserted 200 hold buffers.
        final |       0 |      33 |        0 |      0 |     2 |    +0.0% |   62.786 | ...
    [INFO RSZ-0051] Resized 33 instances: 8 up, 0 up match, 0 down, 25 VT
    eco: 84688 cells held, 404 cells new, moved or resized, 817 nets to route again, 5780 nets of their neighbours and 1310 scan enable nets
    eco: ECO_ROUTE all, the wires of 77879 more nets destroyed; every net is routed again within its guides

Detailed routing needed one attempt, 1 h 46 min and 33.6 GB at its peak::

    [INFO DRT-0199]   Number of violations = 22731.
    [INFO DRT-0199]   Number of violations = 2841.
    [INFO DRT-0199]   Number of violations = 1913.
    [INFO DRT-0199]   Number of violations = 52.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    eco after slow: setup WNS 52.9 ps TNS 0.0 ps, hold WNS 25.1 ps TNS 0.0 ps
    eco after fast: setup WNS 332.0 ps TNS 0.0 ps, hold WNS 3.6 ps TNS 0.0 ps

Fill, the final report and GDS followed, then the whole sign-off run with
``--record`` beside the own checks (26 min)::

    FAIL  electrical   7 of 14 items passed, 293 s
            fail slew/func/SS: 2 pins over; worst _082303_/A 1.078 ns (at most 0.32), test_mode 0.4654 ns (at most 0.32)
    FAIL  slack        42 of 44 items passed, 300 s
            fail pending/setup/*: nothing fails under the pending row hagfish_home:slack:setup/*: remove the row
    FAIL  drc          3 of 4 items passed, 742 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (196.62, 51.67) in hagfish_home; stock blocks have none
    FAIL  rtl          7 of 8 items passed, 1350 s
            fail pending/*: nothing fails under the pending row hagfish_home:rtl: remove the row
    FAIL  clocks       10 of 11 items passed, 1577 s
            fail pending/slew/*: nothing fails under the pending row hagfish_home:clocks:slew/*: remove the row
    SIGNOFF FAIL hagfish_home (not signed off): 23 passed; failed: rtl, drc, slack, clocks, electrical; ...

Every item that route-02 left open now passes except slew, and the only
other failure is one DRC marker. The rest of the failures are pending rows
with nothing under them, which the pending list no longer has.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-02 (sign-off)
     - route-04 (sign-off)
   * - setup at SS
     - 0 ps
     - -6.6 ps
     - +52.9 ps (``u_tracker.drain_space_seen`` to ``forward_slot[0]``)
   * - hold at FF
     - 0 ps
     - -1.9 ps
     - +1.1 ps (``dat_in_hdr[10]`` to ``u_wb_buffer.arrival_address[8]``)
   * - clock latency, skew at SS
     - 350 ps, 80 ps
     - 337 ps, 62.9 ps
     - 295.3 ps, 61.5 ps (port skew 30.1 ps, limit 62.5)
   * - clock slew at TT
     - 60 ps
     - 90.7 ps
     - 47.1 ps
   * - slew
     - 0.32 ns
     - 9 pins over
     - 1 pin and 1 port over (``test_mode``, below)
   * - ``scan_out`` port buffers
     - every port
     - 10 missing
     - none missing
   * - check against the RTL
     - pass
     - 3 of 6 items
     - pass (596 of 54,155 points on random cycles)
   * - DRC, judged markers
     - 0
     - 0
     - 1 (``V1.S.2``, 68 of 338 windows)
   * - static IR drop, VDD and VSS
     - 2.5%
     - 1.81%
     - 1.61%, 2.30%
   * - utilization, power at the workload
     - 53%
     - 53.5%, 76.4 mW
     - 53.9%, 77.2 mW
   * - wire
     -
     - 608,465 um
     - 648,133 um, 0 router violations
   * - updated-kit setup at SS (``kit_update_timing.tcl``)
     - at least 0 before the kit ECO
     - -40.8 ps
     - +4.7 ps (+52.9 on the installed kit, 14 banned cells swapped)

The clock tree's changes held after routing: sign-off's latency fell from
route-02's 337 ps to 295.3 ps, below the specification's aim of 330 ps, and
skew from 62.9 to 61.5 ps. Setup keeps 52.9 ps, above design review D12's
50 ps aim, but the update costs this database 48.2 ps (+52.9 to +4.7 ps on
the project's extraction), 9.9 ps more than route-03's 38.3 ps, so the
kit-update ECO starts with 4.7 ps.

The own checks that ran beside it (reset-X, scan shift, bump feed points, the
kit-update timing on both kits) passed, each with its bad case failing. The
layout checks did not run there: the clock-leaf case's pattern held a
parenthesis that broke the ``$(call ...)`` of its make rule, that make stopped
with ``unterminated call to function 'call'``, and ``signoff_frozen`` ignored
the error, so its summary had no line for them. With the pattern fixed and the
target now writing ``FAIL  checks-make`` when that make stops, ``make
check_layout`` on the same database passed floorplan, clock tree and VT share,
and each bad case failed::

    clock tree SS: insertion 321.7 ps (limit 350), skew 75.7 ps (limit 80), 17157 sinks, ...
    clock tree SS: worst sink slew 64.0 ps at u_wb_buffer.u_wb0.u_macro/rclk (limit 60 at TT), widest leaf 51.2 um (...), widest gate 130.3 um (u_wb_buffer.g_egress\[14\].u_gate.u_icg_part2)
    clock tree TT: worst sink slew 47.1 ps at u_tracker.entry_slot[58][6]$_DFFE_PP_/CLK (limit 60 at TT), ...
    vt share: RVT 44351, LVT 32185, SLVT 8556, SRAM 0, 85092 cells, SLVT 10.1% (limit 32%), ... PASS

The own clock check reads the latest sink against an ideal port, so its
insertion (321.7 ps) and skew (75.7 ps) differ from sign-off's mean port
register arrival (295.3 ps) and skew (61.5 ps), as the specification's
Clocking section explains.

The hand-off views were built from this database (``make handoff``). The
check of the timing models against full timing failed at SS on one port::

    req     req_ready              output     356.0     350.5    -5.5     156.7     161.0    +4.3
    handoff: SS model against full timing, 18 ports, largest difference -5.5 ps, 1 over 5 ps, FAIL
    handoff: TT model against full timing, 18 ports, largest difference -3.7 ps, 0 over 5 ps, PASS
    handoff: FF model against full timing, 18 ports, largest difference -2.7 ps, 0 over 5 ps, PASS

The SS model gives ``req_ready`` 5.5 ps less setup slack than full timing,
that is a clock-to-output 5.5 ps later, which errs on the safe side for setup
but is over the check's 5 ps. Every other port at SS is within 1.2 ps. The
cause has not been looked into.

Slew. The ``test_mode`` port on the east edge drives one ``INVx1`` at x = 43.5
um, 215 um away, through one wire. The functional SDC holds ``test_mode`` at 0 by case analysis, and
the repair skips a constant net, as a probe on this database showed
(placement estimate, 463 ps at the inverter): ``repair_design`` left it as it
was, and with the case analysis lifted it inserted 2 buffers and the
inverter's input came to 68 ps. The ECO now lifts the case analysis of
``scan_en`` and ``test_mode`` for its slew repair (``flow/eco.tcl``).

DRC. The marker lies by the ``ICGx8DC`` of the slot-105 header gate, at the
corner of the V1 that takes ``clknet_leaf_50_clk_home`` (a tree net with the
tree's non-default rule) down to the gate's clock pin, at (196.605, 51.651)
in the final DEF. No other net's V1 lies within 0.18 um of it in the DEF, so
the second V1 may be the cell's own. The deck ran on 68 of the die's 338
windows, so more such markers may lie in the others. The router does not know
the rule and reported none. No fix has been tried.

The next ECO routes in full again, so its timing moves: route-04's came out
9.9 ps of setup and 6.9 ps of hold below the edit's estimate in sign-off,
and the ECO's hold margin rose from 8 to 10 ps (``flow/config.mk``).

.. image:: pictures/route-04.png
   :width: 640

(final database, ``flow/picture.tcl``)

Check against the RTL on the global-routed database
---------------------------------------------------

``signoff run --only rtl`` with ``[files]`` naming this pass's synthesis
netlist and its global-routed database (``5_1_grt.odb``: scan chains, copied
clock gates, the port buffer and the repair's buffers)::

    PASS  rtl          7 of 7 items passed, 803 s
        note: compared only with scan_en = 0, test_mode = 0
        note: behind [[retimed]], and never changed in the random cycles: snp_prb1_data[69], snp_prb2_data[70], snp_prb3_data[69], snp_prb3_data[70]
        note: not a full proof: 597 of 54155 compare points rest on 20000 random cycles (snp_prb1_data[69], snp_prb2_data[70], snp_prb3_data[69] and 594 more)

The four probe bits behind ``[[retimed]]`` are constants of their port, so no
random cycle moves them; the points that rest on the random cycles are those
fed by them and by the restart record's constant active bit.

The same database through ``--only equiv,structure,crossings,size``: equiv
(6 of 6), crossings (4 of 4) and size passed; structure failed one item,
``[[allow]] names that match no finding: constant_output snp_prb*_data[64]``.
Without the FSM pass synthesis no longer ties bit 6 of the probe's home entry
to 0, so the entry that allowed it as a constant output was taken out of both
sign-off configurations, and structure then passed 7 of 7.
