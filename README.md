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

![final layout of the second full pass](runs/pictures/route-02.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), what
is seen at the ports (`doc/interface.rst`), integration notes
(`doc/integration.rst`), the design review (`doc/design_review.rst`) and the
protocol models (`doc/protocol_models.rst`). Runs are recorded in `runs/`, and
`runs/table.rst` lists them.

Status
------

Second full pass, routed to GDS (runs/route-02): the frozen RTL of commit
bd3cc4d on the fixed outline of 259.2 by 129.6 um, built with the flow of
commit 2cbddb6 from a clean build folder. Detailed routing finished with no
violation, and a whole sign-off run with `--record` (`runs/signoff.csv`) gave
SIGNOFF OPEN: 24 checks pass, and rtl, slack, clocks and electrical are
open. The block is **not signed off**. Setup at SS misses by 6.6 ps on 2
endpoints and hold at FF by 1.9 ps on 5; 9 pins miss the slew limit; 10
`scan_out` ports lack a buffer; 15 clock pins miss the clock slew limit at TT;
the check against the RTL does not match array registers by name. The timing
ECO (`make eco`) was stopped in its detailed routing, which routed every net
again over its existing wires. `signoff/pending` lists every open item with
its figure.

RTL freeze: commit bd3cc4d, tested with the testbench of commit 81cc1e8 (later
testbench commits only add tests). Later RTL changes need a reason from a
report, a review or a failing test (runs/freeze-01).

Figures come from the runs named in each row. Bench, coverage and mutants are
from commit 67f53d0, whose RTL is the frozen RTL of bd3cc4d. Layout figures
come from the second full pass and its sign-off run, with the sign-off
configuration of commit e824fc8.

| target | limit | measured | run |
|---|---|---|---|
| requests per cycle | at least 1 | 1.000 | bench `workload` |
| probes per cycle | at least 4 | 4.000 | bench `workload` |
| responses per cycle | at least 4 | 4.000 | bench `workload` |
| line data in, out | at least 51.2 GB/s | 51.2, 51.2; with each line 3 cycles after its `EVICT`, 51.2, 51.2; forwards from the buffer, 51.2 out | bench `workload` |
| request to first probe | at most 5 cycles | 4 | bench `latency` |
| last response to forwarded line out | at most 7 cycles | 7 | bench `latency` |
| setup at SS, 1.25 ns, 40 ps uncertainty, 5% derate | 0 ps, with 50 ps kept for the kit update | -6.6 ps, 2 of 35,356 endpoints | signoff, runs/route-02 |
| hold at FF, 8 ps uncertainty | 0 ps | -1.9 ps, 5 endpoints | signoff, runs/route-02 |
| kit-update setup margin (design review D12) | 50 ps | the update costs 34.2 ps; -40.8 ps on the updated kit (extracted) | runs/route-02 |
| clock latency, skew at SS | at most 350 ps, 80 ps | 337 ps, 62.9 ps (extracted) | signoff, runs/route-02 |
| clock slew at TT | at most 60 ps | 90.7 ps, 15 of 17,093 pins over | signoff, runs/route-02 |
| insertion, skew at SS, TT, FF (own check) | at most 350 ps, 80 ps | 297.3/77.0, 241.5/63.4, 213.2/57.3 ps (extracted) | `scripts/check_clock_tree.tcl`, runs/route-02 |
| utilization | 53% | 53.5% | signoff, runs/route-02 |
| SLVT share | at most 32% of cells | 10.7% of 84,322 cells | `scripts/check_vt_share.tcl`, runs/route-02 |
| routing | no overflow, no DRC | no global-route overflow; 0 detailed-routing violations; 0 judged DRC markers | signoff, runs/route-02 |
| static IR drop | at most 2.5% per rail | 1.81% (12.6 mV) at the 21 VDD and 18 VSS bumps | signoff, runs/route-02 |
| power (workload activity) | | 76.4 mW, 53.8 mW of it in the macros (estimate from their Liberty) | signoff, runs/route-02 |
| cells | about 50,000 planned | 67,541 at synthesis (frozen RTL, 64 entries); 84,322 placed | runs/freeze-01, runs/route-02 |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | `signoff --only coverage` at 67f53d0 |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | `signoff --only mutants` on the bench of 67f53d0 (runs/bench-03) |
| no control output unknown after reset | none | none in 200 cycles, on the final netlist | `scripts/check_reset_x.sh`, runs/route-02 |
| scan shift at 100 MHz | 16 chains | 16 chains of 1,068 to 1,069 flops, all shifted through, on the final netlist | `scripts/check_scan_shift.sh`, runs/route-02 |

Closed and open
---------------

Closed:
- Specification, interface and integration notes, and the design review
  table (D1 to D27) with a covering test or run for each finding. D22 to D27
  come from a second review of the plan: four of its six cases failed on the
  old RTL and were fixed there (runs/rtl-02).
- Message and pipeline models (`make model`, outside CI).
- RTL of every unit at full size, frozen at bd3cc4d (runs/freeze-01); the
  testbench with its reference model, twelve runs all passing, coverage and
  mutants in CI.
- The clock tree of the plan: gates sized before the tree, a `BUFx12f` and
  larger SLVT tree estimated on M5, a skew trim ahead of early gates, and clock
  trunks on M5 and M6 at double spacing (runs/cts-02, runs/route-02).
- Scan: 16 chains, stitched by placement, shift simulated through every chain
  of the final netlist.
- The fixed outline, 259.2 by 129.6 um, used by the flow.
- Routing to GDS with no detailed-routing violation; in sign-off, placement,
  macros, grid, routing, DRC, LVS, IR drop, power, equivalence, crossings, the
  gate-level bench, constraints and structure pass. Antennas are not judged,
  because the kit has no antenna rules.
- A whole sign-off run with `--record` (`runs/signoff.csv`).

Open (also listed in `signoff/pending`):
- Setup (-6.6 ps at SS) and hold (-1.9 ps at FF) on extracted parasitics, 9
  slew misses and 10 unbuffered `scan_out` ports. The flow's estimate after
  global-route repair had read +0.9 ps and +5.0 ps. The timing ECO
  (`flow/eco.tcl`, `make eco`) found exactly sign-off's slack in its own
  extraction, buffered the ports and repaired slew, hold and setup, but its
  detailed routing read all 890,766 guides and routed every net again over
  the existing wires (1,080,400 violations at 30% of its first iteration), so
  it was stopped. The same detailed routing of the unmodified database kept 0
  violations through 30%, which points to the ECO's incremental global routing
  in a fresh session (not yet measured).
  No routed ECO exists yet.
- Clock slew at TT: the leaf net behind the slot-31 header gate of the buffer
  drives 13 flops spread over 36 by 33 um.
- The check against the RTL: array registers do not match by name between the
  RTL and the netlist; the synthesis does not keep flop names yet.
- Kit-update margin (design review D12): the update costs 34.2 ps, and the
  routed design keeps none, so it misses by 40.8 ps on the updated kit. The
  worst paths run from the tracker into the payload read address.
- The cell count is 67,541 against the plan's 50,000, with the tracker at its
  smallest allowed size of 64 entries (runs/synth-01).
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
`check_kit_update.sh`, `kit_update_timing.tcl` and `bump_sources.tcl`. `make
signoff` runs each on the final database or netlist, with a bad case where it
has one: a floating `cpl_valid` (reset-X, 204 unknown samples), a flop cut
from its clock, 45.9% SLVT, a scan input tied low, and a signal wire on M8 (the
floorplan check, which CI also runs on a pin moved to the wrong edge). Each
failed on its case in the second pass's `make signoff` (commit e824fc8; the utilization case was added after that run and was run by hand, giving 62.9%). The
kit-update check and the bump feed points were seen to fail on real faults:
runs/kit-01, and feed points of the trial outline against the new grid
(runs/route-02). The design is flat, so its timing is the `signoff` command's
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
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow in `build/hagfish_home`, each stage from the one before (`NUM_CORES`, 8 by default); `make route` includes the timing ECO |
| `make eco` | the timing ECO alone: the router's database extracted, edited, only its touched nets routed again, and extracted again, each in its own session |
| `make kit_copy`, `make kit_eco` | the updated kit as a copy under `build/`, and the kit-update ECO on a copy of the frozen routed database, to GDS, in `build/hagfish_home_eco` |
| `make handoff` | the hand-off views of the frozen database in `build/handoff/base` (`HANDOFF_LEVEL=eco` and its variables for the ECO database), and the check of each timing model against full timing |
| `make signoff` | both levels: the flow to GDS and the kit-update ECO, a whole sign-off run with `--record` for each, the own checks with their bad cases, the bump feed points, the kit-update timing and the hand-off views (`make signoff_frozen` and `make signoff_eco` run one level) |
| `make unit_picture` | the placement picture with the main units in their own colours |
| `make model` | the two Murphi models |

`.ci/run` passed in 12 minutes 36 seconds from a clean checkout of commit
2cbddb6 with an empty HOME, on 12 threads, while the full flow ran its clock
tree and global routing on 12 more, and in 15 minutes 26 seconds from commit
e824fc8 beside a `make signoff`. Its quick flow stops after global
placement, where the constraint, macro and supply checks run; cell legality and
keep-out intrusions are judged on the full flow's databases. The longest chain
is synthesis (4.8 minutes), floorplan (1.6), global placement with its checks
(4.2) and `signoff --early` (1.5).

The second full pass (runs/route-02) took, on 12 threads from an empty build
folder: synthesis 4 minutes, floorplan and placement 11, the clock tree 7,
global routing with its repair 28, detailed routing 109 and the final report
and GDS 5, about 2 hours 45 minutes in all. `make signoff` then took 40
minutes, mostly the whole `signoff run`, whose timing at SS took longest.
Detailed routing peaks at about 34 GB of memory. `build/` may be a link to a
cache folder. Every result is rebuilt from the committed files.
