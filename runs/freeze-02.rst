RTL freeze moved to aa33be5
===========================

The RTL freeze moves from bd3cc4d to aa33be5. The reason is the routed timing
of route-02: its worst setup paths at SS ran from tracker entry flags through
the payload read arbitration into the payload memory's read address (-6.6 ps
on the installed kit, -40.8 ps on the updated kit), and from the buffer's hit
data into the forward queue (-32.1 ps on the updated kit), with about 21 and
15 logic levels (runs/route-02, runs/kit-01).

The change is structural only:

* each of the four candidate classes of the payload read has its own tree
  encoder that gives the entry index directly, and the address is a five-way
  select of the indices by grant, so the one-hot pick, select and encode no
  longer run in series;
* the side fields of the selected entry still come from one one-hot select,
  now built from the grant one-hots in parallel;
* the buffer's forward-queue write decision comes from flops only, and the
  search result's forward flag from one flag per entry.

No register, port or latency changed. ``tests/equiv/run.sh`` proves both
modules sequentially equivalent to the frozen RTL (also at 48 tracker
entries), and catches both broken copies that it builds::

    EQUIVALENT tracker: Of those cells 10115 are proven and 0 are unproven.
    EQUIVALENT tracker_48: Of those cells 8611 are proven and 0 are unproven.
    EQUIVALENT wb_buffer: Of those cells 22179 are proven and 0 are unproven.
    PASS tracker_upper_first is caught
    PASS wb_buffer_search_first is caught
    PASS equivalence

The proof treats gated flops as loading every cycle and the black-boxed clock
gates and memories as free, so it says nothing about the clock gating itself.
The bench covers that.

With the testbench of commit 49a53ce (which also tightens three checks)::

    PASS  bench        15 of 15 items passed
    PASS  coverage     lines 100% (746 of 746), branches 99.65% (285 of 286)
    PASS  mutants      96.7% of 30, 100% of 20 control

Request to first probe stays at 4 cycles and last response to line at 7; every
line rate stays at 51.2 GB/s. One drawn mutant survives: bit 3 of entry 30's
side fields (its ``forward`` flag) inverted in the new select. The testbench of
the frozen RTL misses it as well.

Flat synthesis gives 67,544 cells (67,541 before).
