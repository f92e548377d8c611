Eighteenth pass: the RTL of 51e4dc1 from an empty build folder
===============================================================

The flow ran from an empty build folder on the RTL of 51e4dc1, the mend of
``EVICT`` starvation among reads and behind slow drains (runs/rtl-04), in a
clone beside the locked limits, with 12 threads up to global routing. Bench
and line-rate runs of that mend ran beside synthesis and placement.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures (route-14, RTL of a163817, in parentheses)
   * - synthesis
     - 13 min (02:36 to 02:49)
     - 73,879 cells (73,101), 14,314 um2 with the macros (14,217); 18,104
       flops (18,037)
   * - floorplan, placement
     - 21 min
     - setup +55.1 ps at SS, hold -3.8 ps (flow estimate; +26.6 and -6.1)
   * - clock tree and repair
     - 14 min
     - 5,355 buffers ahead of 3,865 scan inputs (5,595 ahead of 3,915),
       4,706 hold buffers (3,851); setup +24.8 ps against the repair's 45 ps
       margin
   * - global routing, first try
     - 33 min, stopped
     - total overflow 49 after 30 congestion iterations (``GRT-0116``)
   * - global routing with 0.15 of M5 and M6 kept back, and its repair
     - 2 h 35 min (03:59 to 06:34)
     - no overflow, 925,171 um; setup +43.1 ps at SS (flow estimate);
       hold repair stopped at its iteration cap with -22.1 ps at FF

First global routing
--------------------

The first try ended with overflow on the two clock layers only::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M5              807123        184197           22.82%             2 /  2 / 15
    M6              546781        104351           19.08%             2 /  2 / 34
    Total          4107710       1333669           32.47%             4 /  4 / 49

Every clock net routes on M5 and M6 alone, and the congestion report named
a clock-gate root or trunk net at each of its 70 edges, in five places: the
roots of two done-queue places' clock gates (``u_wb_buffer.g_done[1]`` and
``[3]``, x 110 to 133 um, y 99.8 and 110.6 um), the field clocks of tracker
entries 8, 43, 48 and 50 to 57 (x 44 to 72 um), and a trunk of the register
tree at y 8 um::

    srcs: net:clknet_0_u_wb_buffer.g_done\[1\].done_clk_part3
    bbox = (113.4300, 110.5800) - (114.0000, 111.1500)
    srcs: net:clknet_0_u_tracker.g_entry\[48\].fields_clk
    bbox = (44.4600, 18.8100) - (45.0300, 19.3800)
    srcs: net:_004962_ net:_010037_ net:clknet_3_1_0_clk_home
    bbox = (99.1800, 7.9800) - (99.7500, 8.5500)

No edge was over by more than 2 tracks, and the two layers were used at 23%
and 19% over the die. Route-15, on the RTL of a163817, had needed 29 of its
30 iterations to end with none. Commit 6c33c28 keeps 0.15 of M5 and M6 back
in global routing in place of the platform's 0.25 (``flow/pre_grt.tcl``),
which the placement does not read, so only global routing ran again, from
the clock-tree database.

Second global routing
---------------------

The second try, at commit 6c33c28 in the same folder, ended its first
routing with no overflow after 22 congestion iterations::

    M5              902906        161137           17.85%             0 /  0 /  0
    M6              622319        114111           18.34%             0 /  0 /  0
    Total          4279031       1268586           29.65%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 911682 um

Its repair then met setup at the repair's margin but not hold::

    hold fix: 2497 buffers ahead of 1083 scan inputs
    final |       0 |     430 |      149 |      0 |    11 |    +0.1% |   45.836 | ... | u_tracker.read_cluster\[1\]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 1737 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -54.272 | -28424.307 | u_wb_buffer.g_wait[2].key_field[68]$_DFF_P_/SI
    final |       0 |     930 |            0 |    +1.4% | -22.113 |   -386.603 | u_wb_buffer.g_ingress[14].group_data[9]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Took 5408 seconds: repair_timing -setup_margin 45 -hold_margin 8 -repair_tns 100 -max_iterations 1500 -verbose
    [INFO FLW-0009] Clock clk_home slack 43.090

Route-15's repair of the RTL of a163817 began with 299 hold endpoints at
-13.9 ps and ended at its 8 ps margin with 317 buffers in 12 minutes, and
its scan rule added 1,118 buffers ahead of 963 scan inputs. Here the scan
rule added 2,497 ahead of 1,083, and 1,737 endpoints began at -54.3 ps. The
worst endpoint of each step of the repair was a data ingress register
(``u_wb_buffer.g_ingress[*]``), a search result register (``g_hit``) or a
wait-row key's scan input; the other endpoints were not listed. The clock-tree stage had already needed
4,706 hold buffers against route-14's 3,851. The cause is not known yet, and
whether the new M5 and M6 setting plays a part was not settled.

One reading was made after the stage, with a script of our own on both
global-routing databases (``load_design``, ``read_guides`` and
``estimate_parasitics -global_routing``, outside the flow's own set-up, so
its figures are not the flow's): at FF, 517 hold endpoints at or below zero
slack here, worst -48.7 ps and total -6,480.7 ps, against 173, -22.7 ps and
-891.9 ps on route-15's database. Of those endpoints 355 are scan inputs
(``SI``) here and 97 on route-15's. Here the worst path is a scan link in the
probe fan-out from a flop behind a slot's clock gate (clock at 116.8 ps) to
a flop of the register tree (179.4 ps)::

    u_probe_fanout.g_quadrant[2].g_slot[0].stored[10]$_DFF_P_ to u_probe_fanout.g_quadrant[2].read_pointer[1]$_SDFF_PP0_/SI
      97.7 ^ u_probe_fanout.g_quadrant[2].g_slot[0].u_slot_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
     176.0 ^ clkbuf_leaf_69_clk_home_regs_split1/Y (BUFx24_ASAP7_75t_SL)
     -46.8   slack (VIOLATED)

On route-15's database the worst path was a write-data pin of ``u_wb8``
(-22.7 ps). Both trees have the same three delay buffers at the root of the
register tree. The spread between the clock-gate branches and the register
tree at the routed stage is where the next reading should start. A side
run of global routing alone from the clock-tree database at both settings,
outside the flow's timing set-up, gave the same wire for 0.15 as the flow
(911,682 um) but timing figures that match neither run, and the 0.25 routing
kept its overflow, so it decides nothing.

Global routing with its repair took 2 h 35 min, 1 h 30 min of it in
``repair_timing``, against 68 minutes on route-15.

Picture
-------

``runs/pictures/route-18.png``: the database after global routing
(``flow/picture_run.tcl`` on ``5_1_grt.odb``), cells and macros, no wires.

Not done
--------

The run stopped after global routing, because detailed routing takes about
2 h 30 min here and would not end inside the working session. Nothing
later is known: no detailed routing, no timing ECO, no GDS and no sign-off
run of either level. The next step is to read the hold paths at the
ingress and search-result registers on ``5_1_grt.odb`` before detailed
routing, since the routed timing ECO would otherwise have to repair the
-22.1 ps left here.
