Fifth pass: rebuild from an empty build folder with the second timing ECO
=========================================================================

Route-04 (runs/route-04) ended its sign-off run on two items: slew on the
``test_mode`` net and one ``V1.S.2`` marker. The fix for the first is in the
timing ECO of commit 18b95ee, which lifts the test ports' case analysis for
its slew repair and raises the ECO's hold margin from 8 to 10 ps. The build
folder of route-04 was not kept, so this pass is ``make signoff_frozen`` at
commit 12bf106 from an empty build folder on a new machine of the same kind
(15 cores, 47 GB), on 12 threads. The testbench changes of commit 9718d40
were merged while the pass was in detailed routing. They touch no flow input.

The pass did not reach its timing ECO routing, fill or sign-off run in the
time it had. It decides three things: the flow repeats exactly from an empty
folder, detailed routing on this machine takes far longer than on route-04's,
and its routed database showed the cause of the hand-off model's miss.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures (route-04 in brackets)
   * - synthesis
     - 7 min
     - 67,972 cells, as route-04
   * - floorplan and placement
     - 15 min
     - setup +47.6 ps at SS with ideal clocks (+47.6), hold -5.1 ps (flow
       estimate)
   * - clock tree and repair
     - 10 min
     - 3,668 hold buffers (3,668)
   * - global routing and repair
     - 32 min
     - no overflow, 844 buffers ahead of 784 scan inputs (844, 784), 123 hold
       buffers (123), clock slack +45.437 ps (+45.4)
   * - detailed routing
     - 3 h 38 min
     - 23,059 violations after the first iteration, 2,817, 1,853, 17, 7, 7,
       and none after the seventh (the same); 647,961 um of wire (647,961)
   * - timing ECO
     - extraction and edits started, routing not reached
     - 

Every figure that both passes print is the same up to the end of detailed
routing, so the flow of commit 74d6612 with 12 threads gives the same
database from the same inputs on another machine. Route-04's record stands for
those stages.

Detailed routing took 3 h 38 min against route-04's 92 minutes, on the same
12 threads and with the same result. The router's own lines::

    [INFO DRT-0267] cpu time = 08:40:00, elapsed time = 00:46:28, memory = 28861.13 (MB), peak = 31382.67 (MB)
    [INFO DRT-0267] cpu time = 13:31:55, elapsed time = 01:14:47, memory = 29334.59 (MB), peak = 34143.22 (MB)
    [INFO DRT-0267] cpu time = 09:03:16, elapsed time = 00:54:12, memory = 29016.77 (MB), peak = 34143.22 (MB)
    [INFO DRT-0267] cpu time = 04:41:17, elapsed time = 00:26:04, memory = 28646.58 (MB), peak = 34143.22 (MB)
    [INFO DRT-0267] cpu time = 36:20:19, elapsed time = 03:25:14, memory = 28646.64 (MB), peak = 34143.22 (MB)

The router kept about 10.6 cores busy throughout, so the time went into its
own work and not into waiting; placement and global routing took about what
they took on route-04, so the new machine is slower at detailed routing
alone, though no run on either machine measured that directly. Beside it
ran, one after the other: a gate-level run of the testbench (about 20
minutes), the mutants (about 10) and CI's test command (24 minutes, with its
quick flow on up to 12 threads during the second iteration).
At that rate the timing ECO's full re-route, 1 h 46 min on route-04, would
not end before the session did, so neither the ECO's routing nor the sign-off
run of this pass has a result.

Hand-off model on the routed database
-------------------------------------

Route-04's SS timing model gave ``req_ready`` 5.5 ps less setup slack than
full timing. ``make handoff`` with ``HANDOFF_DB`` set to this pass's
``5_2_route.odb`` (the router's database, before the timing ECO) gave the same
-5.5 ps, and +4.3 ps of hold. The full path to ``req_ready`` arrives at
641.07 ps at SS; the model's table gives that at the 10 fF port load, and
646.5 ps at 12.0 fF, which is the port load plus the 2.02 fF that the model
puts on its ``req_ready`` pin. That capacitance is the wire from the port
buffer to the pin, already inside the arc, so a timer counts it twice. 86
outputs carry more than 1 fF, up to 9.2 fF on ``snp_prb3_data[68]``, none of
them among the ports that the check times. With 0 written for every output
pin and bus capacitance (``scripts/handoff_model.tcl``)::

    req     req_ready              output     356.9     356.6    -0.3     159.6     159.9    +0.3
    handoff: SS model against full timing, 18 ports, largest difference +0.6 ps, 0 over 5 ps, PASS

and ``make handoff_check_case`` still rejected the late model with an arc 60 ps
slow (-60.3 ps) and the early model with an arc 20 ps late (+20.3 ps). TT and
FF were not run.

Open after this pass
--------------------

* The second timing ECO (slew repair with the test ports free, hold margin 10
  ps) has not been routed, so whether it clears ``test_mode``'s slew and keeps
  hold at FF above zero is not known. A probe on route-04's database placed 2
  buffers on that net and gave 68 ps at SS in the placement estimate.
* ``V1.S.2`` has no fix. The router's V1 rule is a plain 18 nm cut spacing
  (technology LEF), and the deck wants 23 nm corner to corner between two V1
  cuts that both have a 5 nm M2 end-cap. The router cannot see that rule, so
  a marker can come back in any routing, and sign-off's deck reads a fifth of
  the die's windows.
* No ``make signoff`` has yet run from an empty build folder to its end.
* The hand-off model check times two ports of each kind per interface, so it
  did not see the outputs with the largest pin capacitance.
