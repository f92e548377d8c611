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

**`hagfish_home` is signed off (SIGNOFF PASS)** from one `make signoff`
started on an empty build folder (runs/route-09): a whole `signoff run
--record` at commit 14cf2ea, recorded in `runs/signoff.csv`, with every own
check passing and each bad case failing on the same database. That run
rebuilt route-08 (runs/route-08, the first SIGNOFF PASS, built in steps) to
the figure: the same first routing (647,961 um), the same ECO edits and
routing, the same cut-spacing fix, and a byte-identical layout picture. The
RTL is that of commit aa33be5 on the fixed outline of 259.2 by 129.6 um.

Route-11 (commit b81dd55, runs/route-11): the frozen level's timing ECO now
routes only the nets it touched and their neighbours' nets (6,723), every
other net held as a special net (`ECO_ROUTE = special`), in 47 minutes where
routing every net again took about 2 hours on route-10's machine kind; its
own extraction read +52.9 ps of setup at SS and +4.1 ps of hold at FF, and
every held wire came back unchanged. `make signoff` now runs the two levels
side by side once the frozen database is built. The database that b81dd55
builds gave **SIGNOFF PASS** in a whole sign-off run with `--record` (setup
+52.9 ps at SS, hold +0.8 ps at FF, 77.2 mW; `runs/signoff.csv`), from `make
signoff_frozen` after its top `make signoff` was stopped, so not from one
`make signoff` of both levels; the kit-update ECO on it was still in its
first routing when the session ended. The README's figure table below is
still route-09's; the signed-off database of route-08 to
route-10 comes from f053f16, and `ECO_ROUTE=all` on make's command line
selects that routing mode at HEAD (not run from b81dd55).

Database freeze (route-08 to route-10): commit 61e31f4 rebuilds that frozen
routed database with `make final`; later commits up to f053f16 change no
input of the frozen level (the kit-update ECO's switches in `flow/eco.tcl`
are off for it), and b81dd55 changes only the timing ECO's routing mode. It keeps +46.5
ps of setup at SS (design review D12 aims at 50 ps and asks for at least the
update's cost) and, before the kit-update ECO, -2.1 ps on the updated kit
(`scripts/kit_update_timing.tcl`, project's extraction), so the update costs
it 48.6 ps.

The kit-update ECO (runs/kit-02) ran on the frozen database with the wires of
every net it did not touch held as special nets: 14 banned cells swapped, 21
cells changed and 651 nets routed again, every instance at its frozen
place, no banned cell left. Its whole sign-off run (`make signoff_eco`,
recorded) gave **SIGNOFF FAIL** for `hagfish_home_eco`: setup -9.0 ps at SS
on the updated kit, where one net of its new slew buffers took a long way
round the held wires (pending), and one pin at 0.3253 ns of slew at SS
against 0.32 (not pending before the run, listed now). Its own targets and
their bad cases passed. A second ECO round on the routed result is now part
of `make kit_eco`. Run on a copy, it mended setup (+13.7 ps at SS) but
missed hold at FF by 1.8 ps on five scan links and left the slew pin, in a
sign-off run of the timing and electrical checks only (runs/kit-02); it has
had no whole sign-off run. The second round as now scripted (no leaf split, slew buffers by rule) passed a sign-off run of the timing and electrical checks on a copy (runs/kit-03) and has had no whole sign-off run. route-10 (commit fcae689, a replacement machine) signed the frozen level off again from an empty folder with every figure equal. Release 1.0 is not made.

RTL freeze: commit aa33be5 (runs/freeze-02), moved from bd3cc4d because the
routed timing of route-02 showed the payload read arbitration and the
buffer's forward-queue decision as the worst paths. Both modules are proved
equivalent to the frozen RTL of bd3cc4d (`tests/equiv/run.sh`). Later RTL
changes need a reason from a report, a review or a failing test.

The figures below come from route-09's sign-off run at commit 14cf2ea, in
`make signoff` from an empty build folder (runs/route-09), unless a row names
another run; every figure of that run equals route-08's (runs/route-08,
commit 4c32cac). Bench, coverage and mutants ran in the same sign-off run on
the RTL of aa33be5.

| target | limit | measured | run |
|---|---|---|---|
| requests per cycle | at least 1 | 1.000 | bench `workload` |
| probes per cycle | at least 4 | 4.000 | bench `workload` |
| responses per cycle | at least 4 | 4.000 | bench `workload` |
| line data in, out | at least 51.2 GB/s | 51.2, 51.2; with each line 3 cycles after its `EVICT`, 51.2, 51.2; forwards from the buffer, 51.2 out | bench `workload` |
| request to first probe | at most 5 cycles | 4 | bench `latency` |
| last response to forwarded line out | at most 7 cycles | 7 | bench `latency` |
| setup at SS, 1.25 ns, 40 ps uncertainty, 5% derate | 0 ps, with 35 ps kept for the kit update (50 ps aimed) | +46.5 ps (`u_tracker.drain_space_seen` to `forward_slot[5]`) | route-09 sign-off |
| hold at FF, 8 ps uncertainty | 0 ps | +0.1 ps (`dat_in_data[520]` to a buffer ingress flop; +15.3 ps at SS) | route-09 sign-off |
| kit-update setup margin (design review D12) | at least the update's cost | +46.5 ps on the installed kit and -2.1 ps on the updated kit (project extraction), so the update costs 48.6 ps | `scripts/kit_update_timing.tcl`, route-09 |
| clock latency, skew at SS | at most 350 ps, 80 ps | 295.8 ps, 61.5 ps; port skew 30.0 ps (limit 62.5) | route-09 sign-off |
| clock slew at TT | at most 60 ps | 46.3 ps | route-09 sign-off |
| slew, capacitance | at most 0.32 ns, 23.04 fF | 0 pins over; worst 0.306 ns, 14.5 fF at SS | route-09 sign-off |
| utilization | 53% | 54.0% | route-09 sign-off |
| routing | no overflow, no DRC | no global-route overflow, 0 router violations, 0 opens and shorts; 0 judged DRC markers in the 68 of 338 windows the deck ran, and 0 in two more draws of 68 (`--seed 1`, `--seed 2`) | route-09 sign-off |
| static IR drop | at most 2.5% per rail | 1.61% VDD, 2.31% VSS | route-09 sign-off |
| power at the workload | | 77.2 mW, 53.8 mW of it in the macros | route-09 sign-off |
| cells | about 50,000 planned | 67,972 at synthesis (frozen RTL, 64 entries), 62,979 without buffers and ties; 85,937 placed | route-09 sign-off |
| coverage | 90% of lines and branches | 100% lines, 99.65% branches | route-09 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | route-09 sign-off |

The kit-update ECO's figures (runs/kit-02, first round, sign-off on the
updated kit): setup -9.0 ps at SS, hold +3.9 ps at FF, one slew pin at 0.3253
ns, clock latency 301.1 ps, skew 62.8 ps, clock slew 55.1 ps at TT, IR drop
1.62% VDD and 2.35% VSS, 77.5 mW, 0 judged DRC markers, every instance in
place, SLVT 9.9%, no banned cell.

Closed and open
---------------

Closed:
- Specification, interface and integration notes, and the design review
  table (D1 to D27) with a covering test or run for each finding.
- Message and pipeline models (`make model`, outside CI).
- RTL of every unit at full size, frozen at aa33be5; the testbench with its
  reference model, twelve runs all passing, coverage and mutants in CI. Credit
  pulses during a backlog are held to one per cycle from each credit's due
  edge, and a chained request's timeout is measured from its predecessor's
  last response, or from the line it waited for; each tightened check was
  seen to fail on its own RTL copy (`tests/cases/make_bench_mutant.sh`
  `response_credit_late`, `data_credit_late`, `timer_before_line`).
- Sign-off of the frozen level: SIGNOFF PASS on route-08, with the own checks
  and their bad cases. The causes fixed on the way: synthesis without FSM
  recoding and five constant flops listed as retimed, `scan_out` buffers from
  the stitch step, clock gates copied by part and a `BUFx12f` at the
  `clk_home` port, clock leaves split, scan links buffered by rule before
  each hold repair, repair margins from route-02's extraction, the timing ECO
  between detailed routing and fill (margins of 60 ps of setup and 10 ps of
  hold, the test ports' case analysis lifted for its slew repair), and the
  cut-spacing fix for `V1.S.2`, which the router does not model.
- ECO routing of only the nets an edit touched: every other net is held as a
  special net (`ECO_ROUTE = special`, `flow/special_wires.tcl`), so the router
  needs no access point on a held pin; `DRT-1231` on held pins had stopped
  every earlier attempt to keep wires. On route-08 it routed the cut-spacing fix's net in 8
  seconds and gave 86,630 held wires back unchanged
  (`scripts/check_held_wires.tcl` passed), and it routed the kit-update ECO.
- Hand-off views (`make handoff`) of the frozen database: GDS, abstract,
  netlists, SPEF, SDC per mode, and late and early timing models at SS, TT and
  FF, each model within 0.5 ps of full timing on the checked ports.
- Kit-update scripts: the kit copy only inside the build folder, a check of
  the installed kit, the ECO's sign-off configuration with its `[frozen]`
  table and its own targets, each seen to fail on a bad case
  (`scripts/check_eco.tcl`), and `make kit_eco`.
- The planned size corrected in the specification (Units, Size), and the
  insertion delay defined there by sign-off's figure (Clocking).

Open (also listed in `signoff/pending` where a check judges it):
- The kit-update ECO is not signed off: setup -9.0 ps at SS and one slew pin
  at 0.3253 ns on the updated kit after its first round (runs/kit-02), with
  their rows in `signoff/pending`. The second round that `make kit_eco` now
  runs mends setup but misses hold at FF by 1.8 ps on scan links (on a copy,
  not recorded), and the ECO level's hand-off views, built and checked
  within 0.5 ps, come from the first round. Release 1.0 waits for it.
- One `make signoff` that ends both levels has not run. route-09 ran the
  frozen level from an empty folder (SIGNOFF PASS); the `make signoff_eco`
  that followed it was lost with its machine before its verdict, and
  route-10, on the replacement machine, gave SIGNOFF PASS for the frozen
  level again (every figure equal, lock check included) and ended with the
  session before the ECO level.
- Hold at FF keeps 0.1 ps. Tool notes for this kit report hold inside a block
  4 to 6 ps worse in flat timing at a top than alone, so the chip's timing
  must confirm it (doc/integration.rst).
- The timing ECO of the frozen level routes only the touched nets from
  b81dd55 on (route-11, SIGNOFF PASS of the frozen level outside one `make
  signoff`); the kit-update ECO on that database did not end.
- `make signoff` at b81dd55 runs the two levels side by side; it has not run
  as a whole. On route-11 the kit-update ECO's first routing (30.7 GB
  resident) beside the frozen level's sign-off run (about 13 GB) left under
  4 GB of the 47 GB free, so the two may not fit side by side.
- On route-11's machine kind the frozen level alone took 5 h 5 min to GDS
  (first detailed routing 2 h 51 min), so one `make signoff` of both levels
  takes longer than a working session there.
- The deck judges a fifth of the die's windows in each run; three draws of
  68 windows each found no marker, and windows that no draw took are not
  checked.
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
held wires' check, seen to fail on each on the flow's `gcd`, runs/route-06).
On route-08 the checks of the frozen level passed in `make signoff_frozen`
and each bad case failed; the held wires' check has no kept wire to compare
there, since up to route-10 its timing ECO routed every net again; run by hand on the
cut-spacing fix's routing, it passed (86,630 wires unchanged). The ECO level's checks
ran in `make signoff_eco` (runs/kit-02). The clock-tree check also prints the worst sink slew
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
| `make eco` | the timing ECO alone: the router's database extracted, edited, routed again (only the touched nets and their neighbours' nets, every other net held as a special net; `ECO_ROUTE=all` routes every net again within its guides, as up to route-10), and extracted again, each in its own session; then the cut-spacing fix of the places in `flow/cut_fix_points.txt` |
| `make kit_copy`, `make kit_eco` | the updated kit as a copy under `build/`, and the kit-update ECO on a copy of the frozen routed database, in two rounds with every untouched net held, to GDS, in `build/hagfish_home_eco` |
| `make handoff` | the hand-off views of the frozen database in `build/handoff/base` (`HANDOFF_LEVEL=eco` and its variables for the ECO database), and the check of each timing model against full timing |
| `make signoff` | both levels: the flow to GDS and the kit-update ECO, a whole sign-off run with `--record` for each, the own checks with their bad cases, the bump feed points, the kit-update timing and the hand-off views (`make signoff_frozen` and `make signoff_eco` run one level) |
| `make unit_picture` | the placement picture with the main units in their own colours |
| `make model` | the two Murphi models |

`.ci/run` passed from a clean checkout with an empty HOME on 12 threads: in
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
on route-04's (runs/route-05); on route-07's, 1 h 37 min on 14 threads. Detailed routing peaks at about 34 GB of memory, so
nothing else large may run beside it: an ECO trial beside a placement and a
clock-tree run (runs/eco-01) and the kit-update ECO's routing beside the
start of a sign-off run (runs/kit-02) were killed for lack of memory. The
ECO routings with held special nets peak at about 25 GB. `build/` may be a
link to a cache folder. Every result is rebuilt from the committed files.
