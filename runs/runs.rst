Runs
====

Each row is a run of the flow that decided something, oldest first. Timing is
at the slow corner (slow_1p08V_125C) with 5% on-chip variation and 0.21 ns of
setup uncertainty, on placement with estimated wires and ideal clocks, scan
flops and clock gates in. The memories are timed by the kit's Liberty, and the
top times ``corr`` by the view written from its own placement. Hold, global
route overflow and DRC are measured only once the flow builds the clock tree
and routes, which it does not do yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - cells, without buffers
     - cell area (um2)
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
   * - `corr_place_1 <corr_place_1.rst>`_
     - corr
     - placement
     - 8,481, 7,306
     - 137,259
     - +0.483
     - 0
     - not run
     - 0 (Metal2 and Metal3 only)
     - not run
   * - `chip_scan_1 <chip_scan_1.rst>`_
     - chip
     - placement
     - (test engine not yet in)
     -
     - +0.211
     - 0
     - not run
     - not run
     - not run
   * - `chip_place_1 <chip_place_1.rst>`_
     - chip
     - placement
     - 52,315, 46,070
     - 885,073
     - +0.310
     - 0
     - not run
     - not run
     - not run
   * - `synth_lanes <synth_lanes.rst>`_
     - corr
     - synthesis
     - 6,201, 6,017
     - 97,433
     -
     -
     - not run
     - not run
     - not run
   * - `synth_lanes <synth_lanes.rst>`_
     - chip
     - synthesis
     - 35,554, 33,381
     - 588,831
     -
     -
     - not run
     - not run
     - not run
   * - `chip_place_2 <chip_place_2.rst>`_
     - corr
     - placement
     - 7,259, 6,129
     - 118,847
     - +0.363
     - 0
     - not run
     - not run
     - not run
   * - `chip_place_2 <chip_place_2.rst>`_
     - chip
     - placement
     - 41,977, 37,041
     - 732,392
     - +0.248
     - 0
     - not run
     - not run
     - not run
   * - `chip_place_3 <chip_place_3.rst>`_
     - corr
     - placement
     - 7,294, 6,221
     - 118,727
     - +0.406
     - 0
     - not run
     - not run
     - not run
   * - `chip_place_3 <chip_place_3.rst>`_
     - chip
     - placement
     - 42,312, 36,887
     - 738,457
     - +0.256
     - 0
     - not run
     - not run
     - not run
