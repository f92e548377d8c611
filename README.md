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

![placement by unit, the same from route-04 to route-08](runs/pictures/units-route-04.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), what
is seen at the ports (`doc/interface.rst`), integration notes
(`doc/integration.rst`), the design review (`doc/design_review.rst`) and the
protocol models (`doc/protocol_models.rst`). Runs are recorded in `runs/`, and
`runs/table.rst` lists them.

Status
------

**The RTL of abfb88c, which this commit holds, is not signed off; both
signed-off levels are of the RTL of a163817.** Commit abfb88c changes the
order at the payload read port so that `EVICT`s among reads no longer
starve with lines 25 to 40 cycles late, and 51e4dc1 before it mended the
same starvation with earlier lines and behind slow drains (see RTL below).
Its layout, route-19, began on an empty build folder at abfb88c. Global
routing now balances the register tree against the routed gated tree
(fceb3ad), which took the hold repair after global routing from route-18's
1,737 endpoints to 245, and the stage ended with no overflow, setup +33.1
ps at SS and hold +8.0 ps at FF on the flow's estimate (runs/route-19).
Detailed routing of that database then ended with no violation in 80
minutes. Neither level of this RTL has a timing ECO, a GDS or a sign-off run
yet, and no timing has been read on the routed database.

The layout of the RTL of a163817 went as follows. Its first layout
(runs/route-14) stopped at global routing with an overflow of 6 at the
corners of two macros; with 0.45 of M2 and 0.35 of M3 kept back (commit
5959524) global routing ended with none (runs/route-15). Route-16's
sign-off run then missed setup at SS by 16.1 ps through a gate that the
timing ECO's setup repair had cloned and timed with no wire. From d0ee8c0
that repair only resizes, swaps threshold flavours and swaps pins, and from
4a03d39 a pin-short stage after the ECO routes again any held wire that
lies over a pin of another net (route-17's first sign-off run found one, in
lvs and routing); from 318b3aa the kit-update ECO runs the same stage after
its second round.

- **`hagfish_home` of the RTL of a163817, SIGNOFF PASS** in a whole `signoff
  run --record` with the lock check, inside `make signoff` at 4a03d39
  (runs/route-17): setup +41.8 ps at SS, hold +2.6 ps at FF, clock latency
  292.1 ps and skew 57.5 ps, utilisation 56.4%, 0 router violations and 0
  judged DRC markers, IR drop 2.00%, 79.2 mW, lines 100% and branches
  99.68%, mutants 100% and 100%; `runs/signoff.csv` holds its
  `hagfish_home` rows. Every own check of the frozen level passed and each
  bad case failed; +5.4 ps at SS on the updated kit before the kit-update
  ECO (project's extraction). The run continued the build folder of
  route-14 to route-16.
- **`hagfish_home_eco` of the RTL of a163817, SIGNOFF PASS** in a whole
  `signoff run --record` with the lock check, inside `make signoff_eco` at
  318b3aa on route-17's frozen database (runs/kit-05): setup +14.0 ps at SS
  on the updated kit, hold +3.6 ps at FF, no banned instance, ports, pins,
  pin order, outline and logic as frozen, clock latency 299.1 ps and skew
  58.5 ps, 0 router violations and 0 judged DRC markers, IR drop 2.01%,
  79.4 mW; `runs/signoff.csv` holds its `hagfish_home_eco` rows. Every own
  check of the ECO level passed and each bad case failed; the project's
  clock-tree check reads 73.3 ps of skew at SS (limit 80 ps).
- The two levels come from two makes in the same build folder, which
  continued route-14's to route-16's, not from one `make signoff` on an
  empty folder. Release 1.0 is not made.

The sign-offs below are of the RTL of aa33be5, at commits up to 8b403ea, and
are kept as the reference for the flow and its checks:

- **`hagfish_home`, SIGNOFF PASS** from one `make signoff` on an empty
  build folder at commit 29f07a1 (runs/route-12): a whole `signoff run
  --record` with the lock check, recorded in `runs/signoff.csv` until
  route-17's and kit-05's runs of the RTL of a163817 replaced its rows,
  every own
  check passing and each bad case failing on the same database, the
  hand-off views built and checked, and the layout picture. Its timing ECO
  routes only the nets it touched and their neighbours' nets, with every
  other net held as a special net (`ECO_ROUTE = special`), on the fixed
  outline of 259.2 by 129.6 um.
- **`hagfish_home_eco`, the kit-update ECO on that database, SIGNOFF PASS**
  in a whole `signoff run --record` on the updated kit (runs/kit-04): setup
  +8.2 ps at SS, hold +2.1 ps at FF, no banned instance, and ports, pins,
  pin order, outline and logic as frozen. The project's clock-tree check
  failed there by a hair: 80.0 ps of skew at SS against its 80 ps limit
  (sign-off read 65.9 ps). One `make signoff` at 987620f ended both levels
  (runs/route-13, 4 h 49 min from an empty folder) with SIGNOFF PASS for
  both, every figure equal, and the same clock-skew miss.

Database freeze: the frozen routed database is route-17's `6_final.odb`
(RTL of a163817, `make signoff` at 4a03d39 continuing route-16's build
folder), on which the kit-update ECO of runs/kit-05 ran. It keeps +41.8 ps
of setup at SS and +5.4 ps on the updated kit before the kit-update ECO
(`scripts/kit_update_timing.tcl`, project's extraction), so the update
costs it 36.4 ps: at least the update's cost, as design review D12 asks, but
under the 50 ps it aims at. The earlier freeze, of the RTL of aa33be5, was
the database that `make final` builds at 29f07a1 (and from b81dd55 on to
8b403ea), with +52.9 ps at SS and an update cost of 43.7 ps. Route-08 to route-10 signed off
the database of f053f16's flow (routing every net again in the timing ECO,
+46.5 ps at SS); `ECO_ROUTE=all` on make's command line selects that mode,
not run from b81dd55.

RTL: commit abfb88c. Below forward headers and fast searches, the payload
read port serves completions first, then re-searches, then restarts; a
re-search goes ahead once completions have taken the port over it three
times, and a restart that lost to either goes ahead of both. With it the
stream of an `EVICT` and a read in turn is taken at one request a cycle
with lines up to 40 cycles after their `EVICT` (test `evict_stream` at
lags 25, 30 and 40, failing on the RTL of 51e4dc1; test `search_again` for
the turn rule; runs/rtl-05). Commit 51e4dc1 before it registers the done
queue's head when it is taken, so that `WB_DONE`s and payload completions
in turn keep one completion a cycle, and an `EVICT` that searches again
counts a drain-queue place that a wait-row claim takes as space (tests
`evict_stream` and `slow_drain`, each failing on the RTL of a163817;
runs/rtl-04). Lines up to 40 cycles after their `EVICT` hold 51.2 GB/s in
the line-rate stream. Commit a163817 before those mends four faults seen at the ports of the RTL of
aa33be5 (tests `stray`, `order`, `starve` and `handover`, each failing on
the old RTL): a `FWD_EVICTED` with an entry number past the tracker is
dropped, completions of both paths leave in finish order, a done-queue
completion no longer starves behind payload completions, and the old owner's
`EVICT` of a slot that a unique forward handed on drains as `DRAIN_CLEAN`.
Re-searches and wait-row claims go round robin, which lifts the line rate of
late lines (runs/rtl-03). The earlier freeze was aa33be5 (runs/freeze-02),
moved from bd3cc4d because the routed timing of route-02 showed the payload
read arbitration and the buffer's forward-queue decision as the worst paths;
`tests/equiv/run.sh` proves both modules of aa33be5 equivalent to those of
bd3cc4d and runs at commits up to 8b403ea, since a163817 changes their
function. RTL changes need a reason from a report, a review or a failing
test.

The figures below come from route-17's sign-off run of the frozen level at
commit 4a03d39, on the RTL of a163817, in `make signoff` continuing
route-16's build folder (runs/route-17), unless a row names another run.
Bench, coverage and mutants ran in the same sign-off run. On the RTL of
abfb88c, `make test` in `.ci/run` at affa3f8 gives the same bench figures
(1.000 requests, 4 probes and 4 responses a cycle, 51.2 GB/s in every line
figure, 4 and 7 cycles of latency), with coverage and mutants as under
Closed. Route-12's figures for the RTL of aa33be5 are
in runs/route-12.

| target | limit | measured | run |
|---|---|---|---|
| requests per cycle | at least 1 | 1.000 | bench `workload` |
| probes per cycle | at least 4 | 4.000 | bench `workload` |
| responses per cycle | at least 4 | 4.000 | bench `workload` |
| line data in, out | at least 51.2 GB/s | 51.2, 51.2; with each line 3 cycles after its `EVICT`, 51.2, 51.2; forwards from the buffer, 51.2 out | bench `workload` |
| request to first probe | at most 5 cycles | 4 | bench `latency` |
| last response to forwarded line out | at most 7 cycles | 7 | bench `latency` |
| setup at SS, 1.25 ns, 40 ps uncertainty, 5% derate | 0 ps, with 35 ps kept for the kit update (50 ps aimed) | +41.8 ps (`u_tracker.g_entry[59].evict_field` to `u_tracker.forward_slot[3]`) | route-17 sign-off |
| hold at FF, 8 ps uncertainty | 0 ps | +2.6 ps (`u_wb_buffer.g_ingress[0].group_data[18]` to `u_wb_buffer.u_wb0.u_macro/wdata_in[18]`; +17.7 ps at SS) | route-17 sign-off |
| kit-update setup margin (design review D12) | at least the update's cost | +41.8 ps on the installed kit and +5.4 ps on the updated kit (project extraction), so the update costs 36.4 ps | `scripts/kit_update_timing.tcl`, route-17 |
| clock latency, skew at SS | at most 350 ps, 80 ps | 292.1 ps, 57.5 ps; port skew 19.6 ps (limit 62.5) | route-17 sign-off |
| clock slew at TT | at most 60 ps | 41.1 ps | route-17 sign-off |
| slew, capacitance | at most 0.32 ns, 23.04 fF | 0 pins over; worst 0.298 ns at SS and 16.2 fF at FF | route-17 sign-off |
| utilization | 53% | 56.4% (the project's ECO check allows 5 points over) | route-17 sign-off |
| routing | no overflow, no DRC | no global-route overflow (route-15), 0 router violations, 0 opens and shorts; 0 judged DRC markers in the 68 of 338 windows of the deck's default draw | route-17 sign-off |
| static IR drop | at most 2.5% per rail | 1.69% VDD, 2.00% VSS | route-17 sign-off |
| power at the workload | | 79.2 mW, 53.8 mW of it in the macros | route-17 sign-off |
| cells | about 50,000 planned | 73,090 at synthesis (RTL of a163817, 64 entries), 67,882 without buffers and ties; 90,888 placed | route-17 sign-off |
| coverage | 90% of lines and branches | 100% lines, 99.68% branches | route-17 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | route-17 sign-off |

The kit-update ECO's figures (runs/kit-05, `make signoff_eco` at 318b3aa on
route-17's frozen database; sign-off on the updated kit unless a row names
the project's scripts; kit-04's, of the RTL of aa33be5, are in runs/kit-04):

| target | limit | frozen (route-17) | ECO (kit-05) |
|---|---|---|---|
| banned instances | none | 36 | 0 |
| setup at SS, WNS and TNS | 0 ps | +41.8 ps, 0 (installed kit); +5.4 ps on the updated kit before the ECO (project's extraction) | +14.0 ps, 0 |
| hold at FF, WNS and TNS | 0 ps | +2.6 ps, 0 | +3.6 ps, 0 (+18.3 ps at SS) |
| clock latency, skew at SS (sign-off) | 350 ps, 80 ps | 292.1 ps, 57.5 ps | 299.1 ps, 58.5 ps |
| clock insertion, skew at SS (`scripts/check_clock_tree.tcl`) | 350 ps, 80 ps | 322.0 ps, 72.5 ps | 328.3 ps, 73.3 ps |
| clock slew at TT | 60 ps | 41.1 ps | 40.4 ps |
| slew, capacitance, worst over the corners | 0.32 ns, 23.04 fF | 0.298 ns, 16.2 fF | 0.287 ns, 17.0 fF |
| static IR drop | 2.5% per rail | 1.69% VDD, 2.00% VSS | 1.71% VDD, 2.01% VSS |
| power at the workload | | 79.2 mW | 79.4 mW |
| instances in place (project's check) | at least 90% | | 95,243 of 95,245 (100.0%); 2 moved or gone |
| SLVT share, utilization | at most 32%, 53% | 10.8%, 56.4% | 10.7%, 56.4% |
| cells placed, cell area | | 90,888, 14,713 um2 | 90,967, 14,719 um2 |
| wire, vias | no DRC | 702,681 um, 995,355; 0 router violations, 0 judged markers | 702,450 um, 1,002,457; 0, 0 |
| nets routed again | | | 1,275 in round 1, 937 in round 2, every held wire unchanged; the pin-short fix found none |

Closed and open
---------------

Closed:
- Sign-off of the frozen level of the RTL of a163817: SIGNOFF PASS with the
  lock check, the own checks passing and their bad cases failing
  (runs/route-17, `make signoff` at 4a03d39 continuing route-16's build
  folder), after the timing ECO's setup repair without clones or new
  buffers (d0ee8c0) and the pin-short stage (4a03d39). Its hand-off views
  were built and checked (each model within 0.4 ps of full timing on the
  checked ports), and its layout picture is runs/pictures/route-17.png.
- Sign-off of the kit-update ECO level of the RTL of a163817: SIGNOFF PASS
  of `hagfish_home_eco` with the lock check on route-17's frozen database
  (runs/kit-05, `make signoff_eco` at 318b3aa), no banned instance, 100.0%
  of instances in place, every own target of the level passing and each
  bad case failing, the clock-tree check among them (73.3 ps of skew at SS),
  its hand-off views (each model within 0.4 ps of full timing on the
  checked ports) and its picture. Its routing ends with the
  pin-short fix (318b3aa), which found no wire there.
- Specification, interface and integration notes, and the design review
  table (D1 to D27) with a covering test or run for each finding.
- Message and pipeline models (`make model`, outside CI).
- RTL of every unit at full size, at abfb88c; the testbench with its
  reference model, twelve runs all passing (the tests of the mends of
  a163817, 51e4dc1 and abfb88c run after an existing test of the same
  theme), coverage (820 of 820 lines, 322 of 323 branches) and mutants (30
  of 30, 20 of 20) in CI (`make test` in `.ci/run` at affa3f8). The
  message model frees a handed-on slot without a memory write (`make model`,
  no error). Credit
  pulses during a backlog are held to one per cycle from each credit's due
  edge, and a chained request's timeout is measured from its predecessor's
  last response, or from the line it waited for; each tightened check was
  seen to fail on its own RTL copy (`tests/cases/make_bench_mutant.sh`
  `response_credit_late`, `data_credit_late`, `timer_before_line`).
- Sign-off of the frozen level of the RTL of aa33be5: SIGNOFF PASS from one
  `make signoff` on an empty build folder (route-12, commit 29f07a1; first on route-08), with the
  lock check, the own checks and their bad cases, the hand-off views and the
  picture. The causes fixed on the way: synthesis without FSM
  recoding and five constant flops listed as retimed, `scan_out` buffers from
  the stitch step, clock gates copied by part and a `BUFx12f` at the
  `clk_home` port, clock leaves split, scan links buffered by rule before
  each hold repair, repair margins from route-02's extraction, the timing ECO
  between detailed routing and fill (margins of 60 ps of setup and 10 ps of
  hold, 8 ps with the wires held, the test ports' case analysis lifted for
  its slew repair), and the
  cut-spacing fix for `V1.S.2`, which the router does not model.
- ECO routing of only the nets an edit touched: every other net is held as a
  special net (`ECO_ROUTE = special`, `flow/special_wires.tcl`), so the router
  needs no access point on a held pin; `DRT-1231` on held pins had stopped
  every earlier attempt to keep wires. On route-08 it routed the cut-spacing fix's net in 8
  seconds and gave 86,630 held wires back unchanged
  (`scripts/check_held_wires.tcl` passed), and it routed the kit-update ECO.
- Hand-off views (`make handoff`) of the frozen database and of the ECO
  database, for the RTL of a163817 (route-17, kit-05) and of aa33be5
  (route-12, kit-04): GDS, abstract, netlists, SPEF, SDC per mode, and
  late and early timing models at SS, TT and FF, each model within 0.6 ps of
  full timing on the checked ports.
- Kit-update scripts: the kit copy only inside the build folder, a check of
  the installed kit, the ECO's sign-off configuration with its `[frozen]`
  table and its own targets, each seen to fail on a bad case
  (`scripts/check_eco.tcl`), and `make kit_eco`.
- Kit-update ECO of the RTL of aa33be5: SIGNOFF PASS of `hagfish_home_eco`
  on route-12's frozen database (runs/kit-04), with no banned instance, 100.0% of instances in
  place and every other own target of the ECO and its bad cases passing;
  only the clock-skew figure of the project's clock-tree check missed there
  (80.0 ps at SS against 80 ps; sign-off's clocks check read 65.9 ps). On
  kit-05's database, of the RTL of a163817, the same check reads 73.3 ps.
- The planned size corrected in the specification (Units, Size), and the
  insertion delay defined there by sign-off's figure (Clocking).

Open (`signoff/pending` is empty at this commit; the RTL of abfb88c has no
layout yet for a sign-off run to judge, and no check of `signoff` or of the
project failed on the layouts signed off):
- The RTL of abfb88c has no layout past detailed routing (runs/route-19),
  so neither level of it is signed off. The frozen level needs the timing
  ECO, GDS and a sign-off run, and the ECO level a
  kit-update ECO of that database. Route-19's setup repair after global
  routing started at -275.3 ps on the payload read's side-field registers
  (+45.1 ps at placement) and needed 840 resized cells, 260 buffers and 13
  cloned gates; the cause of that drop was not read.
- The stage that fixed route-08's cut-spacing marker lists no place for the
  layout of the RTL of a163817 (`flow/cut_fix_points.txt`; the old place
  applies at commits up to 8b403ea); route-17's and kit-05's drc found no
  judged marker in their default draws, and no other draw has run on them.
- The pin-short stage (`flow/pin_short.tcl`) takes the router's patches as
  squares of 23 database units round their point, and wires of nets with a
  non-default rule at the layer's default width, so it can miss a short
  there; sign-off's lvs and routing checks remain the judges.
- The timing ECO's routing left 2 violations against the same two held nets
  (`clknet_leaf_21_clk_home_regs`, `u_wb_buffer.u_wb0.read_data[19]`) in
  its first attempt on route-16 and route-17, so each ECO takes a second
  attempt of about 50 minutes. The kit-update ECO's second round on kit-05
  also took a second attempt (17 minutes), after the first had kept one to
  five violations against the held net `_024390_` to the router's last
  (57th) iteration.
- Release 1.0 is not made. It needs one `make signoff` that ends both levels
  of this RTL with SIGNOFF PASS and every own check passing.
- The early-leaf step of the kit-update ECO (`flow/eco_skew.tcl`, from
  cefa7bb) gives each leaf clock buffer whose sink lies more than 78 ps ahead
  of the latest sink a slower flavour of the same cell. It was written for
  kit-04's miss on the RTL of aa33be5 (80.0 ps at SS against the project's
  80 ps); applied to kit-04's ECO database, its one swap gave 77.9 ps. In
  kit-05, the only `make` that has run it, the skew stayed below 78 ps (73.6
  and 73.5 ps before the rounds) and it swapped nothing, so no make has seen
  it act.
- On route-11's machine kind the frozen level alone took 5 h 5 min to GDS
  (first detailed routing 2 h 51 min), so one `make signoff` of both levels
  takes longer than a working session there.
- Hold at FF keeps 0.8 ps on route-12, 2.6 ps on route-17 and 3.6 ps on kit-05. Tool notes for this kit report hold inside a block
  4 to 6 ps worse in flat timing at a top than alone, so the chip's timing
  must confirm it (doc/integration.rst).
- The deck judges a fifth of the die's windows in each run. On the database
  of f053f16's flow three draws of 68 windows each found no marker; on the
  database that b81dd55 and later build only the default draw has run
  (route-11, route-12), and two more draws on route-13's (`--seed 1` and
  `--seed 2`), both without a judged marker. Windows that no draw took are
  not checked.
- Dead quadrant: a stall behind a quadrant that keeps its credits clears one
  timeout at a time, so each stalled request costs a full timeout
  (interface, Configuration under traffic).
- `tb/pending` is not kept, because `signoff` takes one pending list (it stops
  with "there are two lists of open items"); `signoff/pending` holds every
  open item that a check judges.

Known weaknesses of the testbench:
- The finish-order check compares entries only within three classes whose
  finish edge is exact at the ports (no probe and nothing ahead, last
  response, line on `dat_out`); pairs from two classes are not compared.
- Memory contents are checked only in the `handover` test; random traffic
  checks drain kinds, not the latest value written.
- The `starve` test's bound (completion within 40 cycles of the forwarded
  line, 1,980 completions in 2,000 cycles) is the testbench's own, not a
  figure of the interface.
- The bounds of `evict_stream` (every `WB_DONE` within 64 cycles of its
  `EVICT`, and at lags past 14 the lag, 50 cycles and 8 for each `EVICT`
  that the wait rows cannot hold), `search_again` (within 54 cycles of the
  line) and `slow_drain` (within 1,200 cycles) are the testbench's own.
  The `evict_stream` limit counts one retry of each re-search, which the
  documents do not bound, and at lag 40 the payload read port is busy in
  about 99% of cycles (runs/rtl-05).
  `slow_drain` uses four of 72 stream shapes scanned; the RTL without the
  re-search change starved an `EVICT` in only those four, so a small change
  of timing could hide that fault from it. The mended RTL's longest wait in
  the scan was 913 cycles, against an average of 153 to 170 (runs/rtl-04).
- The line-rate testbench (`tests/line_rate/`) and the two tests above
  measure three stream shapes; other mixes of reads, forwards and `EVICT`s
  with late lines were not measured.
- The first `stray` variant fails on the old RTL only because an
  out-of-range entry number read back as cluster 0 in Verilator; the second
  variant (a `CONFIG` that never applied) does not depend on it.
- The line-rate testbench (`tests/line_rate/`) is outside CI.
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
instances moved, with 46.4% SLVT and at 62.9% utilization, and an ECO
routing with a kept wire lost, one left held and a touched net unrouted (the
held wires' check, seen to fail on each on the flow's `gcd`, runs/route-06).
The hand-off model check's bad cases, timing models with a clock-to-output
arc 60 ps late or an early arc 20 ps late (`make handoff_check_case`), run
inside `make handoff` from commit f56a33b; before it `make signoff` did not
call them, and on the views of route-17 and kit-05 they ran by hand after
it, each rejected (runs/kit-05). `make handoff` at f56a33b on route-17's views
rejected both again; no `make signoff` has run since.
On route-12 the checks of the frozen level passed in `make signoff` and
each bad case failed, the held wires' check among them (79,065 kept wires
unchanged, 6,723 nets routed). The ECO level's checks ran in `make
signoff_eco`: on kit-05 all passed and each bad case failed; on kit-04 all
but the clock-tree check's skew at SS, 80.0 ps against 80 ps. The clock-tree check also prints the worst sink slew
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
| `make eco` | the timing ECO alone: the router's database extracted, edited, routed again (only the touched nets and their neighbours' nets, every other net held as a special net; `ECO_ROUTE=all` routes every net again within its guides, as up to route-10), and extracted again, each in its own session; `make route` then adds the pin-short fix (`flow/pin_short.tcl`) and the cut-spacing fix of the places in `flow/cut_fix_points.txt` |
| `make kit_copy`, `make kit_eco` | the updated kit as a copy under `build/`, and the kit-update ECO on a copy of the frozen routed database, in two rounds with every untouched net held and the pin-short fix after the second, to GDS, in `build/hagfish_home_eco` |
| `make handoff` | the hand-off views of the frozen database in `build/handoff/base` (`HANDOFF_LEVEL=eco` and its variables for the ECO database), and the check of each timing model against full timing, with its two bad models |
| `make signoff` | both levels, one after the other: the flow to GDS and the kit-update ECO, a whole sign-off run with `--record` for each, the own checks with their bad cases, the bump feed points, the kit-update timing and the hand-off views (`make signoff_frozen` and `make signoff_eco` run one level) |
| `make unit_picture` | the placement picture with the main units in their own colours |
| `make model` | the two Murphi models |

`.ci/run` passed from a clean checkout with an empty HOME on 12 threads: in
29 minutes 17 seconds from commit 2fe56df at low priority beside route-19's
detailed routing (later commits change only the README, run records and a test list in the design review), in 12 minutes 17
seconds from commit affa3f8 at low priority beside route-19's global
routing, in 19 minutes 50 seconds from commit dcae942 at low priority beside short
timing readings of route-18's database (later commits change only run
records), in 22 minutes 50 seconds
from commit 4e6d647 beside route-18's repair after global routing, in
20 minutes 35 seconds from commit e92e348 at low priority with no flow run
beside it, in
23 minutes 38 seconds from commit accb79d at low priority with no flow run
beside it, in
24 minutes 46 seconds from commit 318b3aa at low priority beside kit-05's
sign-off run, in
23 minutes 57 seconds from commit cf927cc at low priority beside route-17's
hand-off views and kit-update ECO, in
22 minutes 8 seconds from commit d0ee8c0 at low priority beside route-17's
timing ECO, in
22 minutes 10 seconds from commit c9a2827 at low priority beside the
hand-off views and the kit-update ECO of route-16, in
21 minutes 35 seconds from commit a0084bd at low priority beside route-16's
timing-ECO routing, in
35 minutes 52 seconds from commit fdfe611 at low priority beside route-15's
detailed routing (mutants alone took 746 s there), in
10 minutes 3 seconds from commit cf30db7 at low priority beside the
kit-update ECO's routing (runs/kit-04), in
16 minutes 10 seconds from commit b81dd55 at low priority beside route-11's
placement and global routing, in
9 minutes 10 seconds from commit e8a9e23 alone on the machine, in 12 minutes
29 seconds from commit 9cf9c40 and in 11 minutes 48 seconds from commit
61e31f4, each beside kit-update ECO runs and sign-off runs, in
8 minutes 41 seconds from commit db75912 alone on route-07's machine, in
11 minutes 40 seconds from commit 0e3697d beside route-07's placement and
clock tree, and in 23 to 25 minutes from commits c2ec440, ca1c02f and 9718d40
beside detailed routing runs on a slower machine (over the 20 minutes aimed
at). Earlier runs are in the history of this file. Its quick flow stops after
global placement, where the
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
on route-04's (runs/route-05); on route-07's, 1 h 37 min on 14 threads. On route-16's, for the RTL of a163817,
detailed routing took 2 h 27 min on 14 threads and the timing ECO's routing
1 h 51 min in two attempts. Detailed routing peaks at about 34 GB of memory, so
nothing else large may run beside it: an ECO trial beside a placement and a
clock-tree run (runs/eco-01) and the kit-update ECO's routing beside the
start of a sign-off run (runs/kit-02) and beside the frozen level's
sign-off run (runs/route-12) were killed for lack of memory. The kit-update
ECO's routings with held special nets peak at about 30 to 33 GB, the frozen
level's timing ECO routing at about 36 GB. `build/` may be a
link to a cache folder. Every result is rebuilt from the committed files.
