Spare cells
===========

Stage ``5_spares`` (``flow/spare_cells.tcl``) places groups of spare cells after
the scan chains are stitched. It finds the logic regions from the modules
that the registers of the global placement belong to, shares the groups out
in proportion to each region's cells, and puts each group at the cell nearest
the centroid of an equal share of the region. Each group hangs on one
``sg13g2_tielo`` with eight loads, the kit's fanout limit, and every spare is
firm and dont_touch, so that placement and repair keep it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - groups
     - 157 (83 of inverter, NAND, NOR and AND-OR; 74 of inverters, OR-AND and
       multiplexer)
   * - spare cells
     - 628 and 157 ties, 7,255.8 um2 (1.00% of the chip's cell area)
   * - utilization, final layout
     - 52.6% (52.2% on ``signoff_chip_2`` without spares)

Flops are left out: a dont_touch flop on a clock net stops the tree builder,
and one with a tied clock fails the clocks and structure checks. The plan's
Spare cells section gives the groups by region and how a metal-only change
takes one. On the layout of ``signoff_chip_3`` all 785 cells are in place with
their inputs tied, and the structure, equivalence and rtl checks need no
entry for them.
