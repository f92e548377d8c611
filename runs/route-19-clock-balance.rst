Nineteenth pass: the RTL of abfb88c, and the register tree balanced after global routing
========================================================================================

The flow ran from an empty build folder on the RTL of abfb88c (runs/rtl-05),
in a clone beside the locked limits, with 12 threads to the clock tree, 14
for global routing and 14 for detailed routing. Beside it, the clock tree and global routing of
route-18 were made again from an empty folder at 0142f37 (the RTL of
51e4dc1), only to read where route-18's hold misses came from.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures (route-18 in parentheses)
   * - synthesis
     - 4 min
     - 73,825 cells (73,879), 14,298 um2 with the macros (14,314); 18,104
       flops (18,104)
   * - floorplan, placement
     - 16 min
     - setup +45.1 ps at SS, hold -9.0 ps at FF (flow estimate; +55.1 and
       -3.8)
   * - clock tree, first try (5ffc320)
     - 14 min
     - 6,197 buffers ahead of 4,072 scan inputs, 5,130 hold buffers
   * - global routing, first try
     - stopped in the hold repair
     - no overflow, 951,520 um; setup -242 ps after ``repair_design``,
       -11.8 ps after the setup repair; hold repair began with 2,514
       endpoints at -124 ps
   * - clock tree, second try (89b0202)
     - 7 min
     - 6,095 buffers ahead of 4,318 scan inputs, 3,958 hold buffers
   * - global routing, second try (54343dc, fceb3ad)
     - 61 min (00:07 to 01:15)
     - no overflow, 934,496 um; setup +33.1 ps at SS at the stage's end,
       hold +8.0 ps at FF after the repair (flow estimate)
   * - detailed routing (14 threads)
     - 80 min (01:15 to 02:35)
     - 0 violations after 7 iterations (25,021, 3,142, 2,088, 52, 3, 3, 0),
       0 antenna violations, 731,884 um of wire and 1,004,847 vias, 18,279 um2 at 57%
       utilization, peak 36.7 GB

Where route-18's hold misses came from
--------------------------------------

Route-18's clock tree was made again from an empty folder at 0142f37; its
clock tree stage inserted 4,706 hold buffers, as route-18's had. Each sink's
clock arrival was read with an own script (``report_arrival`` on every
register clock pin) twice: on the clock tree database with the stage's own
clock wire setting (``set_wire_rc -clock -layer M5``, placement estimate),
and after a global routing of that database with the flow's settings
(``estimate_parasitics -global_routing``, no repair). Means over the sinks,
in ps:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - FF, tree stage
     - FF, global route
     - SS, tree stage
     - SS, global route
   * - behind clock gates
     - 12,029
     - 197.6
     - 252.4
     - 282.0
     - 343.7
   * - register tree
     - 6,086
     - 193.7
     - 202.7
     - 279.8
     - 291.3

The tree stage balanced the two trees within 4 ps; global routing made every
gated register about 50 ps later than the register tree. Almost all of it is
one stage: the port buffer drives the gated tree's root buffer
``clkbuf_0_clk_home`` 128 um east of the port, and global routing took that
wire (``clk_home_port_net``) on a detour north to y = 124.8 um, 247 um of
guides for a 128 um span. That stage read 101.6 ps at FF against 41.5 ps on
the estimate::

     12.54   18.45 ^ clk_home_port_buffer/Y (BUFx12f_ASAP7_75t_SL)
    101.60  120.05 ^ clkbuf_0_clk_home/Y (BUFx12f_ASAP7_75t_SL)

The wire runs along the row of the tree's root buffers and the register
tree's root delay buffers (y = 63.7 to 65.1 um), which an M6 strap pair of
the grid also crosses (y = 65.3 to 66.0 um). The hold misses at global
routing are the paths from the register tree into gated registers that this
shift opened.

First try: repeaters on the root wire
-------------------------------------

Commit 5ffc320 put the gated tree's root behind four repeaters 26 um apart.
On the tree stage's estimate the repeaters made the gated registers 67 ps
later at SS than the register tree (341.8 against 274.7 ps), which the
stage's trim, delaying only early gates, does not take back, and global
routing then took the next net, ``clknet_0_clk_home`` (72 um on route-18's
reading), on a 199 um detour to y = 120.8 um instead (373.6 against 282.4
ps at SS). Setup read -242 ps after ``repair_design`` and the hold repair
began with 2,514 endpoints at -124 ps, so the run was stopped there and
89b0202 took the repeaters out again.

Second try: balance after global routing
----------------------------------------

Commit 54343dc (with fceb3ad, which marks the new nets as clock nets after
the first try of the step stopped on a net name) reads the two means with
global-route parasitics ahead of the scan rule and the repair, and puts
BUFx12f buffers ahead of the register tree's root until the gap is below
one buffer (``flow/clock_balance.tcl``)::

    clock balance: round 1, gated sinks 74.0 ps after the register tree at SS (12029 and 6088 sinks)
    clock balance: round 2, gated sinks 14.8 ps after the register tree at SS (12029 and 6088 sinks)
    clock balance: round 3, gated sinks 0.3 ps after the register tree at SS (12029 and 6088 sinks)
    clock balance: 5 buffers ahead of the register tree

The repair after it then started with 245 hold endpoints at -10.9 ps (total
-195.5 ps) where route-18's started with 1,737 at -54.3 ps (total -28,424
ps), and ended at its 8 ps margin with 241 buffers::

    [INFO RSZ-0046] Found 245 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -10.915 | -195.495 | u_wb_buffer.drain_queue[1][2]$_DFFE_PP_/D
        final |       0 |     241 |            0 |    +0.1% |   8.003 |   0.000 | u_probe_fanout.g_quadrant[3].g_slot[2].stored[42]$_DFF_P_/SI
    hold fix: 1335 buffers ahead of 1175 scan inputs
    [INFO FLW-0009] Clock clk_home slack 33.094

Setup was the longer part of the repair. It started at -275.3 ps on 1,487
endpoints, the worst at the side-field registers of the payload read
(``u_tracker.read_cluster``, ``read_forward``, ``forward_slot``), against
+45.1 ps at placement, and reached its 45 ps margin after about 1,200
iterations with 840 cells resized, 260 buffers and 13 gates cloned::

        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -275.336 |  -256772.8 |   -36123.3 |   1487 | u_tracker.read_cluster\[5\]$_DFFE_PP_/D
     final |       0 |     840 |      260 |     13 |    64 |    +0.2% |   45.486 |  -197981.7 |        0.0 |      0 | u_wb_buffer.drain_queue\[2\]\[30\]$_DFFE_PP_/D

The stage's last global routing and power recovery left +33.1 ps at SS.
Whether the payload read's paths start this far down because of the new
port order of abfb88c or because of the wires of this placement was not
read; route-18's record gives only the end of its repair (+45.8 ps).

Picture
-------

``runs/pictures/route-19.png``: the database after the second global routing
(``flow/picture_run.tcl`` on ``5_1_grt.odb``), cells and macros, no wires.

Not done
--------

Detailed routing (``5_2_drt.odb``) ended with no violation, but no timing
was read on it: the timing ECO, which extracts it, takes about two hours
here and was not started inside the working session, so nothing is known of
the routed timing. The timing ECO, GDS and sign-off of the frozen
level, and the kit-update ECO and its sign-off, have not run on the RTL of
abfb88c. The figures of the two readings of route-18's tree are from an own
script outside the flow's timing set-up, and only their means are compared;
the hold and setup figures above are the flow's. The global routing of the
first try is not kept.

A reading of the second try's ``5_1_grt.odb`` in a session of its own
(``read_guides`` of its ``route.guide``, then ``estimate_parasitics
-global_routing``) gave setup +79.5 ps and hold -67.0 ps, with the root
stages of the clock at their placement-estimate delays (``clkbuf_0_clk_home``
21.9 ps at SS). Such a reading does not reproduce the flow's global-route
parasitics, and route-18's own reading of its database was made that way.
The readings in the tables above ran ``global_route`` in their own session
instead.
