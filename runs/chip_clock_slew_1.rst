Clock-path transition
=====================

The constraints set no transition limit on clock paths, so only sign-off's
bar at the typical corner (150 ps at clock pins) judged the trees. On the
layout of ``signoff_chip_2`` the worst clock-path pin was the input of an SRAM
feed buffer, 0.489 ns at the slow corner on its parasitics.

The plan now derives a limit of 0.35 ns at the slow corner (Clock trees,
in the Clocks section), and every mode's constraints of both levels carry it
as ``set_max_transition -clock_path``. The project's clock-slew check judges
every pin of every tree (buffers, inverters, muxes, the pads' core side,
register, SRAM and ``corr`` clock pins) at each corner and mode against the
limit of that mode's constraints, and fails where the constraints have none.
The pads' board side (1.0 ns board edges into the clock pads, and
``host_tx_clk`` into 10 pF) is reported but not judged.

Given the limit, the tree builder aims its leaves at it (167 ps at ``corr``,
against the 83.6 ps that it takes from the kit's buffers without one). At
``corr`` that built a tree of 151 buffers for 147, with 160 ps at the
registers for 85 ps, and the new routes left 8 tracks of overflow at the pins
stage. An aim of 85 ps still left 2. The builder is therefore given the
buffers' own 83.6 ps (``-max_slew``), and ``corr``'s layout came out identical
to the one signed off in ``signoff_corr_3``.

At the chip the limit was met everywhere but on the RHCP clock's pad branch,
where the builder had put an ``sg13g2_inv_1`` ahead of a long wire: 0.394 ns
at the slow corner after routing. The clock tree stage now enlarges each tree
cell whose loads see over 80% of the limit on the placement's estimate, up to
four rounds, before the feeds are chosen.

.. list-table::
   :header-rows: 1

   * - layout
     - worst clock-path pin, slow corner (ns)
   * - ``signoff_chip_2`` (no limit)
     - 0.489, SRAM feed buffer input
   * - first layout with the limit
     - 0.394, RHCP pad branch (``sg13g2_inv_1``)
   * - ``signoff_chip_3``
     - 0.319, ``clkbuf_7_0_0__01004_/A``

On the layout of ``signoff_chip_3`` the check passes in all three modes at the
three corners (``make check-clock-slew``). Register clock pins stay at or
below 0.086 ns and SRAM clock pins at or below 0.195 ns at the slow corner.
