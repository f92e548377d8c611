hagfish_home
============

`hagfish_home` is the home slice of one directory bank: it takes decoded
directory results, fans probes out to the sharers and the owner of a line on
four snoop ports, combines up to four snoop responses per cycle, and sends one
completion per request. When the owner has already evicted the line, home
forwards it from its own writeback buffer of 128 lines (nine two-port SRAMs,
SEC-DED corrected on read), which also drains evicted lines to memory. The
block is flat in ASAP7 at 800 MHz (`clk_home`, 1.25 ns), with 11 SRAM macros
and a 64-entry tracker.

![placement of the fourth pass by unit](runs/pictures/units-route-04.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), what
is seen at the ports (`doc/interface.rst`), integration notes
(`doc/integration.rst`), the design review (`doc/design_review.rst`) and the
protocol models (`doc/protocol_models.rst`). Runs are recorded in `runs/`, and
`runs/table.rst` lists them.

Status
------

Fourth full pass (runs/route-04): the RTL of commit aa33be5 on the fixed
outline of 259.2 by 129.6 um, built on 12 threads with the flow of commit
74d6612 up to detailed routing and the timing ECO of commit 1077639, which
routes every net again within its guides. Its whole sign-off run
(`make signoff_frozen` at commit 1077639, recorded in `runs/signoff.csv`) gave
**SIGNOFF FAIL** on two items: one pin over the slew limit (the `test_mode`
port drives one inverter 215 um away, 1.078 ns at SS) and one DRC marker
(`V1.S.2`, a V1 corner spacing that the router does not model). Its other
failures were pending rows with nothing left under them, which the pending
list no longer has. Setup, hold, clock slew, clock latency, `scan_out`
buffers, the check against the RTL, IR drop and the kit-update margin, all
open after route-02, now pass. The block is **not signed off**.

The ECO now lifts the test ports' case analysis for its slew repair, since the
repair skips nets that the case analysis makes constant; that has not been
through a sign-off run yet. Route-05 and route-06 (runs/route-05, runs/route-06), each
from an empty build folder, repeated route-04's figures up to detailed
routing and ended with their sessions before any sign-off run. Route-07
(runs/route-07), at commit 0e3697d and 31790b0, routed the block once in
full in 1 h 37 min on 14 threads with route-04's result; its timing ECO at a
hold margin of 10 ps touched 1,249 cells, and its held routing of 19,283
nets stopped with `DRT-1231` on a held net's pin after about an hour. The ECO
then ran again at 8 ps (406 cells, 6,723 nets to route) and stopped with
`DRT-1231` in each of three attempts, on the same pins that stopped route-04's
touched-nets routing and the first ECO. The ECO therefore routes every net
again by default (`ECO_ROUTE = all`), after a first routing that stops after
its second iteration; on route-07's machine that should fit
`make signoff_frozen` in about 5 h 30 min. The DRC
marker has no fix yet. No routed database is frozen, so the kit-update ECO,
its sign-off run and release 1.0 have not run.

Routing only the ECO's touched nets with the other wires kept as `ROUTED`
stopped with `DRT-1231` on a pin that nothing had touched in each of five
attempts on route-03 and route-04; holding those wires fixed
(`ECO_ROUTE = held`, `flow/held_wires.tcl`) did not remove it in four
attempts on route-07. In the edited database neither kept wire of the first
two pins ends on the access point that the database holds for its pin.
Route-04's ECO routed every net again and came out 9.9 ps of setup and 6.9
ps of hold below the edit's estimate.

RTL freeze: commit aa33be5 (runs/freeze-02), moved from bd3cc4d because the
routed timing of route-02 showed the payload read arbitration and the
buffer's forward-queue decision as the worst paths. Both modules are proved
equivalent to the frozen RTL of bd3cc4d (`tests/equiv/run.sh`). Later RTL
changes need a reason from a report, a review or a failing test.

The figures below come from route-04's sign-off run at commit 1077639
(runs/route-04) unless a row names another run; bench, coverage and mutants
ran in the same sign-off run on the RTL of aa33be5.

| target | limit | measured | run |
|---|---|---|---|
| requests per cycle | at least 1 | 1.000 | bench `workload` |
| probes per cycle | at least 4 | 4.000 | bench `workload` |
| responses per cycle | at least 4 | 4.000 | bench `workload` |
| line data in, out | at least 51.2 GB/s | 51.2, 51.2; with each line 3 cycles after its `EVICT`, 51.2, 51.2; forwards from the buffer, 51.2 out | bench `workload` |
| request to first probe | at most 5 cycles | 4 | bench `latency` |
| last response to forwarded line out | at most 7 cycles | 7 | bench `latency` |
| setup at SS, 1.25 ns, 40 ps uncertainty, 5% derate | 0 ps, with 35 ps kept for the kit update (50 ps aimed) | +52.9 ps | route-04 sign-off |
| hold at FF, 8 ps uncertainty | 0 ps | +1.1 ps (+22.6 ps at SS) | route-04 sign-off |
| kit-update setup margin (design review D12) | at least the update's cost | +52.9 ps on the installed kit and +4.7 ps on the updated kit (project extraction), so the update costs 48.2 ps | `scripts/kit_update_timing.tcl`, route-04 |
| clock latency, skew at SS | at most 350 ps, 80 ps | 295.3 ps, 61.5 ps; port skew 30.1 ps (limit 62.5) | route-04 sign-off |
| clock slew at TT | at most 60 ps | 47.1 ps | route-04 sign-off |
| slew | at most 0.32 ns | 1 pin and 1 port over: `test_mode` net, 1.078 ns at SS | route-04 sign-off |
| utilization | 53% | 53.9% | route-04 sign-off |
| routing | no overflow, no DRC | no global-route overflow, 0 router violations, 0 opens and shorts; 1 judged DRC marker (`V1.S.2`) in the 68 of 338 windows the deck ran | route-04 sign-off |
| static IR drop | at most 2.5% per rail | 1.61% VDD, 2.30% VSS | route-04 sign-off |
| power at the workload | | 77.2 mW, 53.8 mW of it in the macros | route-04 sign-off |
| cells | about 50,000 planned | 67,972 at synthesis (frozen RTL, 64 entries), 62,979 without buffers and ties | route-04 sign-off |
| coverage | 90% of lines and branches | 100% lines, 99.65% branches | route-04 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | route-04 sign-off |

Closed and open
---------------

Closed:
- Specification, interface and integration notes, and the design review
  table (D1 to D27) with a covering test or run for each finding.
- Message and pipeline models (`make model`, outside CI).
- RTL of every unit at full size, frozen at aa33be5; the testbench with its
  reference model, twelve runs all passing, coverage and mutants in CI. Three
  checks of the testbench were tightened and each was seen to fail on its own
  RTL copy, and a phase that forwards from every tracker entry kills the one
  mutant that survived (mutants 30 of 30). Credit pulses during a backlog
  are now held to one per cycle from each credit's due edge, and a chained
  request's timeout is measured from its predecessor's last response, or from
  the line it waited for; a new timeout phase waits behind a read that is
  answered `FWD_EVICTED`. Each of the three was seen to fail on its own RTL
  copy (`tests/cases/make_bench_mutant.sh` `response_credit_late`,
  `data_credit_late`, `timer_before_line`). With them, the bench passed on the
  RTL and on the synthesis netlist of route-05 from every start, coverage
  stayed at 100% of lines and 99.65% of branches, and the mutants at 100% and
  100%.
- The incremental global routing of an ECO gives new guides only to the nets
  it touched, and a one-buffer ECO on route-02 routed with no marker
  (runs/eco-01). With `ECO_ROUTE = held` the ECO's detailed routing holds
  every kept wire fixed and routes only the nets without a wire; on the
  flow's `gcd` the kept wires came out entry for entry as they went in and
  the touched nets routed with no marker (runs/route-06), and
  `scripts/check_held_wires.tcl` fails on its three bad cases there. On this
  block `DRT-1231` still stopped it (Open, below), so the default is a full
  re-route.
- Hand-off views (`make handoff`), with late and early timing models per corner
  checked against full timing within 5 ps on route-02.
- Kit-update ECO scripts: the kit copy only inside the build folder, a check of
  the installed kit, the ECO's sign-off configuration with its `[frozen]`
  table, its own targets each seen to fail on a bad case
  (`scripts/check_eco.tcl`), and `make kit_eco`. A trial on route-02 that
  stopped before detailed routing passed the ECO's own targets (runs/eco-01).
- The planned size corrected in the specification (Units, Size), and the
  insertion delay defined there by sign-off's figure (Clocking).
- On route-04, in its whole sign-off run: setup (+52.9 ps at SS, above design
  review D12's 50 ps), hold (+1.1 ps at FF), clock latency (295.3 ps), skew
  (61.5 ps), clock slew (47.1 ps at TT), `scan_out` port buffers, the check
  against the RTL (596 of 54,155 points on random cycles), IR drop, the
  macros, the grid and routing. The causes fixed for them: synthesis without
  FSM recoding and five constant flops listed as retimed, `scan_out` buffers
  from the stitch step, clock gates copied by part and a `BUFx12f` at the
  `clk_home` port, clock leaves split, scan links buffered by rule before
  each hold repair, repair margins from route-02's extraction, and the timing
  ECO between detailed routing and fill with margins of 60 ps of setup and 8
  ps of hold (runs/route-04).

Open (also listed in `signoff/pending`):
- Slew on route-04: the `test_mode` net, 1.078 ns at SS, because the slew
  repair skips nets that the case analysis makes constant. The ECO now lifts
  the test ports' case analysis for its slew repair; on route-04's database a
  probe of that repair inserted 2 buffers and brought the pin to 68 ps in the
  placement estimate. The ECO has not been routed with it.
- DRC on route-04: one `V1.S.2` marker (V1 corner-to-corner spacing with M2
  end-caps) by the slot-105 header gate, in the 68 of the die's 338 windows
  that the deck ran. The router does not model the rule. No fix tried.
- The ECO's routing of only the nets it touched: with every other wire held,
  the router still stopped with `DRT-1231` on pins of held nets in four
  attempts, the same pins as before (route-07); each retry of
  `flow/eco_route.sh` costs the whole routing again and names one more pin.
  The likely cause is that the ECO session's pin access offers other access
  points than the first routing's; a fix would route again each net whose
  kept wire meets a pin off its access points, but the database interface
  gives scripts only the preferred one. The ECO routes every net again
  until then. The held wires' check has not run on this block.
- No routed database is frozen, and no `make signoff` has run from an empty
  build folder on this RTL. The kit-update ECO on the frozen database, its
  sign-off run, its views and release 1.0 have not run. Route-04 keeps +4.7
  ps of setup at SS on the updated kit before that ECO.
- The hand-off timing model at SS gave `req_ready` 5.5 ps less setup slack
  than full timing on route-04, against the check's 5 ps. The cause is the
  model's output pin capacitance, which counts the port wire a second time
  (up to 9.2 fF on outputs that the check does not time, optimistic for hold
  at the top). The model script now writes 0 there, and on route-05's routed
  database before its timing ECO the SS check passed with its largest
  difference at +0.6 ps; no final database has been checked with it.
- The layout checks (floorplan, clock tree, VT share) did not run inside
  route-04's `make signoff_frozen`, because a parenthesis in a case's pattern
  broke that make rule and the target did not report the missing verdicts.
  Both are fixed in `mk/signoff.mk`, and `make check_layout` then passed on
  the same database, but no `make signoff_frozen` has run with the fix.
- Dead quadrant: a stall behind a quadrant that keeps its credits clears one
  timeout at a time, so each stalled request costs a full timeout
  (interface, Configuration under traffic).
- Line rate after `EVICT`s: 51.2 GB/s holds for lines up to 9 cycles after their
  `EVICT` (8 wait rows), about 34 GB/s at 10 and 26 GB/s at 20.
- `tb/pending` is not kept, because `signoff` takes one pending list (it stops
  with "there are two lists of open items"); `signoff/pending` holds every
  open item.

Known weaknesses of the testbench:
- The check that a probe port was held while a timed-out request left probes
  unsent takes a full probe queue as proof of a held port. A few queue slots of
  16 `INV` packets to one quadrant could stall the probe stage for longer than a
  timeout of 2 units with no port held, and the check would then fail on
  correct RTL. No run makes that case.
- Probes that a `CONFIG` discards and probes never queued look the same at the
  ports, so an RTL that returned such an entry to the pool early would pass.
- The count-reset phase cannot cover entry 0, and the entry-claim phase covers
  each index bit with one set of eight entries.
- Data credits may be withheld while the lines held and the credits out add
  up to the 128 slots, and for 4 cycles after. Home frees a slot before its
  drain shows on `dat_out`, so an RTL that kept credits back for a few cycles
  with a slot already free would pass.
- Behind an `EVICT`, a read answered `FWD_EVICTED` or a request that timed
  out, a chained request is taken to be active between the line's arrival or
  the earliest expiry and the predecessor's completion, because home issues a
  line some cycles before it leaves `dat_out` and sends `ERR_TIMEOUT` some
  cycles after the timeout fires. Behind a predecessor that completes on its
  last response the activation is exact, except that the latest edge becomes
  the predecessor's completion while home is out of completion credits.
- The end of each timeout window allows 12 cycles for the `ERR_TIMEOUT`
  completion to reach `cpl_data` after the timeout fires.

Own checks: `scripts/check_clock_tree.tcl`, `check_vt_share.tcl`,
`check_reset_x.sh`, `check_scan_shift.sh`, `check_floorplan.tcl`,
`check_kit_update.sh`, `check_installed_kit.sh`, `check_eco.tcl`,
`kit_update_timing.tcl`, `bump_sources.tcl`, `check_held_wires.tcl` and the
hand-off model check.
`make signoff` runs each on the final database or netlist of its level, with
a bad case where it has one: a floating `cpl_valid` (reset-X, 204 unknown
samples), a flop cut from its clock, a leaf driver weakened to a hold cell
(clock slew 195.2 ps at TT on route-02), 45.9% SLVT, a scan input tied low, a
signal wire on M8 and 3,000 um2 of added buffers (the floorplan check, which
CI also runs on a pin moved to the wrong edge), an installed Liberty file
with one update mark, an ECO database with an SLVT flop, with 15% of its
instances moved, with 46.4% SLVT and at 62.9% utilization, and timing models
with a clock-to-output arc 60 ps late or an early arc 20 ps late, and an ECO
routing with a kept wire lost, one left held and a touched net unrouted (the
held wires' check, seen to fail on each on the flow's `gcd`, runs/route-06;
not yet run on this block). On route-04
the checks of the frozen level passed and each bad case failed: reset-X, scan
shift, bump feed points and kit-update timing in `make signoff_frozen`, and
floorplan, clock tree and VT share in `make check_layout` after it (the layout
rule had not run inside it, runs/route-04). The hand-off model check failed at
SS by 0.5 ps over its 5 ps (Open, above); with the model script of this
commit it passed at SS on route-05's routed database before the ECO, and both
bad models failed there. The cases of the ECO and model checks were run by
hand on route-02's database (runs/eco-01,
doc/integration.rst). The clock-tree check also prints the worst sink slew
and the widest leaf and gate, and judges the slew at TT. The design is flat,
so its timing is the `signoff` command's own.

Building
--------

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the asap7 platform, Yosys with `read_slang`, OpenROAD,
KLayout, Verilator, Icarus Verilog, and rumur (Debian package, only for
`make model`).

| command | what it does |
|---|---|
| `make ci` | the test command: the unit tests, `signoff` on lock, design, bench, coverage and mutants, a quick flow through global placement in `build/ci` with the placement checks, `signoff --early` on it, and the floorplan check with its bad case, side by side |
| `make test` | `signoff run signoff/hagfish_home.toml --only lock,design,bench,coverage,mutants` |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow in `build/hagfish_home`, each stage from the one before (`NUM_CORES`, 12 by default, and `ROUTE_CORES`, 14, for detailed routing, at which runs repeat); `make route` includes the timing ECO |
| `make eco` | the timing ECO alone: the router's database extracted, edited, routed again (every net within its guides, or with `ECO_ROUTE=held` the touched nets with every other wire held), and extracted again, each in its own session |
| `make kit_copy`, `make kit_eco` | the updated kit as a copy under `build/`, and the kit-update ECO on a copy of the frozen routed database, to GDS, in `build/hagfish_home_eco` |
| `make handoff` | the hand-off views of the frozen database in `build/handoff/base` (`HANDOFF_LEVEL=eco` and its variables for the ECO database), and the check of each timing model against full timing |
| `make signoff` | both levels: the flow to GDS and the kit-update ECO, a whole sign-off run with `--record` for each, the own checks with their bad cases, the bump feed points, the kit-update timing and the hand-off views (`make signoff_frozen` and `make signoff_eco` run one level) |
| `make unit_picture` | the placement picture with the main units in their own colours |
| `make model` | the two Murphi models |

`.ci/run` passed from a clean checkout with an empty HOME on 12 threads: in
8 minutes 41 seconds from commit db75912 alone on route-07's machine, in
11 minutes 40 seconds from commit 0e3697d beside route-07's placement and
clock tree, in 23 minutes 10 seconds from commit c2ec440 beside route-06's
detailed routing, in 25 minutes 3 seconds from commit ca1c02f and in 23 minutes 49 seconds from
commit 9718d40, each beside one of route-05's detailed routing runs on a
slower machine (over the 20 minutes aimed at; it has not run alone on that
machine), in 14 minutes 53 seconds from commit 6c9277d beside an ECO routing, in 13 minutes
16 seconds from commit 1079a12 beside the end of the fourth pass's full ECO
routing, in 13 minutes from commit eb9485f alone on the machine, and
in 16 minutes 4 seconds from commit 1e0fa13 beside an ECO routing on 12 more
threads. Its quick flow stops after global placement, where the
constraint, macro and supply checks run; cell legality and keep-out
intrusions are judged on the full flow's databases. That is why it did not
show that `scan_out` buffers held through placement stop the placement's own
repair (`RSZ-3006`), which the fourth pass's first placement did; they are no
longer held.

The third full pass (runs/route-03) took, on 12 threads from an empty build
folder on a machine shared with other runs: synthesis 6 minutes, floorplan and
placement 20, the clock tree 14, global routing with its repair 40 and
detailed routing 94. On the machine of route-05 detailed routing took 3 h
38 min for the same result, while the stages before it took about as long as
on route-04's (runs/route-05); on route-07's, 1 h 37 min on 14 threads. Detailed routing peaks at about 34 GB of memory, so
nothing else large may run beside it: an ECO trial beside a placement and a
clock-tree run was killed for lack of memory (runs/eco-01). `build/` may be a
link to a cache folder. Every result is rebuilt from the committed files.
