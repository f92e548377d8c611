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

![placement](runs/pictures/place-02.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), what
is seen at the ports (`doc/interface.rst`), integration notes
(`doc/integration.rst`), the design review (`doc/design_review.rst`) and the
protocol models (`doc/protocol_models.rst`). Runs are recorded in `runs/`.

Status
------

Trial netlist: the full RTL, its testbench, the protocol models, the
constraints and the flow through global placement. The block is **not signed
off**: clock tree, routing, GDS and a whole sign-off run are open.

Figures below come from commit aa21331 (bench, mutants and placement from one
clean checkout), unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| requests per cycle | at least 1 | 1.000 | bench `workload` |
| probes per cycle | at least 4 | 4.000 | bench `workload` |
| responses per cycle | at least 4 | 4.000 | bench `workload` |
| line data in, out | at least 51.2 GB/s | 51.2, 51.2 | bench `workload` |
| request to first probe | at most 5 cycles | 4 | bench `latency` |
| last response to forwarded line out | at most 7 cycles | 7 | bench `latency` |
| setup at SS, 1.25 ns, 40 ps uncertainty, 5% derate | 0 ps slack (placed: within 60 ps) | +40.6 ps at placement, ideal clocks | runs/place-02 |
| hold at FF, 8 ps uncertainty | 0 ps slack | open (no clock tree yet) | |
| clock insertion, skew | at most 350 ps, 80 ps | open; the stock tree gave 549 ps and about 248 ps | runs/cts-01 |
| utilization | 53% | 49.6% at placement, before tree and hold buffers | runs/place-02 |
| SLVT share | at most 32% of cells | 8.5% at placement | runs/place-02 |
| static IR drop | at most 2.5% per rail | open | |
| cells | about 50,000 planned | 62,623 at synthesis (64 entries) | runs/synth-01, place-02 |
| coverage | 90% of lines and branches | 100% lines, 99.6% branches | `make test` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `make test` |
| no control output unknown after reset | none | none in 200 cycles | `scripts/check_reset_x.sh` on the synthesized netlist |
| scan | 16 chains | 16 chains of 1006 to 1007 flops | floorplan check |

Closed and open
---------------

Closed:
- Specification, interface and integration notes, and the design review
  table with a covering test or run for each finding.
- Message and pipeline models (`make model`, outside CI), and their findings
  in the specification.
- RTL of every unit at full size, and the testbench with its reference model:
  all twelve runs pass and every mutant drawn is caught.
- SDC for `func` and `shift`, floorplan, pins, power grid, scan swap and
  stitch, and the flow through global placement with repair.

Open (also listed in `signoff/pending`):
- Clock tree, routing, GDS, the whole sign-off run, gate-level simulation,
  equivalence and crossings. The project's own post-route checks (clock
  insertion and skew, Vt share, scan shift simulation) and the kit-update script
  are written and were tested on small netlists only. The four-state reset
  simulation passed on the synthesized netlist of commit aa21331.
- Hold: the data ports' zero minimum input delay against the mean clock arrival
  will need hold buffering on about 1,285 south ports once the tree is built.
- ECO margin: the search-result paths keep about 41 ps at placement against the
  50 ps the plan reserves for the kit update.
- The cell count is 62,623 against the plan's 50,000, with the tracker at its
  smallest allowed size of 64 entries (runs/synth-01).
- The outline (250 by 125 um) is the trial one; it is fixed at RTL freeze.
- The kit-update ECO.

Known weaknesses of the testbench:
- The reference model keeps one pending completion credit limit, so two
  `CONFIG` packets whose completions are in flight together would be judged
  against the second limit. No run makes that case today.
- Credit pulses during a backlog are allowed up to 3 silent cycles apart,
  looser than the one-per-cycle rule of the interface.

Building
--------

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the asap7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, and rumur (Debian package, only for `make model`).

| command | what it does |
|---|---|
| `make ci` | the test command: the unit tests, `signoff` on lock, design, bench, coverage and mutants, the flow through global placement, `signoff --early` on the placed database, and the floorplan check |
| `make test` | `signoff run signoff/hagfish_home.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan and placement in `build/hagfish_home` (8 threads) |
| `make model` | the two Murphi models |

`make ci` took 49 minutes on 8 threads from a clean checkout of commit aa21331,
most of it in placement. `build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
