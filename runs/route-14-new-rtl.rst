Fourteenth pass: the RTL of a163817 stops at global routing
===========================================================

``make signoff`` in a fresh clone with an empty build folder, begun at 23:29
at commit a163817, the first layout of the RTL that mends the four port
faults and lifts the line rate of late lines (runs/rtl-03). During
synthesis the clone moved to e7a9062 (no place for the cut-spacing fix, the
testbench of the mends); no input of a stage that had run changed. Machine
of route-13's kind (15 cores, 47 GB; 12 threads). Bench runs at full width
ran beside synthesis and placement until 23:50.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures (RTL of aa33be5, route-05 and later, where known)
   * - synthesis
     - 11 min
     - 73,101 cells, 14,217 um2 with the macros (67,983 and 13,526 um2 from
       the same script at 8b403ea); 18,037 flops (17,134)
   * - floorplan, placement
     - 23 min
     - setup +26.6 ps at SS, hold -6.1 ps (flow estimate); 15,767 um2 of
       cells
   * - clock tree and repair
     - 16 min
     - 5,595 buffers ahead of 3,915 scan inputs, 3,851 hold buffers; the
       stock hold repair ended at its 8 ps margin
   * - global routing
     - 28 min, stopped
     - 907,360 um after 30 congestion iterations (818,187 um on route-13 after
       its repair), total overflow 6: ``GRT-0116``

The overflow sits in three places at the corners of two macros::

    M2 1 / M4 1 / M5 3 / M6 1, total 6
    (113.43, 48.45) horizontal, capacity 11, usage 13: top right corner of u_wb_buffer.u_wb3
    (111.15, 13.68) horizontal: below u_wb_buffer.u_wb3, the wait rows' clock gate roots
    (113.43, 67.26) vertical, capacity 9, usage 12: bottom left corner of u_tracker.u_payload

The payload macro's address and the buffer's drain decision are where the
RTL of a163817 adds logic (finish stamps, round-robin picks, the handed-slot
flags), and synthesis gave 5.1% more area with 903 more flops. For
comparison the RTL of 8b403ea was taken through the same flow to the clock
tree beside this run (3 threads, its own folder): setup +47.6 ps at
placement against +26.6 ps here, and at the tree 5,613 buffers ahead of
3,959 scan inputs and 3,668 hold buffers, so the hold buffers are not what
grew.

``make signoff`` went on to the ECO level after the frozen level failed, which
began the same global routing again; it was stopped at 00:49.
