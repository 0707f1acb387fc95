chip, first placement
=====================

The chip was synthesized with ``corr`` as a block (its Liberty and abstract
from the band's own placement), floorplanned from the synthesized area, given
its pad ring, scan chains and grid, and placed. The run used the RTL as of
commit bb30646, the first with all units in. It meets the core clock with
0.31 ns to spare at the slow corner.

Cells
-----

.. list-table::
   :header-rows: 1

   * - count
     - synthesized
     - placed
   * - standard cells
     - 44,696
     - 52,315
   * - buffers
     - 2,448
     - 6,245
   * - without buffers
     - 42,248
     - 46,070
   * - registers
     - 7,586
     - 7,586 scan flops and 18 lockup latches
   * - cell area
     - 718,642 um2
     - 885,073 um2

Besides these, the netlist holds 64 pads, nine SRAMs and ``corr``. With the
band's 7,323 cells, the two levels hold 52,019 standard cells after synthesis,
against the plan's estimate of 31,000 at four lanes.

Core and die
------------

The core is square and sized for 53% utilization by the standard cells of both
levels, the hold budget of the memory inputs and the memories:

.. list-table::
   :header-rows: 1

   * - term
     - area (um2)
   * - cells of the top, synthesized
     - 718,642
   * - cells of ``corr``, synthesized
     - 113,440
   * - hold budget (about 1,300 delay cells)
     - 21,000
   * - nine SRAMs
     - 545,957
   * - sum
     - 1,399,039

The core side is sqrt(1,399,039 / 0.53) = 1,624.7 um, rounded up to whole
sites and rows: 1,624.80 x 1,625.40 um. The two history strips side by side
with an 80 um channel would need only 1,485.7 um. Around the core lie 35 um of
margin, the 180 um pads and 140 um for the bond pads and seal ring, so the die
is 1,625.40 + 2 x 355, rounded up to 2,336 um.

The height table of the plan, scaled by 1,625.40 / 1,500 and with every row a
whole number of cell rows, places the strips as follows (core coordinates):

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - x (um)
     - y (um)
   * - ``u_hist_r``, ``u_hist_l``
     - MX
     - 0, 921.60
     - 0 to 136.97
   * - ``u_acc_l1``
     - MX
     - 840.00
     - 192.78 to 257.14
   * - ``u_acc_r1``
     - MX
     - 0
     - 306.18 to 370.54
   * - ``u_acc_l0``
     - MX
     - 840.00
     - 419.58 to 483.94
   * - ``u_acc_r0``
     - MX
     - 0
     - 532.98 to 597.34
   * - ``u_corr``
     - R0
     - 157.44
     - 714.42 to 971.46
   * - ``u_state0``
     - R0
     - 0
     - 1,088.64 to 1,153.00
   * - ``u_state1``
     - R0
     - 840.00
     - 1,202.04 to 1,266.40
   * - ``u_state2``
     - R0
     - 0
     - 1,315.44 to 1,379.80

The north-east keep-out covers 325 x 325 um from (1,299.84, 1,300.32), with
``u_state1`` ending 34 um below it.

Utilization, measured by the floorplan check as the plan defines it (cells of
both levels with scan and repair, and the SRAMs, over the core), is 59.3% on
this placement. Scan flops (63.5 um2 against 49.0 um2 for a plain flop) and the
repair buffers account for the difference from the 53% that sized the core.

Timing
------

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ns)
     - TNS (ns)
   * - repair before legalization (test engine not yet in the RTL)
     - -1.459
     - -15.9
   * - repair after legalization (test engine not yet in the RTL)
     - +0.211
     - 0
   * - repair after legalization, full RTL
     - +0.310
     - 0

Legalization in the crowded bays moved cells by up to 128 um, which undid the
repair of the accumulator update (read register, 20-bit add, write-data select
into ``A_DIN``)::

    u_core/u_accum_l/u_acc_l0/u_macro/A_DIN[55] (RM_IHPSG13_1P_64x64_c2_bm_bist)    7.16    8.62   -1.46 (VIOLATED)

The repair now runs on the legal placement and is followed by a second, small
legalization. The worst paths of the full RTL end in the test engine's CORDIC
stage, 47 cells deep from the cross-polar product::

    Startpoint: u_core/u_test/cross_q[8]$_DFFE_PP0P_
    Endpoint: u_core/u_test/cordic_x[10]$_DFFE_PP0P_
                6.107   data arrival time
                6.417   data required time
                0.310   slack (MET)

Slack of the paths that the plan budgets:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
   * - accumulator update into ``A_DIN``
     - +0.397
   * - accumulator read to its first register
     - +0.510
   * - state read to its first register
     - +0.519
   * - history read to its first register
     - +0.509
   * - into the pins of ``corr``
     - +3.038
   * - from the pins of ``corr``
     - +1.099

The forwarded host clock ``host_tx_clk`` is the one endpoint that the flow's
check reports as unconstrained at the chip. The early sign-off run on this
placement passes its constraint checks.

Not checked: hold, the clock tree, routing and DRC. The band is timed by a view
with ideal clocks.
