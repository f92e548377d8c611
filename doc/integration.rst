Integration notes
=================

``hagfish_home`` is placed once per directory bank, between the directory on its
west side, the mesh stop on its north side and the memory side of the slice on
its south side. These notes list what the chip and the neighbours must provide.
Port behaviour is specified in :doc:`interface`, and sizes and budgets in
:doc:`specification`.

Port timing
-----------

Every port is timed against a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load. The
port budgets of :doc:`specification`, section Timing budgets, are the delays
outside the block, counted from the mean clock arrival at home's registers. A
neighbour meets them from its own registers when its clock arrives at the same
time, so no port needs a skew adjustment.

The neighbours must therefore be built to home's insertion delay. Home's limit
is 350 ps at SS, and its tree is planned at about 285 ps. The mean insertion
measured at each corner is handed off with the database, and the directory and
mesh-stop neighbours take that figure as their own target.

``rst_home_n`` is asserted asynchronously and has no timing budget. Its release
is synchronised inside home. The chip must keep ``clk_home`` running while
``rst_home_n`` is low, for at least 2 rising edges. ``home_drained`` is not
synchronised inside home. It must be synchronous to ``clk_home``, and it has the
west port budget of ``home_up``.

Supply
------

The block's supply pins are its M9 straps. The chip's bumps land on them at a
pitch of 40 um in both directions for each net, the VSS array offset by 20 um in
x from the VDD array. On the 259.2 by 129.6 um outline that is 21 bumps for VDD,
at x = 15, 55, ... 255 um, and 18 for VSS, at x = 35, 75, ... 235 um, each at
y = 22.5, 62.5 and 102.5 um. The VDD pads at x = 255 um reach 3.8 um past the
east edge and feed only the straps inside it. Each bump sits on a 16 um pad and feeds the
M9 straps of its own net under that pad, two straps at their 8 um pitch.

Home's IR analysis feeds each net at those points only, with the bumps taken as
ideal. The block's limit of 2.5% of the supply per rail is the drop from a bump
to the worst cell. The drop in the package, the bumps and any redistribution
layer above M9 adds to it, so the chip must hold its own share to its total
limit less 2.5%. No bump over the south band may be left out, because that band
carries the most current.

What the neighbours must guarantee
----------------------------------

Directory:

* Results reach home in lookup order. The directory removes the owner when it
  looks up an ``EVICT``, so every request that still names that owner is taken by
  home before the ``EVICT``.
* A read (``READ_SHARED``, ``READ_UNIQUE``) never names the requester's own
  cluster as owner. Under the hold rule below that cluster would hold its own
  forward, and the read would time out. An ``UPGRADE`` may name its requester as
  owner, and home then only invalidates the others.
* An ``UPGRADE`` carries the sharers and owner that the directory holds at its
  lookup, like any request. Home serves an ``UPGRADE`` whose requester is neither
  a listed sharer nor the owner exactly as a ``READ_UNIQUE`` (:doc:`interface`,
  section Reads and upgrades), so a stale ``UPGRADE`` still brings the line and
  the directory need not turn it into a ``READ_UNIQUE``.
* A ``READ_SHARED`` leaves the owner as owner.
* A ``READ_SHARED`` carries an empty sharer vector when the sharers may keep the
  line, because home invalidates every sharer it is given.
* ``CONFIG`` limits do not exceed the buffers of the neighbour that returns the
  credits.

Clusters, through the mesh stop:

* A cluster has at most two evictions to one home slice outstanding, from its
  ``EVICT`` to its ``WB_DONE``. With 64 clusters that is at most 128 lines, so an
  arriving line always finds a slot. A cluster makes no new request for a line
  while its ``EVICT`` of that line waits for ``WB_DONE``.
* A cluster holds a forward only while it has a read or upgrade outstanding for
  that line and holds the line invalid or shared, until both its data and its
  completion have arrived. Ownership can pass to a requester whose data is still
  in flight, and this rule keeps the next forward behind that data.
* A cluster answers every ``INV`` at once, and answers a forward at once from an
  owned or modified copy, or with ``FWD_EVICTED`` while its ``EVICT`` of that
  line is outstanding. Holding either of these deadlocks the line, as the
  message model shows.
* An owner that answers ``FWD_SHARED`` with ``FWD_DONE`` sends the line to the
  requester, keeps its copy and stays owner.
* A ``READ_SHARED`` that was invalidated while outstanding uses its data once
  and keeps no copy. An ``UPGRADE`` that answered a forward while outstanding
  ends in the state the forward left it in. An ``UPGRADE`` whose completion names
  a data source other than none takes the line as a ``READ_UNIQUE`` would.
* Every probe gets exactly one response with the probe's home entry: ``INV_ACK``
  for ``INV``, and ``FWD_DONE`` or ``FWD_EVICTED`` for a forward. Kind 3 is never
  sent.

Credits:

* The mesh stop sends responses only against the credits home has granted on
  each ``snp_rsp{q}_credit``, 8 per port. Home never stalls a response port.
* The memory side sends lines only against the data credits home has granted,
  at most 8 outstanding.
* Every neighbour returns each egress credit of home once it has taken the
  transfer out of its buffer, without waiting for anything from home. A
  ``CONFIG`` waits for the completion and data credits, and for the probe
  credits of every quadrant it leaves enabled, so a credit held back there stops
  the ``CONFIG`` and every request behind it. The probe credits of a quadrant
  that the ``CONFIG`` disables are not waited for.
* Before a ``CONFIG`` enables a quadrant again, the chip must empty that
  quadrant's mesh stop of home's probes and return or drop every credit for
  them. Home ignores credit pulses on a disabled quadrant's port and sets its
  counter to the full limit when the quadrant is enabled, so a credit returned
  after that ``CONFIG`` would be counted twice.

Memory side:

* A completion with source memory is the request for that memory read. The
  memory side must serve it after every drain of that line that left
  ``dat_out`` before the completion left ``cpl``.
* The memory side writes a ``DRAIN_DIRTY`` line into memory and drops a
  ``DRAIN_CLEAN`` line. A clean line is either the copy that memory already
  holds or one whose ownership a unique forward from the buffer has passed to
  another cluster, which writes it back itself.
* Forward-class and drain-class lines use separate credits, and forwards must
  not wait behind drains in the neighbour's buffers.

Reset:

* While ``home_up`` is low, every neighbour drops the transfers it holds to and
  from home, sends none, clears the credits it holds towards home and returns no
  credit to home, as in :doc:`interface`, section Reset and home_up.
* The chip's reset sequence holds ``home_drained`` low until every probe that
  home sent before its reset has been answered or dropped, and no transfer to or
  from home is left in the mesh or the clusters. The mesh stop drops those late
  responses, since ``home_up`` is low. Home does not raise ``home_up`` before
  ``home_drained`` is high, so a late response never meets a new request that
  reuses its entry.
* Because ``rst_home_n`` falls at any time, ``home_up`` and home's valid, ready
  and credit outputs fall asynchronously to ``clk_home``. Each neighbour takes
  the fall of ``home_up`` through a two-flop synchroniser and starts its flush
  from that copy, which drops whatever it took from home's outputs around the
  fall. The rise of ``home_up`` is synchronous.
* A reset of home alone loses the transactions in flight, the buffered lines and
  the configuration. The chip's reset sequence must bring the directory and the
  clusters back into step for those lines, and send the ``CONFIG`` again if it had
  changed the reset values.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock and use
   * - functional
     - 0
     - 0
     - 1.25 ns; both test inputs must be held low
   * - scan shift
     - 1
     - 1
     - 10 ns, 100 MHz; every clock gate is open
   * - capture
     - 1
     - 0
     - one pulse at the tester's rate, within the functional timing

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` on the east edge, about
1,060 flops each, and are stitched after placement, so their order is in the
netlist handed off and not in the RTL. In ``test_mode`` the reset synchroniser is
bypassed and ``rst_home_n`` drives the reset directly, so the tester controls it.
The two synchroniser flops are not on a chain. The macros are not scanned. The
scan ports are timed in both modes with 40% of the period outside the block,
500 ps in functional mode and 4 ns in shift mode.

Hand-off views
--------------

The chip gets the views below of the routed block. They are built from the
routed database by ``make handoff`` into ``build/handoff/base``, and none of
them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file
     - contents
   * - layout
     - ``hagfish_home.gds``
     - the flow's final GDS, unchanged
   * - abstract
     - ``hagfish_home.lef``
     - outline 259.2 by 129.6 um, every signal pin at its edge and layer, one
       obstruction over the whole block on each occupied layer, and the
       supply pins ``VDD`` and ``VSS``
   * - netlist
     - ``hagfish_home.v``
     - logic, clock tree and scan chains, without fill, decap and tap cells
   * - netlist with supplies
     - ``hagfish_home_pg.v``
     - every cell with its supply pins, for LVS
   * - parasitics
     - ``hagfish_home_SS.spef``, ``_TT``, ``_FF``
     - extracted with the kit's rules and the kit's via resistances
   * - timing models
     - ``hagfish_home_SS.lib``, ``_TT``, ``_FF``
     - setup and hold checks of every input, late clock-to-output of every
       output, in functional mode; output pins carry no capacitance
   * - early timing models
     - ``hagfish_home_SS_early.lib``, ``_TT``, ``_FF``
     - the same model with the early clock-to-output of every output, for hold
   * - constraints
     - ``hagfish_home_func.sdc``, ``hagfish_home_shift.sdc``
     - the committed constraints as read, one file for each mode

The abstract's pins are those of the layout: 2,143 signal pins on M3 and M5
(north and south edges) and on M4 and M6 (east and west edges), and the supply
pins on the M9 straps only (31 shapes for ``VDD``, 32 for ``VSS``). The M8 straps
are not pins and lie under the M8 obstruction. The abstract is read back after
it is written, and the build fails unless every port has a pin on the outline
and every supply pin is on M8 or M9.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
extraction. They match sign-off's own extraction line for line.

Each timing model is written in a session with its corner alone, because with
several corners loaded every model would get the slow clock-to-output. The
models are written from the functional constraints without
``set_driving_cell``, since the driver of ``clk_home`` would otherwise be
counted into every arc. The timer leaves port delays, loads, derates and the
clock uncertainty out of a model, so the top must apply its own derates and
uncertainty to the block's arcs.

The timer writes one clock-to-output delay for each output, the late one. In
the same session we therefore record each output's early and late arrival from
the edge at ``clk_home``, rising and falling, timed as the model is timed
(without derates and port loads). The early model is a copy of the late one in
which the delay tables of each output's clock-to-output arcs are moved by its
early arrival less its late arrival. Its transition tables and input checks
are those of the late model, and its library name ends in ``_early``. On
route-12's frozen database the 1,002 outputs with an arc are moved by 14.6 to
306.4 ps at SS, 11.0 to 222.2 ps at TT and 8.8 to 175.2 ps at FF, and
outputs tied to a constant have no arc in either model.
The top reads the late model for setup and the early one for hold, at each
corner::

    read_liberty -max hagfish_home_SS.lib
    read_liberty -min hagfish_home_SS_early.lib

In OpenSTA we read the late model first, so that the block's instance links
to it.

The constraint files are written by the timer after it has read the committed
constraints with all three corners loaded. They source no tool file, and each
port budget names its reference register, the one nearest the mean clock
arrival at every corner. Each file is read back into sta on the plain netlist,
and the build fails on any warning.

A second database, such as the kit-update ECO, is built into a folder of its
own by naming it and its kit::

    make handoff HANDOFF_LEVEL=eco HANDOFF_DB=... HANDOFF_NETLIST=... HANDOFF_GDS=... KIT=...

Model check
~~~~~~~~~~~

Each model is checked against the full timing at its corner. For each of the
interfaces ``req``, ``cpl``, ``snp_prb``, ``snp_rsp`` and ``dat`` we take the two
inputs and the two outputs with the least setup slack on the full netlist
(``req`` has one output). Their setup and hold slacks are timed on the full
netlist with its extracted parasitics, and again on a wrapper netlist that
instances the model and nothing else, with the late model read for setup and
the early one for hold. Both sides read the same constraints: the functional
file without driving cells and derates, with each port delay counted from
``clk_home`` and moved by the reference register's clock arrival at that
corner (267 ps at SS).

Both sides are timed by the same timer on the same parasitics, so the model
can differ only through its own tables, such as the output load interpolated
between characterised points. The check therefore fails above 5 ps, which is
well below the 40 ps setup uncertainty and below any gate delay.

We ran ``make handoff HANDOFF_LEVEL=route02`` on the routed database of the
second full pass (flow of commit 2cbddb6, database of 20 December, 13:00),
with the scripts on top of commit a7167bd. The late models are byte for byte
those of the earlier run with the scripts of commit 9626deb. The differences
are model slack less full slack, in ps, the largest of each kind over the
checked ports. The last column is output hold on the late model alone, from
that earlier run:

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 16 20 24

   * - corner
     - input setup
     - input hold
     - output setup
     - output hold
     - output hold, late model
   * - SS
     - 0.0
     - 0.0
     - -0.5 to -3.5
     - +0.5 to +2.9
     - +20.2 to +281.4
   * - TT
     - 0.0
     - 0.0
     - -0.3 to -2.4
     - +0.4 to +2.0
     - +15.2 to +199.8
   * - FF
     - 0.0
     - 0.0
     - -0.2 to -1.7
     - +0.2 to +1.7
     - +12.5 to +151.3

Every row passes at every corner. On the late model alone the check failed
on all nine outputs at every corner, because it overstated each output's hold
slack by the spread between its fastest and slowest paths (281 ps at SS on
``snp_prb3_valid``).

The timer gives each output pin of a model the capacitance of the wire from
its port buffer to the pin, which its clock-to-output tables already hold, so
a timer at the top counts that wire twice. The late model was therefore late
by the wire's share: ``req_ready`` read -3.5 ps and +2.8 ps at SS on
route-02, -5.5 ps of setup on route-04, and -5.5 ps and +4.3 ps on route-05's
routed database (2.0 fF), pessimistic for setup and optimistic for hold. The pins
that the check does not time carry up to 9.2 fF (``snp_prb3_data[68]``), and
86 outputs carry more than 1 fF. ``scripts/handoff_model.tcl`` now writes 0
for the capacitance of every output pin and bus. On route-05's routed
database before its timing ECO (``make handoff`` with ``HANDOFF_DB`` set to
``5_2_route.odb``), the SS check then read::

    req     req_ready              output     356.9     356.6    -0.3     159.6     159.9    +0.3
    handoff: SS model against full timing, 18 ports, largest difference +0.6 ps, 0 over 5 ps, PASS

against -5.5 ps before the change, and both bad models below still failed.
On route-12's frozen database all three corners ran with the change, the
largest differences +0.5 ps at SS, +0.4 ps at TT and -0.3 ps at FF. Note that the early tables are the
late ones moved by a constant, so each spread is taken at the block's own pin
load and applied at every load of the table.

The check was seen to fail on two bad models. ``make handoff_check_case``
makes the SS clock-to-output of ``req_ready`` 60 ps slower in the late model,
and then 20 ps later in the early model, each time with the other model left
as built. The rows then read::

    req     req_ready              output     321.3     257.8   -63.5     147.8     150.6    +2.8
    req     req_ready              output     321.3     317.8    -3.5     147.8     170.6   +22.8

Each bad arc moves only its own kind of slack, which also shows that the
wrapper's setup comes from the late model and its hold from the early one.

Rebuilding the database and the kit update
------------------------------------------

The frozen routed database is rebuilt from the repository with ``make route``
(and ``make final`` for fill, the final report and GDS) into
``build/hagfish_home``. Detailed routing runs to its end. ``make route`` then
runs the timing ECO: it extracts the router's database, repairs slew, hold
and setup on the extracted parasitics, places only new and resized cells,
routes the touched nets and their neighbours' nets with every other net
held as a special net (``ECO_ROUTE = special``, from commit b81dd55 on), and
extracts the result. Up to route-10 it routed every signal net again within
its guides, the touched nets on new guides (``ECO_ROUTE = all``), and the
database signed off on route-08 to route-10 is that one; ``ECO_ROUTE=all`` on
make's command line selects that mode (not run from b81dd55). The cut-spacing fix
follows: each place in ``flow/cut_fix_points.txt`` (a ``V1.S.2`` marker of an
earlier sign-off run on the same inputs) gets its routed V1 cut blocked by an
obstruction of the cut's size, and that net is routed again with every other
net held; the obstruction is then taken off. The frozen database of route-08
has one such place, a clock leaf net's V1 cut 20.6 nm from the ``CLK`` pin
shape of a header clock gate.

Routings that keep wires hold them as special nets (``ECO_ROUTE = special``,
``flow/special_wires.tcl``): every net that kept its wire becomes a special
net whose shapes are special boxes, so the router neither routes it nor
needs access points on its pins, and after the routing each net gets its own
wire back, compared entry by entry with the saved one. The cut-spacing fix
and the kit-update ECO route this way. ``scripts/check_held_wires.tcl``
compares every kept wire of the edited and the routed database entry by
entry and checks that each net left without a wire got one. An attempt that
leaves a violation against a held wire routes that held net again in the
next attempt. Kept wires read as ``ROUTED`` (``ECO_ROUTE = touched``) or held
by a ``FIXED`` path in front (``ECO_ROUTE = held``) stopped with ``DRT-1231``
(a pin without access point) on pins of held nets, the same pins from run to
run (runs/route-04, runs/route-07, runs/route-08). The timing ECO of the
frozen database routed every net again up to route-10, the one mode that had
ended on this block before special nets; on route-11 the special-net routing
of its 6,723 touched nets took 47 minutes and gave 79,065 held wires back
unchanged (runs/route-11), and 23 minutes on route-12's machine with the
same result (runs/route-12).

The commit that rebuilds the frozen database is named in the README. A flow
run repeats exactly at a fixed thread count, so it is run on 12 threads
(``NUM_CORES``, 12 by default), and detailed routing on 14 (``ROUTE_CORES``).
Detailed routing peaks at about 35 GB, so nothing large may run beside it.

The kit update is applied at build time, never to the installed kit:

#. ``make kit_copy`` checks that the installed Liberty carries none of the
   update's marks, copies the ASAP7 platform into ``build/``, marks every SLVT
   sequential cell and the smallest SLVT ``INV``, ``BUF``, ``NAND2`` and ``NOR2``
   as ``dont_use`` in the copy, and raises the capacitance per unit length by
   10% on M1 to M4 and 6% on M5 to M7 in its extraction rules and wire
   estimates. The script refuses any folder outside the build folder.
#. ``make kit_eco`` copies the frozen routed database (before fill) into
   ``build/hagfish_home_eco/flow`` and runs two ECO rounds with the copy as
   the platform. In the first, each banned instance is swapped in place to
   the LVT cell of the same function and size, each leaf clock buffer with a
   sink more than 78 ps ahead of the latest sink takes a slower flavour of
   the same cell (``flow/eco_skew.tcl``, planned in a session with SS alone,
   from commit cefa7bb), the database is extracted
   with the raised capacitance, slew, hold and setup are repaired at SS and
   FF, only new and resized cells are placed, and only the nets it touched
   and their neighbours' nets are routed again, every other net held as a
   special net (``KIT_ECO_ROUTE``). The second round repairs on the
   extraction of the first round's routing and splits no clock leaf, since a
   split routes the leaf's parent net again (runs/kit-03). In both rounds a
   net still over the slew limit less the margin after the repair gets a
   buffer at its driver, because the repair plans its buffers on its own
   wire estimate. Fill, the final report and GDS follow on the same copy,
   and the results the ECO's sign-off reads are copied to
   ``build/hagfish_home_eco``.
#. ``make signoff_eco`` signs the ECO database off against
   ``signoff/hagfish_home_eco.toml``, which holds the same limits, the updated
   kit's corners and a ``[frozen]`` table, and runs the ECO's own targets (no
   banned instance, at least 90% of the frozen instances in place, SLVT share,
   utilization) and its hand-off views.

``make signoff`` runs both levels, the frozen level's checks first and the
ECO level after them (from commit cf30db7; side by side, the ECO's routing
was killed for lack of memory beside the frozen level's sign-off run on
route-12). Started on an empty folder at 29f07a1, it built the frozen
database to GDS in 2 h 15 min on 15 cores and signed it off with its checks,
views and picture in another 31 minutes (runs/route-12); the ECO level alone
took 2 h 15 min after that, alone (runs/kit-04).

Known limits
------------

* The timing models cover port arcs only at the load they were checked at
  (10 fF), and the early model's spread is taken at the block's own pin load.
* The frozen database keeps 0.8 ps of hold at FF (route-12), on an input
  port path (``dat_in_hdr[6]`` to ``u_wb_buffer.arrival_address[4]``),
  against the interface's input delay. In flat timing at a top, hold inside
  a block has read 4 to 6 ps worse than alone on this kit, so the chip's
  own timing must confirm it.
* The kit-update ECO database gives SIGNOFF PASS on the updated kit
  (runs/kit-04), but the project's clock-tree check reads 80.0 ps of skew at
  SS on it, just over the 80 ps limit (sign-off's figure: 65.9 ps). The chip
  should take the ECO database's clock figures from its own timing.
* The three SPEF files hold one extraction, since ASAP7 has one set of rules.
* Antenna rules are not checked, because the kit has none.
* The macros are fake register files and RAMs with a LEF and Liberty but no
  layout. Their power and timing are estimates from their Liberty.
