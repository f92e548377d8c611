First pass through the clock tree and global routing
====================================================

Two builds ran with the flow of this commit's parents (clock tree of
cts-02 with a 50 ps trim floor, scan links buffered by rule before the capped
hold repair, clock nets on M5 and M6 with the double-width rule, M8 and M9 mesh
at 8 um):

* **first pass**: the RTL of commit 759bbea, ``make place`` and ``make final`` in
  ``build/hagfish_home`` on 8 threads, stopped in detailed routing;
* **freeze**: the frozen RTL of commit bd3cc4d, the same targets in
  ``build/freeze`` on 6 threads, stopped after global routing to leave the
  memory and cores to the first pass's detailed routing.

Both used the trial outline of 250 by 125 um. The machine ran both builds, the
testbench runs and a CI rehearsal at once, so the times below are long.

.. image:: pictures/cts-03.png
   :width: 640

(first pass, after the clock tree; cells only)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (759bbea)
     - freeze (bd3cc4d)
   * - cells at synthesis
     - 66,880
     - 67,541
   * - placed setup WNS at SS, ideal clocks
     - +0.2 ps
     - +33.6 ps
   * - gates delayed by the skew trim
     - 8, then 1
     - 38, then 4
   * - hold buffers at the tree: scan rule, repair
     - 3,912 on 2,876 links; 3,759
     - 4,113 on 3,058 links; 4,097
   * - setup WNS after the tree and repair
     - +0.2 ps
     - +5.7 ps
   * - global-route overflow, usage
     - 0, 25.0%
     - 0, 25.6%
   * - after global-route repair: setup WNS, hold buffers
     - +0.6 ps, 494
     - +0.02 ps, 683
   * - cell area after global routing (std cells, macros, taps)
     - 13,502 + 3,170 + 120 um2, 56.6% of the core
     - 13,657 + 3,170 + 120 um2, 57.2% of the core

Clock tree from ``scripts/check_clock_tree.tcl`` on the first pass's tree
database, clock wires estimated on M5::

    clock tree SS: insertion 304.1 ps (limit 350), skew 63.6 ps (limit 80), 17113 sinks, ... PASS
    clock tree TT: insertion 244.4 ps (limit 350), skew 48.0 ps (limit 80), 17113 sinks, ... PASS
    clock tree FF: insertion 214.2 ps (limit 350), skew 42.0 ps (limit 80), 17113 sinks, ... PASS

Global-route congestion of the first pass (``5_1_grt.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              676073        271644           40.18%             0 /  0 /  0
    M3              968426        409162           42.25%             0 /  0 /  0
    M4              746101        208039           27.88%             0 /  0 /  0
    M5              747005         79835           10.69%             0 /  0 /  0
    M6              509023         70679           13.89%             0 /  0 /  0
    M7              512606          1039            0.20%             0 /  0 /  0

M5 to M7 carry little. Signal routing could move up from M2 and M3 if detailed
routing struggles there.

Own checks on the first pass's tree netlist (``write_verilog`` of
``4_cts.odb``)::

    scan_shift: PASS, 16 chains, longest 1069        (9.8 min in Icarus)
    reset_x: PASS, 13 control outputs known from reset cycle 4 to 200 cycles after release
    vt share: ... 80592 cells, SLVT 9.8% (limit 32%) ... PASS

Observations
------------

* The tree meets its budgets at every corner before routing, with 64 ps of skew
  at SS against 80. Routing will move it.
* Setup has almost no margin at SS. The worst placed path of 759bbea runs from
  ``u_tracker.drain_space_seen`` through the payload read arbitration into the
  ``u_payload`` read address (rtl-02). The plan's 50 ps for the kit update is
  not there.
* Utilization is 56.6 to 57.2% after global routing, above the 53% target. The
  outline fixed at RTL freeze is derived from the freeze build's area (freeze-01).
* The flow's pin access took 14 to 21 minutes in each of global and detailed
  routing on the loaded machine.

Detailed routing
----------------

The first pass's detailed routing (``5_2_route``, 8 threads) spent 81 minutes on
its first iteration and ended it with 37,258 violations (``5_2_route.log``)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    251      0    219      0     74      0     18
    EOL                  0   1204      0    256      0    147      0     16      0     15      0
    Metal Spacing       43    619      0   1367      0    156      0    853      0    307      0
    Recheck             28   4829      0   3149      0    672      0    152      0     29      0
    Rect Only            0      0      0      0      0      0      0   9175      0    551      0
    Short                0   2709    114    716     26    191     38    259     15    182      0
    eolKeepOut           0   7038      0    910      0    722      0    112      0     74      0
    Total wire length = 595218 um.   Total number of vias = 909864.

Most kinds are the usual first-iteration ones on M2 and M3, which the later
iterations repair. The 9,175 ``Rect Only`` markers on M5 and 551 on M6 are not:
the technology LEF marks those layers ``RECTONLY``, and they sit where the clock
trunks run at double width under the non-default rule of ``flow/pre_grt.tcl``.
A wide wire that turns a corner is no longer a rectangle. The next pass keeps
double spacing on the trunks but drops the double width, unless the later
iterations of this run clear those markers.

The second iteration ran at about 10% in 10 minutes, which put the end of
detailed routing hours away, so the run was stopped there. Its database was
not written. The next pass starts from the global route with the trunks at
default width (commit after this record).

Not reached in this record: the end of detailed routing, GDS, the whole
sign-off run, the kit-update timing on a routed database.
