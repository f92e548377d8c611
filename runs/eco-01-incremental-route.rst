ECO routing of touched nets only
================================

The timing ECO of route-02 was stopped in its detailed routing with 1,080,400
markers at 30% of the first iteration (runs/route-02). Its script extracted the
database, edited it, routed the touched nets globally with
``global_route -start_incremental`` and ``-end_incremental``, and ran
``detailed_route``, all in one session. We first suspected that the incremental
global routing in a fresh session gave new guides to every net. This record
tests that on copies of route-02's routed database (``5_2_route.odb``).

One-buffer probe
----------------

A probe script recorded the guides of all 85,199 signal nets, started
incremental global routing, put one ``BUFx2_ASAP7_75t_R`` on the two-pin net
``_001495_`` (driver ``u_tracker.entry_valid[4]``), legalised it with every
other cell locked, destroyed the wires of the two nets, and ended the
incremental routing. It then compared every net's guides and ran
``detailed_route`` for one iteration on 12 threads::

    probe: 85199 nets recorded in 11 s
    probe: edit on net _001495_, driver u_tracker.entry_valid\[4\]$_SDFFE_PN0P_, load rebuffer24390
    [INFO GRT-0009] rerouting 2 nets.
    probe: 2 nets with new guides: _001495_ probe_buffer_net
        Completing 100% with 0 violations.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:12:33, elapsed time = 00:37:53, memory = 32523.99 (MB), peak = 35299.11 (MB)

The count of nets with new guides equals the count touched, and the router
left no marker. Wire length went from 608,737 to 608,466 um. The incremental
global routing was not the cause, and the suggested fix (reading the
global-route stage's guides first) is not needed: the database keeps its
guides, and the router gives new ones only to dirty nets. The router's first
iteration still visits the whole block, so even a one-buffer ECO costs about
38 minutes of detailed routing here (8 of them pin access), on a machine
shared with other runs.

What differed in the failed ECO is that the extraction ran in the same session
as the edits and the router. We did not isolate that factor. The ECO script is
now split into three sessions: ``flow/eco_extract.tcl`` extracts the routed
database and writes a SPEF, ``flow/eco.tcl`` reads that SPEF for each corner,
edits, legalises only new and resized cells, routes only the touched nets and
writes the database, and ``flow/eco_extract.tcl`` extracts the result again.
``make eco`` runs them between detailed routing and fill.

ECO trial on route-02
---------------------

The three-session ECO ran on a copy of route-02's routed database with the
margins of the closure (setup margin lowered to 5 ps for the trial)::

    eco before slow: setup WNS -6.6 ps TNS -7.6 ps, hold WNS 1.9 ps TNS 0.0 ps
    eco before fast: setup WNS 330.2 ps TNS 0.0 ps, hold WNS -1.9 ps TNS -4.3 ps
    eco: 12 scan outputs buffered
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    [INFO RSZ-0032] Inserted 52 hold buffers.
    [INFO RSZ-0051] Resized 4 instances: 2 up, 0 up match, 0 down, 2 VT
    eco: 84320 cells held, 101 cells new, moved or resized, 203 nets to route again
    [INFO GRT-0009] rerouting 186 nets.
        Completing 20% with 0 violations.
        Completing 30% with 94 violations.

At 30% of the first iteration the router held 94 markers, the usual count
around freshly routed nets, against 1,080,400 in the failed run. The run was
then killed by the kernel for lack of memory (34.5 GB resident), because a
placement, a clock-tree run and test builds ran beside it. It did not finish,
so this trial does not show a clean routed ECO; the closure run's ECO does
(runs/route-03).

Kit-update ECO trial, stopped before detailed routing
-----------------------------------------------------

The same script ran on route-02 with the updated kit copy as the platform
(``PLATFORM_DIR``), its banned-cell list (``ECO_BANNED``) and the ECO's own
margins (setup 5 ps, hold 3 ps), and stopped before detailed routing
(``ECO_STOP_BEFORE_ROUTE``)::

    eco before slow: setup WNS -40.8 ps TNS -2066.7 ps, hold WNS 4.3 ps TNS 0.0 ps
    eco before fast: setup WNS 325.6 ps TNS 0.0 ps, hold WNS -0.7 ps TNS -1.2 ps
    eco: 2 banned instances swapped in place
    [INFO RSZ-0038] Inserted 8 buffers in 9 nets.
    [INFO RSZ-0032] Inserted 28 hold buffers.
    [INFO RSZ-0094] Found 197 endpoints with setup violations.
    eco: 84302 cells held, 98 cells new, moved or resized, 217 nets to route again

The setup repair stalled at -6.8 ps (estimate for the edited nets), since
route-02 keeps no margin for the update. ``scripts/check_eco.tcl`` on the
trial database against route-02's final database::

    PASS  banned          no instance of the 46 banned cells
    PASS  frozen-location 88670 of 88679 instances (100.0%) at their frozen location and orientation, at least 90%
    PASS  slvt-share      9069 SLVT of 84400 cells (10.7%), at most 32%
    PASS  utilization     53.5% of the 31931 um2 core, 53% within 5 points

Not run: detailed routing, fill and sign-off of the kit-update ECO. It runs on
the frozen database of the closure (``make kit_eco``).
