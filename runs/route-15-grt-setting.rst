Fifteenth pass: route-14 continued with more global-routing capacity on M2 and M3
================================================================================

Route-14's global routing of the RTL of a163817 stopped with an overflow of 6
at the corners of two macros. Two trials ran side by side from its
clock-tree database, each in a copy of its folder at commit e7a9062 with 6
threads:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - A
     - 60 congestion iterations in place of 30, layer adjustments as before
     - the same course as route-14 to iteration 30 (1,319, 417, 10, 6 regions
       at 5, 10, 15 and 20), still running at iteration 42; stopped once B
       had passed
   * - B
     - M2 0.45 and M3 0.35 kept back in place of 0.5 and 0.4
       (``flow/pre_grt.tcl``), 30 iterations
     - 1,261, 386, 14 and 2 regions at 5, 10, 15 and 20; after 29 iterations
       the router took the double spacing off one clock trunk
       (``GRT-0273``, ``clknet_0_u_tracker.g_entry[11].fields_clk``) and
       ended with no overflow, 885,527 um

B's setting went into commit 5959524. Its repair after global routing::

    hold fix: 1118 buffers ahead of 963 scan inputs
    final |       0 |     259 |      101 |      0 |    18 |    +0.1% |   45.283 | ... | u_tracker.read_retried$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 317 hold buffers.

that is setup at the repair's 45 ps margin and hold at its 8 ps margin on
the flow's estimate (route-13: clock slack +45.4 ps, 123 hold buffers on
route-05). Global routing with its repair took 68 minutes on 6 threads.

``make signoff`` then went on from B's global route in the same folder,
with the clone moved to fdfe611 (every file of the stages before dated as
they were; only documents and records changed), from 02:18 with 14 threads
for detailed routing. A CI run at low priority ran beside it from 02:18 to
02:54.

Detailed routing on 14 threads, violations after each iteration::

    [INFO DRT-0199]   Number of violations = 24226.   (0th, 02:55; route-13: 23,059)
    [INFO DRT-0199]   Number of violations = 2894.    (1st, 03:43; route-13: 2,817)

994,767 vias after the first pass, and a peak of 34.9 GB so far. The first
iteration took about 37 minutes and the second about 48, longer than on
route-13, with the CI run beside it for part of that time. The run was in
the third iteration when this record was written, so nothing later is
known: no timing ECO, no GDS, no sign-off run of either level.
