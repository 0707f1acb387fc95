corr, first placement
=====================

The band was synthesized, floorplanned, scanned, gridded and placed on its own
constraints (func mode) for the first time. It meets its clock with 0.48 ns to
spare at the slow corner, with scan flops in and ideal clocks.

Band size
---------

The band spans the core between the two ingest ends, so its width is fixed at
1,300 um by the plan. Its height follows from the synthesized cell area, grown
by a tenth for the scan flops, at a density of 0.40. The low density leaves
room for the signals, which route on Metal2 and Metal3 only.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cell area
     - 113,440 um2
   * - rows (113,440 x 1.10 / (0.40 x 1,300) / 3.78, rounded up)
     - 64
   * - core
     - 1,299.84 x 241.92 um
   * - die (two rows above and below, ten sites at each end)
     - 1,309.44 x 257.04 um
   * - placed cell area, with scan and repair
     - 137,259 um2 (44% of the die)

A global route on Metal2 and Metal3 of the placed band used 19% of Metal2 and
27% of Metal3, without overflow::

    Metal2          102791         19400           18.87%             0 /  0 /  0
    Metal3          125021         33379           26.70%             0 /  0 /  0
    Total           227812         52779           23.17%             0 /  0 /  0

Cells
-----

.. list-table::
   :header-rows: 1

   * - count
     - synthesized
     - placed
   * - all cells
     - 7,323
     - 8,481
   * - buffers
     - 139
     - 1,175
   * - without buffers
     - 7,184
     - 7,306
   * - registers
     - 1,031
     - 1,031 (all scan flops)

The placed buffers are the port buffers, the scan enable tree, the reset tree
and the repairs of placement. A tree of 149 buffers that the scan step first
built on ``scan_en`` was taken out again by the timing-driven placer, which
buffers the enable itself (no net of it drives more than eight pins), so the
flow now builds its own tree only where the placer leaves more.

Scan chains
-----------

Three chains of 343, 344 and 344 flops, one clock domain, no lockup latch. Each
chain takes a third of the flops by x and runs in 20 um strips up and down the
band. None ends on a synchronizer, as the band has none.

Timing
------

The legalizer moved cells enough to undo part of the timing repair, so the
repair was moved after legalization and followed by a second, small
legalization.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ns)
     - TNS (ns)
   * - repair before legalization
     - +0.422
     - 0
   * - repair after legalization
     - +0.483
     - 0

The worst paths end in the carrier NCO and the code generator::

    u_nco/lane_octant[11]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.41    5.92    0.48 (MET)
    u_code/lane_chips[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.38    5.89    0.49 (MET)
    u_nco/lane_octant[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.41    5.91    0.50 (MET)

The placed netlist was proved equal to the RTL with ``scan_en`` held at 0 and
the scan outputs left out. The placement checks of the CI run passed: every
constraint name is found, every endpoint is timed and every supply pin is
connected.

Not checked: hold, clock tree, detailed routing and DRC, which the flow does
not build yet. The timing views of the band are written from this placement
with ideal clocks.
