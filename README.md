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

![placement of the third pass by unit](runs/pictures/units-route-03.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), what
is seen at the ports (`doc/interface.rst`), integration notes
(`doc/integration.rst`), the design review (`doc/design_review.rst`) and the
protocol models (`doc/protocol_models.rst`). Runs are recorded in `runs/`, and
`runs/table.rst` lists them.

Status
------

Fourth full pass (runs/route-04), in progress: the RTL of commit aa33be5 on the
fixed outline of 259.2 by 129.6 um, built from an empty build folder with the
flow of commit 74d6612 on 12 threads. It replaces the third pass, whose
database no ECO could close: its synthesis had recoded a state register, so the
check against the RTL left 218 registers without a partner, and its clock tree
came out about 33 ps later on the mean than route-02's, which would put
sign-off's clock latency near 370 ps against the 350 ps limit. The fourth pass
synthesises without the FSM pass (the rtl check passed 7 of 7 items on its
global-routed database), copies clock gates whose registers span more than 60
um, and puts a `BUFx12f` at the `clk_home` port (99.5th-percentile sink arrival
354.2 ps in the flow's estimate after the tree, against 442.1 ps for route-03).
Detailed routing ended with no violation; the project's extraction then read
+17.3 ps of setup at SS and -9.5 ps of hold at FF. Its timing ECO repaired to
+50.0 ps of setup in its estimate with 60 changed cells, but its routing
stopped twice with `DRT-1231` on the scan enable pin of an untouched flop, each
time another one. The ECO now also routes every scan enable net again (not yet
run), so route-04 has no routed ECO, fill, GDS or sign-off run. The block is
**not signed off**.

The third pass (runs/route-03) was routed to fill. Its timing ECO stopped
twice with `DRT-1231` on an untouched pin; routing every net again within its
guides then came out clean, but at +31.7 ps of setup at SS and -2.0 ps of hold
at FF in the project's extraction, since every net took a new route. The ECO
now routes only the touched nets and their neighbours' again, and routes once
more after each `DRT-1231` with the reported cell's nets as well
(`flow/eco_route.sh`); on route-04 that stopped twice (above). No sign-off run
was made on route-03.

No routed database is frozen yet: the database freeze follows a whole sign-off
run of route-04 after its ECO.

RTL freeze: commit aa33be5 (runs/freeze-02), moved from bd3cc4d because the
routed timing of route-02 showed the payload read arbitration and the
buffer's forward-queue decision as the worst paths. Both modules are proved
equivalent to the frozen RTL of bd3cc4d (`tests/equiv/run.sh`). Later RTL
changes need a reason from a report, a review or a failing test.

Figures come from the runs named in each row. Bench, coverage and mutants are
from commit 78aa32e on the RTL of aa33be5. Layout figures marked route-02 come
from the second full pass and its whole sign-off run (RTL bd3cc4d); those
marked route-03 and route-04 from the project's own extraction or the flow's
estimate, as each row says.

| target | limit | measured | run |
|---|---|---|---|
| requests per cycle | at least 1 | 1.000 | bench `workload` |
| probes per cycle | at least 4 | 4.000 | bench `workload` |
| responses per cycle | at least 4 | 4.000 | bench `workload` |
| line data in, out | at least 51.2 GB/s | 51.2, 51.2; with each line 3 cycles after its `EVICT`, 51.2, 51.2; forwards from the buffer, 51.2 out | bench `workload` |
| request to first probe | at most 5 cycles | 4 | bench `latency` |
| last response to forwarded line out | at most 7 cycles | 7 | bench `latency` |
| setup at SS, 1.25 ns, 40 ps uncertainty, 5% derate | 0 ps, with 35 ps kept for the kit update (50 ps aimed) | +31.7 ps after the ECO, +24.2 ps before it (route-03, project extraction); +45.4 ps after global routing (route-04, flow estimate); -6.6 ps (route-02, signoff) | runs/route-03, runs/route-04, runs/route-02 |
| hold at FF, 8 ps uncertainty | 0 ps | -2.0 ps after the ECO, -2.5 ps before it (route-03, project extraction); -1.9 ps (route-02, signoff) | runs/route-03, runs/route-02 |
| kit-update setup margin (design review D12) | at least 35 ps, 50 ps aimed | route-03 before its ECO: +24.2 ps on the installed kit, -14.1 ps on the updated kit, so the update costs 38.3 ps; route-02: -6.6 and -40.8 ps | `scripts/kit_update_timing.tcl`, runs/route-03 |
| clock latency, skew at SS | at most 350 ps, 80 ps | 337 ps, 62.9 ps (route-02, signoff); route-03's mean register arrival was 32.9 ps later than route-02's on the project's extraction, so about 370 ps; route-04's tree: 311.7 ps against route-03's 393.8 on the probe with the port model (placement estimate of a trial) | runs/route-02, runs/route-03, runs/route-04 |
| clock slew at TT | at most 60 ps | 90.7 ps (route-02, signoff); route-03 has 8 leaves above 57 ps at SS, which its ECO splits | runs/route-02, runs/route-03 |
| utilization | 53% | 53.5% (route-02, signoff) | runs/route-02 |
| routing | no overflow, no DRC | route-04: no global-route overflow; route-03: 0 detailed-routing violations after the ECO; route-02: 0 judged DRC markers | runs/route-04, runs/route-03, runs/route-02 |
| static IR drop | at most 2.5% per rail | 1.81% (route-02, signoff) | runs/route-02 |
| cells | about 50,000 planned | 67,544 at synthesis (frozen RTL, 64 entries), 69,706 by unit (specification, Units, Size) | runs/freeze-02 |
| coverage | 90% of lines and branches | 100% lines, 99.65% branches | `signoff --only coverage` at 78aa32e |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | `signoff --only mutants` at 78aa32e |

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
  mutant that survived (mutants 30 of 30).
- The incremental global routing of an ECO gives new guides only to the nets
  it touched, and a one-buffer ECO on route-02 routed with no marker
  (runs/eco-01).
- Hand-off views (`make handoff`), with late and early timing models per corner
  checked against full timing within 5 ps on route-02.
- Kit-update ECO scripts: the kit copy only inside the build folder, a check of
  the installed kit, the ECO's sign-off configuration with its `[frozen]`
  table, its own targets each seen to fail on a bad case
  (`scripts/check_eco.tcl`), and `make kit_eco`. A trial on route-02 that
  stopped before detailed routing passed the ECO's own targets (runs/eco-01).
- The planned size corrected in the specification (Units, Size), and the
  insertion delay defined there by sign-off's figure (Clocking).

Built into route-04 and not yet signed off: synthesis that keeps every
register's RTL name and encoding (no FSM recoding), the payload memory beside
the tracker, a buffer on each `scan_out` port from the stitch step (no longer
held through placement), clock gates copied by part and a buffer at the
`clk_home` port, clock leaves split after the tree, scan links buffered by
rule before each hold repair, repair margins from route-02's extraction, and
the timing ECO between detailed routing and fill with a setup margin of 50 ps.

Open (also listed in `signoff/pending`):
- route-04 is not finished: the routing of its timing ECO stopped twice with
  `DRT-1231` on untouched scan enable pins; the ECO's rule that routes every
  scan enable net again has not run. Fill, GDS, the whole sign-off run with
  `--record`, the own checks with their bad cases and the hand-off views have
  not run. No `make signoff` has run from an empty build folder on this RTL,
  and no routed database is frozen.
- Setup, hold, slew, `scan_out` buffers and clock slew stand open with
  route-02's sign-off figures. Route-03's ECO left +31.7 ps of setup at SS
  and -2.0 ps of hold at FF in the project's extraction.
- Kit-update margin (design review D12): the update cost route-03 38.3 ps at
  SS. Route-04's ECO aims at 50 ps. The worst updated-kit paths of route-03
  ran from the buffer's hit data to the tracker's entry slots.
- The check against the RTL: route-03's synthesis recoded the tracker's
  `read_user` into one-hot flops, which left 218 registers without a partner.
  Without the FSM pass, and with the five flops that load a constant 1 listed
  as retimed, `rtl` passed 7 of 7 items on route-04's global-routed database;
  it has not run on a final database.
- Clock latency: route-03's tree would read about 370 ps against 350 at
  sign-off. Route-04's changes take 82 ps off the mean in a placement trial;
  its routed figure is not measured.
- Kit-update ECO on the frozen database, its sign-off run, its views and
  release 1.0: not run, since no database is frozen.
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
- Once credit pulses have started, a cycle without one is allowed while every
  credit still owed is for a response or line taken in the last 3 cycles,
  because the ports do not show whether such a credit is in home's count yet.
  The next pulse is then due within 4 cycles. Data credits are held to one per
  cycle only while the buffer has 2 slots to spare beyond the lines held and
  the credits out, because the ports do not show when home frees a slot.
- A chained request is taken to be active no sooner than its predecessor's
  last response, the line of a predecessor `EVICT` or the predecessor's
  earliest expiry, and no later than its own first probe or its predecessor's
  completion. The timeout window is measured from those bounds, which are a
  few cycles wider than the activation itself.

Own checks: `scripts/check_clock_tree.tcl`, `check_vt_share.tcl`,
`check_reset_x.sh`, `check_scan_shift.sh`, `check_floorplan.tcl`,
`check_kit_update.sh`, `check_installed_kit.sh`, `check_eco.tcl`,
`kit_update_timing.tcl`, `bump_sources.tcl` and the hand-off model check.
`make signoff` runs each on the final database or netlist of its level, with
a bad case where it has one: a floating `cpl_valid` (reset-X, 204 unknown
samples), a flop cut from its clock, a leaf driver weakened to a hold cell
(clock slew 195.2 ps at TT on route-02), 45.9% SLVT, a scan input tied low, a
signal wire on M8 and 3,000 um2 of added buffers (the floorplan check, which
CI also runs on a pin moved to the wrong edge), an installed Liberty file
with one update mark, an ECO database with an SLVT flop, with 15% of its
instances moved, with 46.4% SLVT and at 62.9% utilization, and timing models
with a clock-to-output arc 60 ps late or an early arc 20 ps late. The cases of
the clock-tree, ECO and model checks were run by hand on route-02's database
(runs/route-03, runs/eco-01, doc/integration.rst); the others failed on their
case in the second pass's `make signoff` (commit e824fc8). The clock-tree
check also prints the worst sink slew and the widest leaf and gate, and judges
the slew at TT. The design is flat, so its timing is the `signoff` command's
own.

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
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow in `build/hagfish_home`, each stage from the one before (`NUM_CORES`, 12 by default, at which runs repeat); `make route` includes the timing ECO |
| `make eco` | the timing ECO alone: the router's database extracted, edited, routed again within its guides, and extracted again, each in its own session |
| `make kit_copy`, `make kit_eco` | the updated kit as a copy under `build/`, and the kit-update ECO on a copy of the frozen routed database, to GDS, in `build/hagfish_home_eco` |
| `make handoff` | the hand-off views of the frozen database in `build/handoff/base` (`HANDOFF_LEVEL=eco` and its variables for the ECO database), and the check of each timing model against full timing |
| `make signoff` | both levels: the flow to GDS and the kit-update ECO, a whole sign-off run with `--record` for each, the own checks with their bad cases, the bump feed points, the kit-update timing and the hand-off views (`make signoff_frozen` and `make signoff_eco` run one level) |
| `make unit_picture` | the placement picture with the main units in their own colours |
| `make model` | the two Murphi models |

`.ci/run` passed in 13 minutes from a clean checkout of commit eb9485f with
an empty HOME, on 12 threads, alone on the machine; in 16 minutes 4 seconds
from commit 1e0fa13 beside the fourth pass's ECO routing on 12 more; and in 12
minutes 24 seconds from commit ee807b4 beside its detailed routing. Its quick flow stops after global placement, where the
constraint, macro and supply checks run; cell legality and keep-out
intrusions are judged on the full flow's databases. That is why it did not
show that `scan_out` buffers held through placement stop the placement's own
repair (`RSZ-3006`), which the fourth pass's first placement did; they are no
longer held.

The third full pass (runs/route-03) took, on 12 threads from an empty build
folder on a machine shared with other runs: synthesis 6 minutes, floorplan and
placement 20, the clock tree 14, global routing with its repair 40 and
detailed routing 94. Detailed routing peaks at about 34 GB of memory, so
nothing else large may run beside it: an ECO trial beside a placement and a
clock-tree run was killed for lack of memory (runs/eco-01). `build/` may be a
link to a cache folder. Every result is rebuilt from the committed files.
