Utilization and alignment of the gated chip
============================================

The layout of :doc:`chip_gates_2` (flow of commit ``fdb95c1``) drew 67.8 mW
but held 55.1% of the core against the limit of 53%, and its gated registers
lay 1.3 ns before to 0.9 ns after the registers that no gate drives. This
record covers the layouts of the flow of commits ``9b03b40`` to ``b91ffa0``
on the same floorplan, built from synthesis to the final layout in two to
three minutes each.

Cause
-----

Against release 1.1 the chip's standard cells had grown by 68,000 µm²:

.. list-table:: Standard cells of the chip level by kind, release 1.1 to ``chip_gates_2`` (µm², antenna cells not counted)
   :header-rows: 1

   * - kind
     - release 1.1
     - ``chip_gates_2``
   * - hold buffers
     - 4,600
     - 39,558
   * - clock tree cells
     - 20,646
     - 37,233
   * - clock gates and their feeds
     - 0
     - 12,589
   * - logic, repair, ties and spares
     - 783,228
     - 787,580
   * - all
     - 808,473
     - 876,960

* Hold repair pads every end that meets its margin narrowly, as well as those
  that miss it. In the fast corner's hold ECO that came to 1,400 buffers for
  57 failing ends in the functional mode and 752 for 13 in shift mode, most
  of them on scan hops between gated and free registers.
* The leaves of the chip's trees aimed at 83.6 ps, so each leaf drove about
  four of a gate's registers, with 8-fold inverters, and the core tree ran
  28 cells deep.
* The gated registers kept their recirculating multiplexers.
* The feeds of the block buffer's 84 entry gates all wanted the few branches
  that arrive early enough near them, and those were full (eight loads or two
  feeds), so the gates took leaf branches and stayed late. Gates early on
  the lean tree could only step their feed through one delay cell, and a
  feed stepped into a delay cell on a long wire lost its delay at global
  route, where the stage gives such a feed the strongest buffer. The rounds
  also aimed at the free registers' mean as it was before any feed loaded
  the branches.

Fix
---

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - utilization
     - hold cells
     - gated means from the free ones, global route (ns)
   * - ``fdb95c1``
     - (``chip_gates_2``)
     - 55.1%
     - 4,355
     - -1.48 to +0.62
   * - ``9b03b40``
     - hold repair only where an end misses its margin; chip leaves at 0.15 ns
     - 54.0%
     - 1,246
     - -1.00 to +1.11
   * - ``dabbe19``
     - 624 gated registers without their hold multiplexer (RTL)
     - 53.8%
     - 1,469
     - -1.39 to +0.60
   * - ``2e21d2d``
     - small gates share feeds, aims taken in every round, delays trimmed
       per gate in front of its clock input
     - 53.1%
     - 370
     - -0.16 to +0.38
   * - ``ac66a17``
     - cells made smaller at global route where setup has over 0.25 ns;
       setup and hold ECO at the slow corner; lead ECO on eight branches
     - 52.99%
     - 359
     - -0.16 to +0.38
   * - ``ced115e``
     - gate feeds start as 4-fold buffers
     - 52.96%
     - 405
     - -0.11 to +0.35

Four trials were taken back. Clock trees of buffers alone (no inverters)
made the core tree 706 cells and 4.2 ns deep (54.7%). Leaves at 0.2 ns made
it 713 cells (54.6%). A skew limit of 0.25 ns, then 0.22 ns, gave fewer tree
cells but more hold cells and, at 0.25 ns, a setup miss of 0.21 ns (54.1%
and 53.2%). One tie cell for eight neighbouring SRAM inputs was split again
by the repair, which gives every input of a block its own tie, and a trunk of
six buffers from the clock pad to the centre of the core left the tree 801
cells deep.

The power recovery at global route took 5,300 µm² and left 0.35 ns of setup
there, but after routing the slow corner's wires (capacitance ×1.12) left
one adder path into ``u_accum_r``'s dump bank 0.196 ns short and three input
ports of the sample and host domains 0.105 ns short of hold, whose trees had
grown on their routed wires. The sign-off command saw the same (setup
-0.065 ns, hold -0.144 ns at the slow corner). The slow corner's ECO
(``10_eco_slow``) repairs both on the scaled wires, and the lead ECO, which
tries every cell on eight branches, brought ``u_acc_r1``'s lead from 0.295
to 0.322 ns.

The core tree's builder still varies with the placement: 414 buffers at
1.7 ns on the layout of ``9b03b40`` and 657 at 2.4 ns after the RTL change,
which costs about 4,000 µm².

Final layout
------------

Commit ``ced115e`` made the layout, and commit ``6d9c3ff`` the same layout
with the gate delay cells renamed. The first sign-off run of it stopped its
netlist readers on the delay cells' names: a cell carried its net's name,
then the brackets of the gate's generate block, and 33 and then 23 nets were
left without parasitics. Named ``gate_delay_N_cell`` on nets
``gate_delay_N``, the layout passes every sign-off check at both levels but
the chip's mutant score (:doc:`mutants_5`):

.. code-block:: text

   SIGNOFF PASS corr: 27 passed
   SIGNOFF OPEN chip (not signed off): 29 passed; open: mutants
   figures: ... power_mw=63.95 period_ns=6.982 setup_slack_ns=0.22415 hold_slack_ns=0.020543 ...

::

    PASS utilization: 53.0% (943686 um2 of cells in both levels, 545957 um2 of SRAMs, core 1676 x 1678 um)
    PASS clock-arrival/slow/sram-lead: SRAM clocks lead the top registers by 0.328 to 0.406 ns (window 0.3 to 0.5 ns)
    PASS clock-arrival/slow/func-gates: 221 clock gates, subtree latency 0.307 to 0.841 ns, their registers' means -0.206 to +0.313 ns from their clocks' means
    check_clock_slew: 12 passed, 0 failed
    check_flat_timing: 24 passed, 0 failed

.. list-table:: Standard cells of the chip level
   :header-rows: 1

   * - kind
     - cells
     - area (µm²)
   * - clock tree (buffers and inverters)
     - 1,944
     - 36,633
   * - clock gates
     - 221
     - 6,817
   * - hold buffers
     - 405
     - 4,235
   * - all, ``corr`` not counted
     - 47,683
     - 821,702
