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

![layout after the clock tree](runs/pictures/cts-03.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), what
is seen at the ports (`doc/interface.rst`), integration notes
(`doc/integration.rst`), the design review (`doc/design_review.rst`) and the
protocol models (`doc/protocol_models.rst`). Runs are recorded in `runs/`, and
`runs/table.rst` lists them.

Status
------

First full pass, not finished: the block was built through the clock tree
and global routing. Detailed routing ended its first iteration with 37,258
violations, 9,725 of them Rect Only markers on M5 and M6 under the double-width
clock rule, and was stopped in its second iteration (runs/route-01). There is
no GDS and no whole sign-off run yet. The block is **not
signed off**; `signoff/pending` lists every open item with its figure.

RTL freeze: commit bd3cc4d, tested with the testbench of commit 81cc1e8 (later
testbench commits only add tests). Later RTL changes need a reason from a
report, a review or a failing test (runs/freeze-01). The layout of the first
full pass is built from the RTL of commit 759bbea, which lacks the last two RTL
commits (the `CONFIG` and timeout fixes found by the config run), so its
gate-level `config` run would fail; the frozen RTL passes all twelve runs. The
frozen RTL was built through global routing. The outline is fixed at 259.2 by
129.6 um (specification, section Floorplan); both builds still used the trial
outline of 250 by 125 um.

Figures come from the runs named in each row. Bench, coverage and mutants are
from commit 67f53d0, whose RTL is the frozen RTL of bd3cc4d.

| target | limit | measured | run |
|---|---|---|---|
| requests per cycle | at least 1 | 1.000 | bench `workload` |
| probes per cycle | at least 4 | 4.000 | bench `workload` |
| responses per cycle | at least 4 | 4.000 | bench `workload` |
| line data in, out | at least 51.2 GB/s | 51.2, 51.2; with each line 3 cycles after its `EVICT`, 51.2, 51.2; forwards from the buffer, 51.2 out | bench `workload` |
| request to first probe | at most 5 cycles | 4 | bench `latency` |
| last response to forwarded line out | at most 7 cycles | 7 | bench `latency` |
| setup at SS, 1.25 ns, 40 ps uncertainty, 5% derate | 0 ps, with 50 ps kept for the kit update | +0.6 ps after global-route repair (flow estimate, RTL 759bbea); +0.02 ps on the frozen RTL; not yet on extracted parasitics | runs/route-01 |
| hold at FF, 8 ps uncertainty | 0 ps | +5.0 ps after repair (flow estimate); not yet on extracted parasitics | runs/route-01 |
| kit-update setup margin (design review D12) | 50 ps | the update costs 34.2 ps; the frozen design keeps 27.5 ps and misses by 6.7 ps on the updated kit (placement estimate after global routing) | runs/kit-01 |
| clock insertion, skew at SS, TT, FF | at most 350 ps, 80 ps | 304.1/63.6, 244.4/48.0, 214.2/42.0 ps before routing (759bbea); frozen RTL 320.7/69.7 ps at SS | runs/route-01 |
| utilization | 53% | 56.6% (759bbea) and 57.2% (frozen RTL) after global routing on the trial outline; the fixed outline gives 53.1% | runs/route-01, runs/freeze-01 |
| SLVT share | at most 32% of cells | 9.8% after the tree (759bbea) | runs/route-01 |
| global-route overflow | none | none (25.0% and 25.6% of resources used) | runs/route-01 |
| static IR drop | at most 2.5% per rail | open | |
| cells | about 50,000 planned | 67,541 at synthesis (frozen RTL, 64 entries) | runs/freeze-01, runs/synth-01 |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | `signoff --only coverage` at 67f53d0 |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | `signoff --only mutants` on the bench of 67f53d0 (runs/bench-03) |
| no control output unknown after reset | none | none in 200 cycles, on the tree's netlist of 759bbea | `scripts/check_reset_x.sh` |
| scan shift at 100 MHz | 16 chains | 16 chains of 1,068 to 1,069 flops, all shifted through, on the tree's netlist of 759bbea | `scripts/check_scan_shift.sh` |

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
  nets given M5 and M6 with a double-width rule for routing; within its
  budgets at every corner before routing (runs/cts-02, runs/route-01).
- Scan: 16 chains, stitched by placement, shift simulated through every chain.
- Global routing without overflow for both builds.
- The fixed outline, 259.2 by 129.6 um (specification, section Floorplan).

Open (also listed in `signoff/pending`):
- Detailed routing, GDS and the whole sign-off run with `--record`: detailed
  routing of RTL 759bbea was stopped in its second iteration, so no whole
  sign-off run and no `runs/signoff.csv` exist yet. The frozen RTL was built
  through global routing only. The clock trunks now keep default width on the
  RECTONLY layers M5 and M6 for the next pass.
- Setup margin: the worst paths sit at 0 to +0.6 ps at SS after global routing,
  against the 50 ps that the plan keeps for the kit update. The worst path runs
  through the payload read arbitration of the tracker (runs/rtl-02).
- Hold and setup on extracted parasitics, the post-route timing ECO
  (`flow/eco.tcl`, written but not yet run), the IR drop at the bump feed
  points, and the kit-update timing on a routed database.
- The flow still uses the trial outline; the next full pass moves to the fixed
  one.
- The first full pass was built from RTL 759bbea, which lacks the last two RTL
  fixes, so its gate-level `config` run will fail.
- The cell count is 67,541 against the plan's 50,000, with the tracker at its
  smallest allowed size of 64 entries (runs/synth-01).
- Dead quadrant: a stall behind a quadrant that keeps its credits clears one
  timeout at a time, so each stalled request costs a full timeout
  (interface, Configuration under traffic).
- Line rate after `EVICT`s: 51.2 GB/s holds for lines up to 9 cycles after their
  `EVICT` (8 wait rows), about 34 GB/s at 10 and 26 GB/s at 20.
- `tb/pending` is not kept, because `signoff` takes one pending list;
  `signoff/pending` holds every open item.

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
- The reference model keeps one pending completion credit limit, so two
  `CONFIG` packets whose completions are in flight together would be judged
  against the second limit. No run makes that case today.
- Credit pulses during a backlog are allowed up to 3 silent cycles apart,
  looser than the one-per-cycle rule of the interface.
- Timeouts are measured from the edge that takes the request, which is looser
  than the specification for requests in a chain; only the chain phase of the
  timeout run checks those exactly.

Own checks: `scripts/check_clock_tree.tcl`, `check_vt_share.tcl`,
`check_reset_x.sh`, `check_scan_shift.sh`, `check_floorplan.tcl`,
`check_kit_update.sh` and `bump_sources.tcl`. Each was seen to fail on a bad
input: the floorplan check in CI on a moved pin, the kit-update check and the
bump feed points on real faults met in this pass (runs/kit-01; a grid whose
straps missed the pads), and the reset-X, clock-tree and Vt-share checks on
their bad cases of `tests/cases/` made from the first pass's tree database
(cpl_valid floating: 204 unknown samples; a flop cut from its clock; 45.9%
SLVT; a scan input tied low, which the shift check reports as one error). `make signoff` runs each with its bad case on the final database;
it has not yet run. The design is flat, so its timing is
the `signoff` command's own.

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
| `make place`, `make cts`, `make route`, `make final` | the flow in `build/hagfish_home`, each stage from the one before (8 threads) |
| `make signoff` | the flow to GDS, the whole sign-off run with `--record`, the own checks with their bad cases, the bump feed points and the kit-update timing |
| `make eco` | the timing ECO on the routed database, then fill, final report and GDS again |
| `make model` | the two Murphi models |

`.ci/run` passed in 12 minutes 36 seconds from a clean checkout of commit
2cbddb6 with an empty HOME, on 12 threads, while the full flow ran its clock
tree and global routing on 12 more. Its quick flow stops after global
placement, where the constraint, macro and supply checks run; cell legality and
keep-out intrusions are judged on the full flow's databases. The longest chain
is synthesis (4.8 minutes), floorplan (1.6), global placement with its checks
(4.2) and `signoff --early` (1.5). With two
flow builds and the testbench work sharing the machine, `make place` took 42
minutes on 8 threads, the clock tree 12, global routing with its repair 30 (14
of them in the router's pin access), and the first iteration of detailed
routing 81; `make final` and `make signoff` have not yet run to their end. `build/` may be a link to a cache
folder. Every result is rebuilt from the committed files.
