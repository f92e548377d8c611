Third full pass: closure of the frozen level
============================================

The RTL of aa33be5 (runs/freeze-02) was built from an empty build folder on 12
threads with the flow of commits up to 295a39c, on the fixed outline. Against
route-02 it changes:

* the payload read arbitration and the buffer's forward-queue decision in the
  RTL (runs/freeze-02);
* synthesis maps register arrays to flops word by word, so flops keep their
  RTL names (``flow/synth_memories.tcl``);
* ``u_payload`` beside the tracker, mirrored to face it, and ``u_cq`` mirrored
  (specification, Floorplan, Placement);
* each ``scan_out`` port gets its own buffer in the stitch step;
* clock leaves wider than 30 um are split by cloning their driver;
* repair margins derived from route-02: setup 45 ps, hold 8 ps, slew 15%,
  capacitance 10%;
* the timing ECO between detailed routing and fill (runs/eco-01).

.. image:: pictures/route-03.png
   :width: 640

(router's database, before the ECO; cells and macros)

Estimate against extraction
---------------------------

``scripts/rc_compare.tcl`` compared, on route-02's routed database, the
global-route estimate with the extraction on the 1,079 nets of the worst 300
setup paths at SS, and fitted capacitance per unit length on nets with more
than 80% of their length on one layer::

    slack extracted-estimated: mean -1.9 median -4.3 min -22.4 max 52.3
    wire cap ratio ext/est: median 0.923 mean 0.905 n=444
    layer M2 ... ext cap/um median 0.195 fF/um   (estimate 0.185)
    layer M3 ... ext cap/um median 0.160 fF/um   (estimate 0.154)
    layer M4 ... ext cap/um median 0.183 fF/um   (estimate 0.189)
    layer M5 ... ext cap/um median 0.199 fF/um   (estimate 0.172)
    layer M6 ... ext cap/um median 0.151 fF/um   (estimate 0.176)

The extraction rules' resistance per um is below the estimate's on every
layer (M2 29.7 against 46.2 ohm, M3 31.3 against 36.3). So the estimate's
wires are not optimistic: their capacitance is within 15% per layer and 10%
high in total on these nets, and their resistance is high. Correcting the
layer RC as the review suggested would make the estimate more optimistic, so
we left it. The gap sits in the clock arrivals instead: estimated from
placement with the clock wires on M5, each sink's arrival read 33.9 ps late
with a spread of 5.8 ps against extraction (17,125 sinks), so a launch and
capture pair can differ by about 16 ps either way. The repair margins cover
that (``flow/config.mk``, section Margins).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 6 min 14 s
     - 67,544 cells, 13,500 um2
   * - floorplan and placement
     - 20 min 9 s
     - setup +47.5 ps at SS with ideal clocks (route-02: +39.6 ps)
   * - clock tree and repair, first try
     - 14 min 11 s
     - every leaf trimmed to within 35 ps of the latest sinks: 272 trim
       buffers; mean sink arrival 441.5 ps and 99.5th percentile 480.3 ps
       (estimate), against 423.1 and 448.1 ps for route-02's tree; discarded
   * - clock tree and repair
     - 13 min 55 s
     - 26 leaves split, 15 gates delayed; 6,174 scan-link buffers on 4,227
       links, 4,538 hold buffers; setup +46.0 ps (estimate); mean sink
       arrival 438.6 ps, 99.5th percentile 478.0 ps
   * - global routing and repair, first try
     - 2 min (stopped)
     - ``RSZ-3006`` in ``repair_design``: a held ``scan_out`` buffer as load
   * - global routing and repair
     - 40 min 12 s
     - no overflow; setup -128.9 ps before repair, +46.5 ps after (flow
       estimate); 1,027 hold buffers, hold +8.0 ps (flow estimate)
   * - detailed routing
     - 93 min 52 s
     - 22,099 violations after the first iteration, 2,918, 1,902, 30, 4, 4,
       and none after the seventh; 659,034 um of wire (route-02: 608,737)
   * - timing ECO, first try
     - 5 min extraction, 4 min edits, 15 min routing, stopped
     - extraction; edits; ``DRT-1231`` at 20% of the first routing iteration

The first clock tree trimmed every leaf, macros included, to within 35 ps of
the latest sinks. A buffer ahead of a leaf driver often overshot: the mean
arrival rose by 18 ps and the late tail by 32 ps, which the insertion limit
cannot afford, so the trim went back to clock gates only at 50 ps. The tree
of this pass is still later than route-02's by 15 ps on the mean and 30 ps on
the late tail, with the same number of levels; a stronger root buffer
(``BUFx24``) made the latest sinks 10 ps later still. We have not found the
cause.

The hold repair after global routing sat at -17.8 ps on one scan link
(``u_wb_buffer.g_wait[6].key_field[19]/SI``) for about 1,070 iterations, each
adding a buffer elsewhere, before it moved; about 900 of its 1,027 buffers
came from that plateau.

Global-route usage::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              490596        225018           45.87%             0 /  0 /  0
    M3              804074        378624           47.09%             0 /  0 /  0
    M4              808072        283366           35.07%             0 /  0 /  0
    M5              807123        160361           19.87%             0 /  0 /  0
    M6              546781        106930           19.56%             0 /  0 /  0
    M7              549743         11603            2.11%             0 /  0 /  0

The placer put the tracker west of ``u_payload`` this time, with the buffer's
logic east of it (``runs/pictures/units-route-03.png``). The tracker's centre
is 43 um from the macro (route-02: 111 um), but the buffer-to-tracker nets grew
(mean 22.1 um, longest 161 um, against 17.7 and 109), and so did the wire.

Routed database and timing ECO
------------------------------

The project's extraction of the router's database (``flow/eco_extract.tcl``,
one session, SPEF read for each corner)::

    eco before slow: setup WNS 24.2 ps TNS 0.0 ps, hold WNS 3.6 ps TNS 0.0 ps
    eco before fast: setup WNS 321.3 ps TNS 0.0 ps, hold WNS -2.5 ps TNS -7.5 ps

Against route-02 (-6.6 ps at SS) the RTL change, the payload memory's new
place and the margins gained 30.8 ps. The ECO session then found::

    eco: clock leaf clknet_3_4_0_u_wb_buffer.g_wait\[6\].key_clk, 8 sinks, worst slew 102.3 ps at SS, split
    eco: clock leaf clknet_2_2__leaf_u_wb_buffer.g_egress\[14\].group_clk, 7 sinks, worst slew 99.2 ps at SS, split
    eco: 8 clock leaves split
    [INFO RSZ-0038] Inserted 1 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 31 hold buffers.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    eco: 85779 cells held, 98 cells new, moved or resized, 180 nets to route again

Setup repair with the ECO's margin of 40 ps took the estimate from 24.2 to
45.3 ps with two threshold swaps. Its detailed routing then stopped::

    [ERROR DRT-1231] Pin u_resp_combiner.g_bank\[0\].ack_bank\[2\]\[22\]$_DFF_P_/SE does not have access point

The pin's flop was not touched. We took a new cell beside it for the cause,
and the ECO then also destroyed the wires of every net of each cell within
0.5 um of a new, moved or resized cell, in its row or the rows beside it, to
route them again within their old guides (commit 2a79e8e, with a fix in
effa5f8)::

    eco: 8 clock leaves split
    eco: 85779 cells held, 98 cells new, moved or resized, 180 nets to route again, and 1471 nets of their neighbours

Its routing (``make route``, second try) stopped the same way, on the same
pin, 4 min 43 s into the first iteration with 28 GB in use. The cause we had
taken was wrong. A copy of the edit step, stopped before routing, showed:

* no new, moved or resized cell within 3 um of the flop, and the net of its
  scan enable pin (``net15136``, 14 pins) with its wire kept;
* ``pin_access`` alone on that database gave the pin one preferred access
  point, and counted no standard-cell pin without one (294,642 pins);
* four of the nets whose wires it destroyed have guides within about 3 um of
  the flop.

So the router lost the pin's access inside its own first iteration, on a net
that nothing had touched, as the sign-off tool's notes on closing (``signoff
help closing``, section "asap7, at 20,000 cells and more") report for ECOs on
this kit. The remedy they give, destroying every wire and keeping the guides,
became ``ECO_ROUTE = all`` (``flow/config.mk``, commit 9bc6e8c). The third
try (``make route``) made the same edits, destroyed the wires of the 84,881
other nets and routed the whole block again within its guides::

    eco: 85779 cells held, 98 cells new, moved or resized, 180 nets to route again, and 1471 nets of their neighbours
    eco: ECO_ROUTE all, the wires of 84881 more nets destroyed; every net is routed again within its guides
    [INFO DRT-0199]   Number of violations = 22435.
    [INFO DRT-0199]   Number of violations = 2703.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 16:09:14, elapsed time = 01:31:22, memory = 31093.45 (MB), peak = 36737.01 (MB)
    eco after slow: setup WNS 31.7 ps TNS 0.0 ps, hold WNS 11.4 ps TNS 0.0 ps
    eco after fast: setup WNS 324.4 ps TNS 0.0 ps, hold WNS -2.0 ps TNS -3.4 ps

It routed clean, but every net took a new route: setup at SS came out at
+31.7 ps, 13.6 ps below the edit's estimate of +45.3 and short of the 35 ps
that the kit update needs, and hold at FF at -2.0 ps. A second round would
move every net again. Fill ran on it (``5_route.odb``); the final report,
GDS and sign-off did not run on route-03, which the next pass replaces
(runs/route-04).

The ECO now routes the touched nets and their neighbours' again by default
(``ECO_ROUTE = touched``), in a session of its own (``flow/eco_route.tcl``),
and ``flow/eco_route.sh`` routes again after each ``DRT-1231``, with the nets
of the reported pin's cell destroyed as well, up to four times. That is the
first remedy of the same notes. It has not run yet.

Kit-update timing
-----------------

``scripts/kit_update_timing.tcl`` timed the router's database of route-03
(before its ECO) and route-02's final database at SS on extracted parasitics,
on the kit as installed and on the updated copy (banned cells swapped to their
LVT match, capacitance raised)::

    route-02 installed: setup WNS -6.6 ps, TNS -7.6 ps
    route-02 updated:   setup WNS -40.8 ps, TNS -2109.9 ps, 2 banned cells swapped to LVT
    route-03 installed: setup WNS 24.2 ps, TNS 0.0 ps
    route-03 updated:   setup WNS -14.1 ps, TNS -86.1 ps, 21 banned cells swapped to LVT

Endpoints within 50 ps of the limit, or below it, by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - route-02 installed
     - route-02 updated
     - route-03 installed
     - route-03 updated
   * - ``u_tracker``
     - 63 (1 below 0)
     - 252 (14 below 0)
     - 22
     - 337 (12 below 0)
   * - ``u_wb_buffer``
     - 304 (1 below 0)
     - 340 (127 below 0)
     - 0
     - 21
   * - ``u_req_ingress``
     - 40
     - 163 (2 below 0)
     - 0
     - 0
   * - ``u_conflict_queue``
     - 6
     - 4 (2 below 0)
     - 0
     - 0

The update costs route-03 38.3 ps at SS, about what it cost route-02 (34.2
ps), but route-03 keeps 24.2 ps, so the updated kit misses by 14.1 ps on 12
tracker endpoints. The worst runs from the buffer's hit data
(``g_hit[1].group_data[32]``) to a tracker entry's slot. The timing ECO aims
at 40 ps on the installed kit, just over the update's cost of 38.3 ps, which
would leave about 2 ps on the updated kit, short of the 50 ps aim of D12.

Clock latency
-------------

On the router's database, with the project's extraction at SS and an ideal
edge at the port, the mean register clock arrival was 300.3 ps against 267.4
ps on route-02's final database, and the latest 331.0 against 297.3. With
route-02's sign-off latency of 337 ps, route-03's would be about 370 ps,
above the 350 ps limit. The causes and the fix are in runs/route-04.

Check against the RTL
---------------------

The 218 unmatched registers come from one recoded state register: Yosys's FSM
pass turned the tracker's 2-bit ``read_user`` into four one-hot flops, and
the restart record and the search registers, loaded on its decodes, found no
partner. The fix is in the next pass's synthesis (runs/route-04).

Not run in this pass
--------------------

The final report and GDS, the whole sign-off run, the own checks and the
hand-off views on route-03, and the kit-update ECO on it: the clock latency
and the rtl check need a new synthesis and tree, so route-04 replaces this
pass. The sign-off figures in the README are route-02's.
