Core sized for the final layout
===============================

The plan counts utilization on the final layout: the standard cells of both
levels with scan, clock tree, repair and hold buffers, and the SRAMs, over the
whole core. The first two placements sized the core from the synthesized cells
alone and measured 59.1% at three lanes (:doc:`chip_place_2`). The floorplan
scripts now add what the layout adds to the netlists, so that the core is sized
for the cells that the final layout will hold.

Derivation
----------

Every flop is swapped for its scan twin, so the swap is counted exactly from
the netlist. ``sg13g2_sdfrbpq_1`` takes 63.50 um2 against 48.99 um2 for
``sg13g2_dfrbpq_1``, which adds 14.51 um2 a flop. The band's floorplan writes
its cell area, its scan growth and its flop count for the top, and also sizes
its own rows from the cells with their twins (57 rows in place of 55).

The other growth is taken from what this flow measured. At the placement of
:doc:`chip_place_2`, the placed standard cells exceeded the synthesized cells
and their scan twins by 48,339 um2 at the top (8.2% of its synthesized area)
and by 8,072 um2 in ``corr`` (8.3%). These are the tie cells of the SRAMs'
unused inputs (1,086 cells, 7,882 um2), the port buffers of ``corr``, the scan
enable buffers, the lockup latches and the repair buffers. A trial clock tree
on the same placement took 2,003 um2 for the band's 914 flops (2.2 um2 a flop)
and 21,047 um2 for the top's 6,581 sinks (3.2 um2 a sink), so the tree is
allowed 3.2 um2 a flop. The hold buffers of the memory inputs keep the plan's
budget of 21,000 um2 (about 1,300 delay cells).

.. list-table::
   :header-rows: 1

   * - term
     - area (um2)
   * - cells of the top, synthesized
     - 589,417
   * - cells of ``corr``, synthesized
     - 97,433
   * - scan twins of 7,454 flops (6,540 and 914)
     - 108,196
   * - repair and ties, 8.3% of the synthesized cells
     - 57,009
   * - clock tree, 3.2 um2 a flop
     - 23,853
   * - hold buffers
     - 21,000
   * - standard cells of the final layout
     - 896,908
   * - nine SRAMs
     - 545,957
   * - sum
     - 1,442,865

The core side is sqrt(1,442,865 / 0.53) = 1,650.0 um, rounded up to whole
sites and rows: 1,650.24 x 1,651.86 um. The die adds 355 um a side and is
2,362 um. The band stays 1,309.44 um wide (1,300 um of core) and leaves about
170 um at each end for the ingest logic. The height table, scaled by
1,651.86 / 1,500, uses 1,417.5 um below the control logic, and the keep-out is
330 x 330 um in the north-east corner. The pads keep their table order at the
wider pitch.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - sized from synthesis
     - sized for the final layout
   * - core
     - 1,537.92 x 1,538.46 um
     - 1,650.24 x 1,651.86 um
   * - die
     - 2,249 um
     - 2,362 um
   * - ``corr`` core
     - 1,299.84 x 207.90 um
     - 1,299.84 x 215.46 um
   * - placed cells, both levels
     - 851,238 um2
     - 857,184 um2
   * - utilization at placement
     - 59.1%
     - 51.5%
   * - WNS, ``corr`` (ns)
     - +0.363
     - +0.406
   * - WNS, ``chip`` (ns)
     - +0.248
     - +0.256

The floorplan check now passes::

    PASS utilization: 51.5% (857184 um2 of cells in both levels, 545957 um2 of SRAMs, core 1650 x 1652 um; target 53% +/- 2.5)

With the tree and hold allowances added to the placed cells, the final layout
would stand at 53.1%. Placement grew the top by 9.1% of its synthesized area
in the larger core, against 8.2% in the smaller one, so the repair allowance
is the figure to check again once the tree and the routes are built.

The worst path of the chip is now the accumulator update into ``A_DIN``, and
that of ``corr`` ends in the carrier NCO::

    u_core/u_accum_l/u_acc_l1/u_macro/A_DIN[56] (RM_IHPSG13_1P_64x64_c2_bm_bist)    7.48    7.23    0.26 (MET)
    u_nco/phase_out[31]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)    6.40    5.99    0.41 (MET)

Not checked: the clock tree, hold and routing of this core. The RTL is that
of commit fb78912.
