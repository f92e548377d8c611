Clock tree trial with the stock tree builder
============================================

We ran the flow's clock-tree step once on the trial placement (commit aa21331,
``do-cts`` with ``flow/config.mk`` and ``flow/post_cts.tcl`` as committed, 8
threads) to see how far the stock tree is from the plan's budgets before the
tree of the plan is written. Nothing of the plan's tree is in place yet: no
``BUFx12f`` trunk, no clock wire setting for M5, and the macro clock pins stay
on the tree the builder chose.

From ``4_cts_final.rpt`` (before the constraints are read again)::

    Design area 15596 um^2 53% utilization.
    Clock clk_home
     548.89 source latency u_tracker.g_entry[2].evict_field$_DFF_P_/CLK ^
    -316.49 target latency u_wb_buffer.u_wb0.u_read_gate.u_icg/CLK ^
     248.15 setup skew

From the repair in ``post_cts.tcl``, after the SDC is read again with
``clock_tree_built`` set::

    final | ... |    8.615 | ... | u_wb_buffer.u_wb0.u_read_gate.u_icg/ENA
    [INFO RSZ-0046] Found 14851 endpoints with hold violations.
        0 | ... | -97.266 | -77472.766 | u_tracker.g_entry[2].cluster_field[1]$_DFF_P_/SI
     1050 | ... | 1880 buffers | -69.209 | -56116.879 | ... cluster_field[2]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - plan
   * - latest insertion delay
     - 549 ps
     - at most 350 ps
   * - skew between flops and macro clock gates
     - about 248 ps (setup skew, with uncertainty and CRPR)
     - at most 80 ps
   * - setup WNS at SS after repair
     - +8.6 ps
     - 0 ps, with about 50 ps kept for the kit update
   * - hold endpoints failing at FF
     - 14,851, worst -97 ps
     - none

Hold repair did not converge: after 1,050 iterations it had inserted 1,880
buffers and the worst hold slack had only moved from -97 to -69 ps, so we
stopped it. Most failing endpoints are scan inputs (``SI``) of flops whose clock
arrives late against the flop before them in the chain. The cause is the skew
of the stock tree, which puts the clock gates of the macros about 230 ps before
the deepest register leaves. A hold repair cannot make up that much on 15,000
chain links.

Next run: the tree of the plan (a balanced ``BUFx12f`` trunk with the clock
wires estimated on M5, the macro clock gates taken off the tree before it is
built and hung on the register tree at matching depth), then chains reordered
within each clock-gate group where skew remains. Not run: routing, and the
insertion and skew script, which needs the finished tree.
