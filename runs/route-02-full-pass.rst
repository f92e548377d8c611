Second full pass: frozen RTL on the fixed outline, to GDS and sign-off
=====================================================================

The frozen RTL (bd3cc4d, 67,541 cells at synthesis) was built from a clean
build folder with the flow of commit 2cbddb6 on 12 threads (``make place``,
``cts``, ``grt``, ``route``, ``final``), then ``make signoff``. Against the
first pass (route-01) three things changed:

* the fixed outline of 259.2 by 129.6 um (core 254.88 by 125.28 um);
* the clock trunks keep double spacing on M5 and M6 at default width;
* global routing has less capacity on M2 (0.5) and M3 (0.4), where the first
  pass's routing markers sat, so longer connections move up to M4 to M7.

.. image:: pictures/route-02.png
   :width: 640

(final database before the ECO; cells and macros)

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 4 min 9 s
     - 67,541 cells, 13,505 um2
   * - floorplan and placement
     - 11 min 12 s
     - setup +39.6 ps at SS with ideal clocks; 49.2% after global placement
   * - clock tree and repair
     - 6 min 55 s
     - 306 gates sized, 11 gates delayed by the skew trim, 4,471 scan-link
       buffers on 3,093 links, 4,305 hold buffers; setup +12.9 ps
   * - global routing and repair
     - 27 min 47 s
     - no overflow after 20 extra iterations; setup -89.3 ps before repair,
       +0.9 ps after; 1,597 hold buffers, hold +5.0 ps (flow estimate)
   * - detailed routing
     - 108 min 41 s
     - 22,946 violations after the first iteration, none after the seventh;
       no Rect Only marker; 608,737 um of wire
   * - fill, final report, GDS
     - 4 min 56 s
     -

Global-route usage (``5_1_grt.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              490731        212684           43.34%             0 /  0 /  0
    M3              804070        364284           45.31%             0 /  0 /  0
    M4              808176        259148           32.07%             0 /  0 /  0
    M5              806846        141027           17.48%             0 /  0 /  0
    M6              546781         90484           16.55%             0 /  0 /  0
    M7              549743          6357            1.16%             0 /  0 /  0

Detailed routing (``5_2_route.log``)::

    [INFO DRT-0199]   Number of violations = 22946.    (iteration 0, 27 min)
    [INFO DRT-0199]   Number of violations = 2767.     (iteration 1, 38 min)
    [INFO DRT-0199]   Number of violations = 1869.     (iteration 2)
    [INFO DRT-0199]   Number of violations = 21.       (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.        (iteration 6, stubborn tiles)

Against the first pass, whose first iteration took 81 minutes on a loaded
machine and left 37,258 markers, 9,725 of them Rect Only, the first iteration
took 27 minutes and left 22,946, with none on the RECTONLY layers.

Own checks on the tree database (placement estimate of the clock wires)::

    clock tree SS: insertion 311.2 ps (limit 350), skew 67.2 ps (limit 80), 17114 sinks, ... PASS
    clock tree TT: insertion 253.2 ps (limit 350), skew 54.1 ps (limit 80), 17114 sinks, ... PASS
    clock tree FF: insertion 228.3 ps (limit 350), skew 52.6 ps (limit 80), 17114 sinks, ... PASS

and on the global-route database: utilization 53.5% of the 31,931 um2 core, SLVT
10.7% of 84,322 cells.

First sign-off run
------------------

``make signoff`` on the routed database before the ECO took 40 min 25 s; the
whole ``signoff run`` ran beside the own checks. Its verdict was SIGNOFF FAIL,
mostly for rows of the pending list under which nothing failed any more (grid,
routing, power, IR drop, DRC, LVS, equivalence, crossings, the gate-level
bench, placement and macros now pass; antennas are not judged, because the kit
has no antenna rules). What failed on the design:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, setup func SS
     - -6.6 ps, 2 endpoints (``u_tracker.entry_need_line[0]`` to the payload read address)
   * - slack, hold func and shift FF
     - -1.9 ps, 5 endpoints (scan links in the buffer)
   * - electrical, slew SS
     - 9 pins over 0.32 ns, worst 0.345 ns
   * - electrical, port buffers
     - 10 ``scan_out`` ports driven by a flop that also drives logic
   * - clocks, slew TT
     - 15 of 17,093 clock pins over 60 ps, worst 90.7 ps
   * - structure
     - 119 constant outputs and 203 unread inputs not listed
   * - rtl
     - 4,006 points differ, 222 unmatched, 646 undecided
   * - bump feed points (own)
     - the committed points were those of the trial outline

Figures of that run: IR drop 2.09% (limit 2.5%) at the committed feed points,
power 76.4 mW (53.8 mW of it in the macros, an estimate from their Liberty and
the locked 2.5 mW),
DRC 0 judged markers, utilization 53.5%, clock latency 337 ps and skew 62.9 ps
at SS on extracted parasitics.

Causes and fixes:

* Timing: the flow's estimate after global-route repair read +0.9 ps setup and
  +5.0 ps hold. The timing ECO (``flow/eco.tcl``) now runs as a stage between
  detailed routing and fill: it extracts, reads the SPEF once for each corner,
  buffers the ``scan_out`` ports, repairs slew, then hold with 2 ps of margin
  and setup with 2 ps, legalises only new and resized cells, and routes the
  touched nets again. Its extraction gave exactly sign-off's -6.6 and -1.9 ps.
* Port buffers: the chains are stitched after the flow buffers its ports, so a
  ``scan_out`` port shares the last flop's net with logic. The ECO buffers them.
* Structure: the constant and unread bits are fields that the interface
  defines as zero, ignored, or fixed by the port (the probe's quadrant bits and
  entry bit 6, status bit 2 of the completion). They are listed under
  ``[[allow]]`` with those reasons; ``--only structure`` then passed.
* Clock slew: the leaf net behind the slot-31 header gate of the buffer drives
  13 flops spread over 36 by 33 um from one ``BUFx12f``. Not fixed in this
  pass.
* rtl: registers of arrays such as ``u_tracker.g_record[0].restart_group`` and
  ``u_tracker.entry_count`` do not match by name between the RTL and the final
  netlist (``only in the final netlist: u_tracker.entry_count[0][10]``), so
  their next states meet free inputs. The synthesis netlist and the final
  netlist are equivalent, and the gate-level bench passes all twelve runs. Not
  fixed in this pass; the synthesis script does not keep flop names.
* The bump feed points were generated again from the new grid (21 VDD and
  18 VSS bumps).

Two own scripts were wrong and were fixed before the second run: the kit-update
timing and the ECO extracted parasitics without reading them into the timer
(they now write a SPEF and read it), and the floorplan check could not read a
routed database (it now reads every wire; ``tests/cases/make_wire_case.tcl``
adds a wire on M8, on which it fails).

Second sign-off run
-------------------

With the port bits listed, the feed points of the new grid and the pending list
brought up to date (commit e824fc8), ``make signoff`` ran again on the same
database in 39 min 38 s. The whole run was recorded into ``runs/signoff.csv``::

    OPEN  electrical   8 of 13 items passed, 308 s
    OPEN  slack        39 of 42 items passed, 326 s
    PASS  drc          3 of 3 items passed, 1021 s
    PASS  ir           2 of 2 items passed, 1041 s
    OPEN  clocks       8 of 10 items passed, 1752 s
    OPEN  rtl          3 of 6 items passed, 2354 s
    SIGNOFF OPEN hagfish_home (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, hold
     - -6.6 ps (SS), -1.9 ps (FF)
   * - clock latency, skew, slew
     - 337 ps, 62.9 ps at SS; 90.7 ps slew at TT (limit 60)
   * - IR drop
     - 1.81% (12.6 mV) at 21 VDD and 18 VSS bumps; 2.09% at the trial outline's points in the first run
   * - power
     - 76.4 mW, 53.8 mW of it in the macros
   * - DRC
     - 0 judged markers; 56,568 in 16 rules that stock blocks break too
   * - utilization
     - 53.5%

Own checks of the same ``make signoff``, all passing, each bad case failing::

    clock tree SS: insertion 297.3 ps (limit 350), skew 77.0 ps (limit 80), 17114 sinks, ... PASS
    clock tree TT: insertion 241.5 ps (limit 350), skew 63.4 ps (limit 80), 17114 sinks, ... PASS
    clock tree FF: insertion 213.2 ps (limit 350), skew 57.3 ps (limit 80), 17114 sinks, ... PASS
    scan_shift: PASS, 16 chains, longest 1069
    reset_x: PASS, 13 control outputs known from reset cycle 4 to 200 cycles after release
    vt share: ... 84322 cells, SLVT 10.7% (limit 32%), ... PASS
    reset_x: FAIL, 204 unknown samples          (case: cpl_valid floating)
    vt share: ... SLVT 46.4% (limit 32%), ... FAIL   (case)
    scan_shift: FAIL, 1 errors                  (case: a scan input tied low)

The own clock check extracts the routed clock nets; its skew at SS (77.0 ps)
is close to the 80 ps limit. The utilization case (3,000 um2 of added buffers)
was added after this run and was run by hand on its final database::

    FAIL  utilisation        62.9% of the 31931 um2 core, target 53% within 5 points

Kit update
----------

``scripts/kit_update_timing.tcl`` on the routed database before the ECO,
extracted with the updated kit's capacitance::

    kit update timing: setup WNS -40.8 ps, TNS -2109.9 ps at SS, 2 banned cells swapped to LVT, parasitics extracted

Against sign-off's -6.6 ps on the kit as installed, the update costs 34.2 ps,
the same as the placement estimate of kit-01. The design keeps no setup
margin, so the 50 ps of design review D12 is not held. The worst paths are the
payload read address from the tracker (-40.8 ps) and the buffer's hit data
into the forward queue (-32.1 ps).

Timing ECO
----------

``flow/eco.tcl`` ran once, on a copy of the build folder, from the detailed
router's database::

    eco before slow: setup WNS -6.6 ps TNS -7.6 ps, hold WNS 1.9 ps
    eco before fast: setup WNS 330.2 ps TNS 0.0 ps, hold WNS -1.9 ps
    eco: 12 scan outputs buffered
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0032] Inserted 23 hold buffers.
    [INFO RSZ-0094] Found 6 endpoints with setup violations.
    eco: 84319 cells held, 120 nets to route again

Its extraction, read once for each corner, gave exactly sign-off's setup and
hold. Its detailed routing then read every guide of the design and routed all
nets again over their existing wires::

    [INFO DRT-0157] Number of guides:     890766
        Completing 30% with 1080400 violations.
        elapsed time = 00:10:06, memory = 37519.98 (MB).

It was stopped there, before it wrote a database. A probe then ran the same
``detailed_route`` on the unmodified routed database, without the ECO's edits
and its incremental global routing::

    [INFO DRT-0157] Number of guides:     890570
        Completing 30% with 0 violations.
        elapsed time = 00:06:55, memory = 31065.48 (MB).

So the router keeps existing wires that lie in their guides. The ECO's markers
most likely come from its incremental global routing in a fresh session,
giving new guides to far more nets than the 120 it touched; that was not
measured. The probe was
stopped at 30%. An earlier start, beside the
first sign-off run, had been stopped at 10% of the same iteration because the
machine was running short of memory (27 GB for the router). So no routed ECO exists,
and ``make eco`` stays outside the chain that ``make signoff`` rebuilds. Left
for the next pass: an ECO whose global routing gives guides to the touched
nets only, and a fix for the clock slew.
