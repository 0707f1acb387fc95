Both levels placed at three lanes
=================================

Both levels were rebuilt through placement at ``LANES`` = 3, from the RTL of
commit fb78912, with the floorplan scripts as they stood. ``corr`` was placed
first and its views written, and the chip was then synthesized and placed
against them. The four lane figures come from the same flow at commit 8a6a2ee,
rebuilt in a clean folder for the comparison.

Size
----

The band keeps its 1,300 um width, so its height falls with the cells. The
chip's core is sized from the synthesized cell area of both levels, the hold
budget and the SRAMs, as in :doc:`chip_place_1`, and shrinks with them.

.. list-table::
   :header-rows: 1

   * - figure
     - four lanes
     - three lanes
   * - ``corr`` rows, core
     - 65, 1,299.84 x 245.70 um
     - 55, 1,299.84 x 207.90 um
   * - chip core
     - 1,584.96 x 1,587.60 um
     - 1,537.92 x 1,538.46 um
   * - chip die
     - 2,298 um
     - 2,249 um
   * - utilization at placement
     - 59.2%
     - 59.1%

Utilization stays six points over the plan's 53% at either lane count, because
the core is still sized before the scan flops and the repair buffers.

Cells
-----

.. list-table::
   :header-rows: 1

   * - level
     - lanes
     - synthesized
     - placed
     - placed buffers
     - placed area (um2)
   * - ``corr``
     - 4
     - 7,400
     - 8,576
     - 1,137
     - 138,970
   * - ``corr``
     - 3
     - 6,201
     - 7,259
     - 1,130
     - 118,847
   * - ``chip``
     - 4
     - 38,810
     - 45,810
     - 5,608
     - 803,603
   * - ``chip``
     - 3
     - 35,280
     - 41,977
     - 4,936
     - 732,392

Every register is a scan flop after placement. The chains at three lanes are
2,484, 2,485 and 2,485 flops long, with 304, 305 and 305 of them in ``corr``.

Timing
------

.. list-table::
   :header-rows: 1

   * - level
     - WNS, four lanes (ns)
     - WNS, three lanes (ns)
     - TNS (ns)
   * - ``corr``
     - +0.568
     - +0.363
     - 0
   * - ``chip``
     - +0.263
     - +0.248
     - 0

At three lanes the worst path of ``corr`` ends in the sum tree and the code
generator, and the chip's worst path is the history read into its first
register, with 5.70 ns of access time::

    u_sum/total[1][1][5][10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.41    6.05    0.36 (MET)
    u_code/position[36]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.40    6.03    0.36 (MET)
    u_core/u_history/read_l[21]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.38    6.13    0.25 (MET)

The placement checks and the floorplan check pass but for utilization. Hold,
the clock tree and routing were not run.
