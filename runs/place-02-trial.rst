Trial placement at 800 MHz
==========================

This is the placement of the trial netlist: commit aa21331, ``make place`` on 8
threads from a clean checkout, flat synthesis, the 250 by 125 um outline of the
plan, 16 scan chains stitched after global placement, and repair at the end of
placement. Timing is from the placement check hook (``flow/place_check.tcl``),
with ``estimate_parasitics -placement``, the project SDC and ideal clocks.

.. image:: pictures/place-02.png
   :width: 640

Lines from the run::

    62623 1.28E+04 cells                          (synth_stat.txt)
    Design area 14713 um^2 50% utilization.       (3_5_place_dp.log)
    Placed timing slow: setup WNS 40.6 ps TNS 0.0 ps, hold WNS 6.9 ps
    Placed timing fast: setup WNS 332.1 ps TNS 0.0 ps, hold WNS -11.3 ps
    PASS  scan-chains  16 chains of 1006 to 1007 flops, all 16102 scan flops
    PASS  sdc          20 of 20 items passed      (signoff --early)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis, with macros
     - 62,623, 12,815 um2
   * - placed standard cells, taps, macros
     - 66,081, 4,101, 11
   * - utilization of the core
     - 49.6%
   * - SLVT share of cells
     - 8.5%
   * - setup WNS and TNS at SS
     - +40.6 ps, 0
   * - hold WNS at FF (before the tree)
     - -11.3 ps
   * - worst path
     - ``u_wb_buffer.g_hit[1].group_data[27]`` to ``u_wb_buffer.slot_valid[104]``

Setup at SS is met at placement, inside the plan's aim of no worse than about
-60 ps, but the search-result group keeps only about 41 ps of the 50 ps margin
the plan reserves for the kit update (see :doc:`place-01-long-paths`).

Hold is not judged here. With ideal clocks the fast corner misses by 11 ps, and
a trial of the clock tree on an earlier stub showed 3,896 hold misses of up to
102 ps on the ``dat_in`` capture flops once the port budgets follow the tree.
The data ports have a minimum input delay of zero against the mean clock
arrival, so each of the 1,285 south ports will need hold buffering or a deeper
input stage. That is the first item for the clock-tree run.

The 294 clock gates (``ICGx2``) were read in OpenSTA on the placed database
with ``report_net``: their sink pin loads run from 2.8 to 39.3 fF, median
21.7 fF, against the plan's gate load of about 60 fF. Wire capacitance was not
annotated in that session, so the wire share of each gate's load is not
counted yet and is checked after the clock tree.

Two placements of identical inputs gave +33.1 ps and +40.6 ps, so figures here
carry a few picoseconds of run-to-run spread. The ``scan_en`` net gets a tree of
about 1,580 buffers after stitching, since the functional mode holds it
constant and nothing else buffers it. The utilization of 49.6% is before the
clock tree, hold buffers and routing, so the outline stays open until RTL
freeze.
