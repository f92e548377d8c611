Seventh pass: one full routing and a timing ECO with every other wire held
==========================================================================

``make grt`` and then ``make signoff_frozen`` at commit 0e3697d (ECO at 31790b0 the second time) from an empty
build folder, on a machine of route-05's kind (15 cores, 47 GB): 12 threads
up to global routing, 14 for detailed routing (``ROUTE_CORES``), with nothing
else running beside detailed routing. CI's test command ran beside the
placement. Every figure up to detailed routing is route-04's, so route-04's
placement picture (runs/pictures/units-route-04.png) is not made again; no
routed picture was made, since no ECO routing ended.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - change
     - cause and evidence
   * - the first detailed routing runs to its end
       (``FIRST_ROUTE_ITERATIONS = 64``)
     - route-06 (runs/route-06): a routing stopped early and a full re-route
       in the ECO do not fit in one session on this kind of machine
   * - the timing ECO routes only the nets it touched and their neighbours'
       nets, with every other wire held fixed (``ECO_ROUTE = held``,
       ``flow/held_wires.tcl``)
     - kept wires read as ``ROUTED`` stopped five ECO routings with
       ``DRT-1231`` on route-03 and route-04; a probe on the flow's ``gcd``
       showed that the router routes only the nets without a wire when every
       kept wire starts with a ``FIXED`` path (runs/route-06)
   * - ``scripts/check_held_wires.tcl`` with three bad cases, run by
       ``make signoff_frozen`` (``held-wires``, ``held-wires-case``) and by the
       kit-update ECO's checks (``eco-held-wires``)
     - the held wires must leave the stage entry for entry as they entered it
   * - detailed routing on 14 threads
     - it is the longest stage and nothing runs beside it

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures (route-05 in brackets)
   * - synthesis
     - 5 min
     - as route-04 and route-05
   * - floorplan and placement
     - 10 min
     - 
   * - clock tree and repair
     - 8 min
     - 5,613 buffers ahead of 3,959 scan inputs, 3,668 hold buffers (the same)
   * - global routing and repair
     - 28 min
     - no overflow, 844 buffers ahead of 784 scan inputs, 123 hold buffers,
       hold +8.0 ps (the same)
   * - detailed routing, 14 threads
     - 1 h 37 min
     - pin access 5 min 37 s; 23,059 violations after the first iteration
       (24 min), 2,817 after the second (34 min), then as route-05 to none
       after the eighth; 647,961 um of wire (the same); peak 35.6 GB
   * - timing ECO, hold margin 10 ps: extraction and edits
     - about 10 min
     - before: setup +17.3 ps at SS, hold -9.5 ps at FF (route-04: the same);
       1 clock leaf split, 4 slew buffers, 888 buffers ahead of 887 scan
       inputs, 349 hold buffers, 33 cells resized; 1,249 cells new, moved or
       resized, 2,497 nets touched and 16,725 nets of their neighbours
   * - its held routing, first attempt
     - 1 h 5 min (stopped)
     - 67,348 kept wires held in 9 s, 19,283 nets to route; 22,530
       violations after the first iteration (26 min), 1,245 after the second
       (32 min), then ``DRT-1231`` at the start of the third
   * - its second attempt
     - stopped by hand after about 12 minutes
     - see below
   * - timing ECO again, hold margin 8 ps (commit 31790b0): extraction and
       edits
     - about 10 min
     - the same extraction; 1 clock leaf split, 4 slew buffers, 194 buffers
       ahead of 193 scan inputs, 200 hold buffers (hold +8.0 ps estimated),
       33 cells resized (setup +62.8 ps estimated); 406 cells new, moved or
       resized, 820 nets touched and 5,837 nets of their neighbours
   * - its held routing, first attempt
     - about 12 min (stopped)
     - 79,065 kept wires held in 9 s, 6,723 nets to route; pin access 6 min,
       then ``DRT-1231`` at half of the first iteration, on
       ``u_tracker.g_entry\[3\].cluster_field\[1\]$_DFF_P_/SE``
   * - its second attempt
     - 20 min (stopped)
     - the flop's 4 nets routed again as well (6,727 nets); ``DRT-1231`` at
       the end of the first iteration on
       ``u_wb_buffer.g_slot\[36\].cluster_field\[3\]$_DFF_P_/SE``
   * - its third attempt
     - 41 min (stopped)
     - 6,731 nets; 12,901 violations after the first iteration (17 min), 496
       after the second, then ``DRT-1231`` on
       ``u_tracker.entry_forward_issued\[31\]$_SDFFE_PP0P_/SI``
   * - its fourth attempt
     - stopped by hand in pin access
     - the session's time for runs was out

Detailed routing on 14 threads gave the same violation counts and wire length
as route-04 and route-05 on 12, in 1 h 37 min against route-05's 3 h 38 min.
The router's processor time fell too (19 h 18 min against 36 h 20 min for the
whole stage), so most of the gain is the machine's, not the two threads'.

The held routing and DRT-1231
-----------------------------

With the hold margin of 10 ps the ECO buffered 887 scan inputs (route-04's
ECO, at 8 ps, buffered 6), so it touched 1,249 cells, and with the nets of
their neighbours 19,283 nets had to be routed, about a fifth of the block.
Its first two iterations took about as long as the full routing's. The third
stopped at once::

    [ERROR DRT-1231] Pin u_tracker.entry_forward_issued\[31\]$_SDFFE_PP0P_/SI does not have access point

In the edited database that pin's net (``_003396_``) had kept its wire, so it
was held, and nothing on it had changed; the flop's clock, ``QN`` and scan
enable nets were being routed again as neighbours' nets. So a held net can
still stop the router in a search-and-repair window, as kept ``ROUTED`` nets
did on route-03 and route-04: holding the wires keeps them in place but does
not by itself remove ``DRT-1231``. ``flow/eco_route.sh`` started a second
attempt with that flop's nets routed again; at about an hour an attempt, that
could not end in the session, so it was stopped, the hold margin went back to
8 ps (commit 31790b0) and the ECO ran again from its extraction.


The second ECO, at 8 ps, stopped in the same way after about 5 minutes of
routing, on the scan enable pin of ``u_tracker.g_entry[3].cluster_field[1]``,
the same pin that stopped route-04's first touched-nets routing. Its net
(``net14354``, 14 pins) had kept its wire. ``flow/eco_route.sh`` then routed
that flop's nets again, and the next attempts stopped on the scan enable pin
of ``u_wb_buffer.g_slot[36].cluster_field[3]``, the pin of route-04's second
attempt, and on the scan input of ``u_tracker.entry_forward_issued[31]``, the
pin that stopped the ECO at 10 ps. So the pins are the same from run to run
and from one routing mode to the other: holding the kept wires fixed changed
neither which pins lose their access nor how the retries go, one pin an
attempt. The held routing has not ended on this block, so
``scripts/check_held_wires.tcl`` and the release step's own comparison have
run only on the flow's ``gcd``.

Where the kept wires meet the two pins
--------------------------------------

Read from the edited database (``5_2_eco_edit.odb``) in a session of its
own: each pin's preferred access point as the database holds it, turned
through the flop's ``MX`` orientation, against the last point of the kept
wire on the pin (database units)::

    pin                                                     access point    kept wire ends at
    u_tracker.g_entry[3].cluster_field[1]$_DFF_P_/SE       (71829, 80307)  (71820, 80415)
    u_tracker.entry_forward_issued[31]$_SDFFE_PP0P_/SI     (116757, 53847) (116850, 53883)

Neither kept wire ends on the access point that the database holds for its
pin. In the router's source a search-and-repair window that holds part of a
net takes as that net's pins those on which its wire ends inside the window,
and stops with ``DRT-1231`` when none of a pin's access points lies there;
route-04 found that the ECO session's pin access gave the scan enable pin one
access point. That fits both stops: the wires were laid on access points of
the first routing's session, and the ECO's session, with new cells in the
rows, offers others. Holding the wire keeps it where it was and so cannot
help. It was not shown which access points the ECO session computed.

A fix at that cause would run the router's pin access in the ECO's session
and route again every net whose kept wire meets a pin away from all of that
pin's access points. The database interface of this OpenROAD gives Tcl and
Python only each pin's preferred access point (the lists of all of them come
back as objects that neither can read), and by that point alone 185,861 of
the 254,577 pin connections of the kept wires lie elsewhere, so the test
cannot be made from a script yet. It stays open.

Decision
--------

Routing every net again (``ECO_ROUTE = all``) is the one mode that has ended
on this block (route-03, route-04), and on this machine a full routing takes
about 1 h 40 min on 14 threads, so it fits in a session beside a first
routing that stops after its second iteration. The defaults go back to that
(``flow/config.mk``): ``ECO_ROUTE = all``, ``FIRST_ROUTE_ITERATIONS = 1``
(58 minutes of the first routing's 97 here), and a hold margin of 10 ps, the
one route-04's full re-route needed; with ``ECO_ROUTE = held`` the margin is
8 ps. The held mode, its check and its bad cases stay for the fix above.
Expected time of ``make signoff_frozen`` from an empty folder on this
machine: about 50 minutes to global routing, 1 hour of first routing, 10
minutes of extraction and edits, about 1 h 40 min of ECO routing, 10 minutes
of extraction, fill and GDS, then the sign-off run and checks, about 5 h 30
min in all.
