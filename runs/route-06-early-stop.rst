Sixth pass: first detailed routing stopped early (not finished)
==============================================================

``make signoff_frozen`` at commit 3fa23de from an empty build folder, on 12
threads, on a machine of route-05's kind (15 cores, 47 GB). Commit 3fa23de
stopped the first detailed routing after its early iterations
(``FIRST_ROUTE_ITERATIONS = 1``), since with ``ECO_ROUTE = all`` the timing
ECO destroys every signal wire and routes the block again, so that the first
routing's database only feeds the ECO's extraction.

The session ended during the first routing's second iteration, and the build
folder did not survive it, so the pass has no routed database, no ECO and no
sign-off run. Its figures come from the flow's logs as read during the run.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figures (route-05 in brackets)
   * - synthesis to clock tree
     - about 45 minutes; the clock-tree stage's first step 643 s
   * - global routing and repair
     - 34 min; 844 buffers ahead of 784 scan inputs (844, 784), 123 hold
       buffers (123)
   * - detailed routing, pin access
     - 12 min 12 s
   * - detailed routing, first iteration
     - 23,059 violations (23,059) in 56 min 13 s (46 min 28 s), with CI's
       test command running beside it
   * - detailed routing, second iteration
     - running when the session ended

What it decided
---------------

* The router stops after the iteration that ``-droute_end_iter`` names and
  counts from 0, so ``FIRST_ROUTE_ITERATIONS = 1`` gives two iterations, on
  route-05 2 h 1 min of the stage's 3 h 38 min (commit 3f14e8a corrected the
  comment that said one).
* A first routing of about 2 hours and an ECO that routes the whole block
  again (about 3.5 hours on this machine, route-05's first routing) do not fit
  in one session with the stages before them and the sign-off run, and the
  build folder cannot be relied on across sessions. The next pass therefore
  routes the block once, in full, and has the ECO route only the nets it
  touched with every other wire held fixed (``ECO_ROUTE = held``,
  runs/route-07).
* CI's test command, from commit c2ec440, passed in 23 min 10 s beside the
  first iteration (over the 20 minutes aimed at), and from commit 905f33e in
  15 min beside synthesis and placement.

Held wires, tried on the flow's gcd
-----------------------------------

Two probes on the ``gcd`` design of the installed flow, before the next pass:

* In one session, after a full detailed routing, 10 buffers inserted and
  ``detailed_route`` called again re-routed 431 of the 443 nets (87 s against
  108 s for the first routing): the router of this OpenROAD takes every wire it
  reads as ``ROUTED`` as its own to rip up.
* With each kept wire marked ``FIXED`` the router routed only the nets
  without a wire. ``flow/held_wires.tcl`` does this by putting a ``FIXED``
  path of one point in front of each kept wire, which draws nothing, and
  putting the saved wire back after the routing. On ``gcd``, with the wires of
  5 cells' 17 nets destroyed: 414 kept wires held, the 17 nets routed (43
  markers after the first iteration, 0 after the fourth, 25 s),
  ``scripts/check_held_wires.tcl`` passed and failed on each of its three bad
  cases (a kept wire lost, one with the ``FIXED`` path left in front, a routed
  net without its wire). With one cell named as after ``DRT-1231``, its 2
  nets were routed again as well and the check, given their names, passed.
