Synthesis at three and four lanes
=================================

Both levels were synthesized at ``LANES`` = 4 and ``LANES`` = 3 from the same
flow, each from a clean build folder, at the slow corner and 6.982 ns. The four
lane netlists come from commit 8a6a2ee, the last with four lanes, and the three
lane netlists from commit 37a9a33, which changes only the lane count. The top
was synthesized against the view of ``corr`` from its own placement at the
same lane count.

Counts are standard cells. The top's netlist also holds 64 pads, nine SRAMs
and ``corr``, which are left out (74 instances). Buffers are the
``sg13g2_buf_*`` cells of the netlist, and areas are the cells' LEF areas.

.. list-table::
   :header-rows: 1

   * - level
     - lanes
     - cells
     - buffers
     - cells without buffers
     - area (um2)
     - area without buffers (um2)
     - registers
   * - ``chip``
     - 4
     - 38,810
     - 2,356
     - 36,454
     - 648,936
     - 627,390
     - 7,204
   * - ``chip``
     - 3
     - 35,554
     - 2,173
     - 33,381
     - 588,831
     - 569,143
     - 6,540
   * - ``corr``
     - 4
     - 7,400
     - 104
     - 7,296
     - 114,808
     - 113,943
     - 1,061
   * - ``corr``
     - 3
     - 6,201
     - 184
     - 6,017
     - 97,433
     - 95,885
     - 914

Both levels together hold 46,210 cells at four lanes and 41,755 at three. One
lane less takes 3,256 cells (8.4%) and 664 registers from the top, which keeps
18 channels in place of 24, and 1,199 cells (16%) and 147 registers from
``corr``, which loses one lane of correlators.

The RTL of commit fb78912 (the count of dropped samples) synthesizes the top
to 35,280 cells (2,017 buffers, 588,842 um2) and leaves ``corr`` unchanged.
The placement in :doc:`chip_place_2` was made from it.
