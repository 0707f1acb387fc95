Clock gates of the revision 2.0 RTL on the first gate flow
==========================================================

This run took the gated RTL through the final layout with the flow of
``chip_gates_1`` unchanged, beside the runs of :doc:`chip_gates_2`, and tried
four changes to the clock tree stage. Its figures are those of that flow, not
of the flow that ``chip_gates_2`` records.

The RTL of commit ``e769c85`` writes 164 clock gates through ``icg``, one per
bank or entry, in every unit of the top but ``u_chan_state``, ``u_history``
and ``u_clk_rst``. The gate stage of the flow of commit ``e5e32fb`` split 18
of them into 67 copies, which left 231 gates over 5,082 of the top's 6,911
registers. Most are small: the ingest block and FIFO entries (101 gates) and
the host receive FIFO words (32) drive eight to ten sinks each. Gates of
the ingest and host receive FIFOs run on ``clk_rhcp``, ``clk_lhcp`` and
``clk_hrx`` behind their muxes.

First run
---------

Every gate was fed and the gated registers' means came within -0.087 to
+0.115 ns of the free registers' at the tree, but the layout missed three
targets:

* Sign-off's electrical check failed on fanout: 29 feeds of the host receive
  FIFO's word gates had tapped one branch of the ``clk_hrx`` tree (30 loads),
  and another feed had put a ninth load on a branch of the core tree.
* The SRAM clock lead fell to 0.267 ns at global route and 0.277 ns on the
  final layout, under the window of 0.3 to 0.5 ns.
* Utilization rose to 54.7% at the tree and 55.5% on the final layout. The
  clock trees held 2,285 buffers and 1,081 inverters of 72,474 um2, against
  1,320 and 154 of 24,970 um2 on the layout of ``chip_gates_1``.

The tree builder made some trees behind the gates up to 2.9 ns deep and put
the core registers at 4.06 ns on average, against 2.19 ns in ``chip_gates_1``,
and reported that it had made two trees end up to 1.3 ns later than they
could, so that paths into later trees would keep their hold.

.. list-table::
   :header-rows: 1

   * - unit (``u_core/``)
     - gates
     - registers
     - subtree latency, tree (ns)
     - to the free mean, tree (ns)
     - worst enable slack, tree (ns)
     - to the free mean, route (ns)
   * - ``u_accum_l``
     - 5
     - 276
     - 0.476 to 0.658
     - -0.006 to +0.063
     - 1.629
     - -0.035 to +0.041
   * - ``u_accum_r``
     - 6
     - 276
     - 0.456 to 0.632
     - +0.005 to +0.079
     - 1.103
     - +0.007 to +0.225
   * - ``u_bist``
     - 5
     - 48
     - 0.304 to 0.635
     - -0.001 to +0.031
     - 1.273
     - -0.027 to +0.045
   * - ``u_host_rx``
     - 42
     - 501
     - 0.305 to 0.926
     - -0.087 to +0.064
     - 1.541
     - -0.042 to +0.198
   * - ``u_host_tx``
     - 6
     - 359
     - 0.513 to 0.642
     - -0.010 to +0.048
     - 1.422
     - -0.027 to +0.076
   * - ``u_ingest_l``
     - 51
     - 451
     - 0.292 to 0.608
     - -0.030 to +0.080
     - 2.809
     - -0.080 to +0.195
   * - ``u_ingest_r``
     - 50
     - 400
     - 0.298 to 0.372
     - -0.028 to +0.107
     - 2.474
     - -0.047 to +0.212
   * - ``u_loop``
     - 32
     - 886
     - 0.270 to 1.823
     - -0.082 to +0.055
     - 1.113
     - -0.008 to +0.218
   * - ``u_pps``
     - 1
     - 32
     - 0.499
     - -0.002
     - 2.973
     - -0.042
   * - ``u_sched``
     - 16
     - 974
     - 0.390 to 2.876
     - -0.048 to +0.070
     - 1.015
     - -0.057 to +0.182
   * - ``u_sums``
     - 5
     - 278
     - 0.486 to 0.641
     - -0.006 to +0.048
     - 1.451
     - +0.007 to +0.101
   * - ``u_test``
     - 12
     - 601
     - 0.435 to 0.640
     - -0.037 to +0.036
     - 1.357
     - -0.048 to +0.112

The worst enable slack, 1.015 ns at the scheduler's write-back gate, is the
budget left to its enable at the slow corner. The scan shift and BIST
simulations passed on the final netlists, as did sign-off's slack and clocks
checks (setup +0.186 ns, hold +0.063 ns, port registers in shift mode within
0.191 ns of their mean). Feeding 231 gates took 25 minutes of the clock tree
stage.

Trials
------

Each trial changed the clock tree stage alone and was judged at the tree and
the global route.

.. list-table::
   :header-rows: 1

   * - trial
     - gated means from the free mean, tree (ns)
     - core registers' mean, tree (ns)
     - global route
   * - first run
     - -0.087 to +0.115
     - 4.06
     - no overflow
   * - a feed taps no branch that already drives eight loads
     - -0.124 to +0.181
     - 4.06
     - 8 tracks over
   * - the same, with branches within 1,600 um
     - -0.102 to +0.166
     - 4.09
     - 7 tracks over
   * - the same, with leaves of seven sinks, so that every leaf has room
     - -0.275 to +0.562
     - 2.94
     - 13 tracks over
   * - the builder balances neither against the trees behind the gates nor
       against the band's insertion and makes no tree wait, the band's pin is
       fed for its insertion, taps as in the second row
     - -0.295 to +0.640
     - 3.22
     - 4 tracks over

On the tree alone, without feeds, the last trial halved the clock trees
(37,233 um2 against 72,429) and kept every gated tree under 0.79 ns, but with
taps limited to branches that have room the feeds could not bring the small
gates back, and the band's feed missed its aim by 0.22 ns at global route.
Once a feed may not tap a full branch, the feeds of the small gates reach
farther and the global route overflows. The stage took the overflow for a
failure in every trial, where the flow of ``chip_gates_2`` leaves overflow
into the layer adjustments' reserve alone to the detailed router. No trial
was kept.

Open
----

These items stand for the flow of this run. ``chip_gates_2`` records what
the later flow changed for the first and the fourth.

* Fanout at the feeds' taps: sign-off fails the first run's layout on three
  clock pins with more than eight loads. Taps limited to branches with room
  overflowed the global route in every trial.
* Utilization: 55.5% on the final layout against at most 53%. The trees
  cost 72,474 um2, about 2.6% of the core, and the gated RTL itself adds
  about 0.4% of the core over the netlist of ``chip_gates_1``.
* SRAM clock lead: 0.267 ns at global route and 0.277 ns on the final
  layout, under 0.3 ns.
* Deep trees: the builder makes some gated trees up to 2.9 ns deep and puts
  the core registers near 4.1 ns. A gate with such a tree samples its enable
  that much earlier than its registers.
* Time: feeding 231 gates takes 25 to 35 minutes of the clock tree stage.

Power, the proof of the gated RTL against release 1.1, DRC, LVS and the
whole sign-off were not run.
