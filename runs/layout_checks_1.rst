Chip, first layout checks
=========================

The layout checks (``doc/layout_checks.rst``) ran on the chip's first
routed layout and again once the flow repaired hold in shift mode. ``corr`` was
its final layout throughout, and its IR figure came from its sign-off run
(``signoff_corr_2``), which read the same ``final.def``. The chip has no
sign-off run yet, so its IR figure came from the check's own session.

Flat timing found 14 hold misses in shift mode at every corner, down to
-0.925 ns at the slow corner. They run from the read pointers (``read_gray``)
of the two sample FIFOs and of the host receive FIFO into the synchronizers of
their write domains. In shift mode those domains run on ``clk_core`` behind the
test clock muxes, whose trees reach their registers up to 1.6 ns after the
core's, and the flow had repaired hold in func mode alone.
The flow's hold repair on the shift constraints (stage ``8_shift``) cleared
them all, to +0.099 ns.

::

    Startpoint: u_core/u_ingest_r/read_gray[3]$_DFFE_PN0P_
      2.571 ^ u_core/u_ingest_r/read_gray[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
      3.063 ^ u_core/u_clk_rst/u_rhcp_mux/u_cell/X (sg13g2_mux2_2)
      4.173 ^ u_core/u_ingest_r/g_read_sync[3].u_sync/stage1$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     -0.925   slack (VIOLATED)

The SRAM clocks lead the top's registers by 0.469 to 0.665 ns at the slow
corner, and five of the eleven clock pins lie beyond the 0.5 ns bound:
``u_acc_l0`` (0.537 ns), ``u_acc_l1`` (0.504 ns), ``u_state2`` (0.665 ns) and
both ports of ``u_hist_l`` (0.557 ns). The tree stage aims at 0.4 ns ahead of
the mean arrival at the registers that ``all_registers -clock clk_core``
returns. That set also holds 527 registers that in func mode are clocked by
``clk_rhcp``, ``clk_lhcp``, ``clk_hrx`` and ``clk_div4``, and their arrivals
pull the mean down: 2.817 ns over all of them against 2.929 ns over the
``clk_core`` registers alone, on the routed layout. ``u_state2`` was already
0.526 ns ahead at the tree stage. This is not fixed yet.

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - with shift hold repair
   * - setup WNS, slow, func and bist
     - +0.490 ns
     - +0.490 ns
   * - hold WNS, slow, func and bist
     - +0.098 ns
     - +0.099 ns
   * - hold WNS, fast, func and bist
     - +0.021 ns
     - +0.023 ns
   * - hold WNS, shift, slow / typ / fast
     - -0.925 / -0.609 / -0.443 ns, 14 endpoints
     - +0.099 / +0.051 / +0.023 ns
   * - worst path across ``corr``, slow, setup
     - +0.547 ns
     - +0.542 ns
   * - skew, slow: top / ``corr`` / SRAMs / all
     - 0.307 / 0.047 / 0.199 / 0.901 ns
     - 0.311 / 0.047 / 0.196 / 0.897 ns
   * - SRAM clock lead, slow
     - 0.475 to 0.674 ns
     - 0.469 to 0.665 ns
   * - worst clock-pin slew, slow / typ
     - 0.089 / 0.059 ns
     - 0.085 / 0.056 ns
   * - TM2.bR, keep-out
     - clean
     - clean
   * - IR drop on VDD: chip / at ``corr``'s pins / ``corr`` / shared
     - 1.789 / 1.692 / 0.079 / 1.772%
     - 1.791 / 1.693 / 0.079 / 1.773%
   * - IR drop on VSS: chip / at ``corr``'s pins / ``corr`` / shared
     - 1.607 / 1.509 / 0.080 / 1.588%
     - 1.607 / 1.510 / 0.080 / 1.589%

The flow's own final report, which times ``corr`` by its view, gave +0.540 and
+0.518 ns of setup on the two layouts, where flat timing gives +0.490 ns on
both.

The chip had no ``final.gds`` yet, so TopMetal2 and the keep-out were checked
on the DEF. A GDS streamed and filled in a scratch folder from each routed DEF,
with the stream and fill scripts of the flow as they stand, passed both (2,963
TopMetal2 shapes, 145 of them wide). TM2.bR passes with no margin: the two
lines of the core ring, and other lines beside wide ones, stand exactly
5.000 um apart. The kit's own TM2.bR would not see a miss between the ring's
lines, since its two-layer check passes two 10 um lines 4 um apart.

The chip's IR figures rest on the timer's default activities, which put
``corr`` at 44 mW against 11.5 mW on the workload. The chip's sign-off run
will replace them.
