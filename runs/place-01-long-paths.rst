Placed timing and the first RTL path fixes
==========================================

We placed the 64-entry design with the flow's global placement and repair
(``make place``, 8 threads) and timed it at SS with ``estimate_parasitics
-placement``, the project SDC (40 ps uncertainty, 5% derate, 10% on the macros)
and ideal clocks. The first 64-entry placement met timing with +43.2 ps, but 11
endpoints sat under +60 ps, the margin the plan keeps for the kit update.

Two groups of paths were behind them:

* Payload read arbitration. The drain queue's free count in the buffer fed the
  tracker's retry candidates, their grants and the read addresses of
  ``u_payload`` and ``u_cq``, in 23 to 24 levels.
* Search result. The 128 registered hit bits of the slot-header search went
  through a 128-to-7 encoder, the link decision and back to the buffer's read
  address and ``slot_valid``, in 18 levels.

Before, from the 64-entry placement::

    Startpoint: u_wb_buffer.drain_count[2]
    Endpoint:   u_cq ... addr_in[3]            slack 49.8 (24 levels)
    Endpoint:   u_payload ... raddr_in[3]      slack 52.3 (23 levels)
    Endpoint:   u_wb_buffer read_address[0]    slack 43.2 (18 levels)

Fixes in the RTL:

* The tracker keeps its own registered copy of the drain space. The search
  result checks the live value again, so a stale copy costs at most a retry.
* The search reduces its hits to found, clean and the lowest matching slot in
  the compare cycle, so the result cycle starts from 78 flops instead of 197.
* The probe set is masked and counted in the tracker's first cycle, and a
  waiting request parks the masked set in ``u_cq``.

After, from a placement of the changed RTL:

.. list-table::
   :header-rows: 1

   * - group
     - before: slack ps (levels)
     - after: slack ps (levels)
   * - drain space to payload and ``u_cq`` read
     - 49.8 (24)
     - path gone; worst 99.2 (20)
   * - search result to buffer read
     - 43.2 (18)
     - 40.6 (18) to ``slot_valid``, 51.8 (17) to ``read_address``
   * - slot-header search
     - 428.3 (8)
     - 128.4 (20)
   * - ack counter loop
     - 402.6 (14)
     - 477.6 (14)
   * - activation
     - 85.3 (19)
     - 243.8 (17)
   * - WNS, endpoints under +60 ps
     - +43.2, 11
     - +40.6, 48

Setup at placement is met, and the ack counter loop and the slot-header search,
which the plan names as risks, keep over 100 ps. The search-result group is
still under the 60 ps margin: its cycle runs from the buffer to the tracker's
entry flags and back. The next step is to free the slot from a registered
release one cycle after the drain issues and to carry the ``EVICT`` flag with
the search key, so that the issue decision stays inside the buffer. Not checked
here: hold, which waits for the clock tree.
