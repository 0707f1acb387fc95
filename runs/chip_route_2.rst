The frozen RTL on the frozen outline
====================================

This run takes the RTL of the sums readout (the LHCP accumulators' early and
late sums, ``sums_read`` and the REJECT rule of the third review) through the
flow of :doc:`chip_route_1`. Synthesis of the chip grew from 35,399 to 38,046
cells (6,911 registers), and the floorplan's estimate of the final cell area
from 897,285 to 941,615 um2. At 53% that gives a core side of 1,675.3 um
instead of 1,650.2 um, and this netlist is the one frozen, so its outline is
now fixed in the floorplan: core 1,675.68 x 1,678.32 um, die 2,439 um.

Two faults of the flow showed on the larger core and were fixed:

* The power grid stage stopped on its own TopMetal2 check: with the stock
  offset, the last TopMetal2 pair straddled the north core edge and came
  4.5 um from the ring's 10 um line, below the 5 um that lines wider than
  5 um need. The pairs are now centred in the core's height, which leaves the
  same clearance at both ends whatever the core.
* The clock tree aimed the SRAM clocks 0.4 ns ahead of the mean arrival over
  ``all_registers -clock clk_core``, which also returns the 527 registers of
  the sample, host and divided domains through their test clock muxes. Their
  later trees pulled the mean down by 0.11 ns, and the SRAMs led by 0.469 to
  0.665 ns on the routed layout (:doc:`layout_checks_1`). Only pins that
  ``clk_core`` alone reaches are counted now, and the lead is 0.344 to
  0.439 ns at the slow corner, within the planned 0.3 to 0.5 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
   * - clock tree
     - +0.537
     - 0
     - +0.115
     -
   * - global route, after repair
     - +0.432
     - 0
     - +0.140
     - 0 (7,732 tracks in the first routes)
   * - shift-mode hold repair
     -
     -
     - -0.933 to +0.153 (26 buffers, shift mode)
     -
   * - antenna diodes, route again
     - +0.436
     - 0
     - +0.145
     - 0
   * - detailed route, extracted
     - +0.441
     - 0
     - +0.040
     - 0 violations, 0 antenna faults

The detailed route repaired 142 antenna faults in its first round and 3 in
the next. The routed chip has 46,050 standard cells (39,724 without buffers
and delay cells, 681 antenna diodes) of 788,038 um2, and ``corr`` 7,669 of
120,638 um2. With the SRAMs' 545,957 um2, utilization as the plan defines it
is 52.0% of the 1,675.68 x 1,678.32 um core. The scan chains are 2,608, 2,608
and 2,609 bits.

The project's layout checks (``make layout-checks``) on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels with their parasitics
     - setup +0.441 ns (slow), hold +0.040 (slow), +0.025 (typical), +0.003 ns
       (fast), in func, shift and bist; worst path across ``corr`` +0.657 ns
       setup, +0.223 ns hold
   * - SRAM clock lead at the slow corner
     - 0.344 to 0.439 ns
   * - TopMetal2 beside lines over 5 um, keep-out
     - pass
   * - IR drop, the check's own session at default activities
     - VDD 2.064% in the chip (limit 2%), 1.887% shared with ``corr``; VSS
       1.922%. The session's default activities give ``corr`` about four
       times its workload power, so the sign-off run's figure decides.

Not covered by this run: the GDS, DRC, LVS and the whole sign-off run.
