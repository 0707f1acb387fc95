Runs
====

Each row is a run of the flow that decided something, oldest first. Timing is
at the slow corner (slow_1p08V_125C) with 5% on-chip variation, 0.21 ns of
setup and 0.05 ns of hold uncertainty, and scan flops and clock gates in.
Placement is timed with estimated wires and ideal clocks, the clock tree with
propagated clocks, and the global route with the wires of its routes. The
memories are timed by the kit's Liberty, and the top times ``corr`` by the view
written from its placement, and from its clock tree since run ``cts_grt_1``.
Hold is measured from the clock tree on, at the slow corner only. The detailed
route is timed on extracted wires, and its DRC count is the router's own.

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
   * - `cts_grt_1 <cts_grt_1.rst>`_
     - corr
     - clock tree
     - 7,441, 6,367
     - 120,736
     - +0.327
     - 0
     - +0.216
     - not run
     - not run
   * - `cts_grt_1 <cts_grt_1.rst>`_
     - corr
     - global route
     - 7,441, 6,367
     - 120,736
     - +0.294
     - 0
     - +0.209
     - 0
     - not run
   * - `cts_grt_1 <cts_grt_1.rst>`_
     - chip
     - clock tree
     - 44,346, 37,952
     - 762,962
     - +0.407
     - 0
     - +0.092
     - not run
     - not run
   * - `cts_grt_1 <cts_grt_1.rst>`_
     - chip
     - global route
     - not kept
     -
     - +0.055
     - 0
     - +0.132
     - 731 tracks
     - not run
   * - `corr_route_1 <corr_route_1.rst>`_
     - corr
     - global route with pin diodes
     - 7,443, 6,367
     - 121,984
     - +0.281
     - 0
     - +0.206
     - 0
     - not run
   * - `corr_route_1 <corr_route_1.rst>`_
     - corr
     - detailed route and fill
     - 7,443, 6,367
     - 121,984
     - +0.490
     - 0
     - +0.216
     - 0
     - 0
   * - `signoff_corr_1 <signoff_corr_1.rst>`_
     - corr
     - sign-off of the final layout
     - 7,443, 6,367
     - 121,984
     - +0.435
     - 0
     - +0.055 (fast corner)
     - 0
     - 0 (the kit's deck)
   * - `signoff_corr_2 <signoff_corr_2.rst>`_
     - corr
     - sign-off of the final layout, figures recorded
     - 7,443, 6,367
     - 121,984
     - +0.435
     - 0
     - +0.055 (fast corner)
     - 0
     - 0 (the kit's deck)
   * - `grt_channel_1 <grt_channel_1.rst>`_
     - chip
     - global route, corners of the channel kept free of cells
     - not kept
     -
     - +0.203
     - 0
     - +0.186
     - 468 tracks
     - not run
   * - `grt_channel_1 <grt_channel_1.rst>`_
     - chip
     - global route, views of ``corr`` from its routed layout
     - not kept
     - 761,168
     - -0.068
     - -0.117
     - +0.130
     - 2,162 tracks
     - not run
   * - `grt_channel_1 <grt_channel_1.rst>`_
     - chip
     - global route, the same with the corners kept free
     - not kept
     - 762,204
     - -0.429
     - -1.602
     - +0.178
     - 1,943 tracks
     - not run
   * - `chip_route_1 <chip_route_1.rst>`_
     - chip
     - global route, strips flush with the west edge
     - 41,719, 36,768 (placed)
     - 717,176 (placed)
     - +0.608
     - 0
     - +0.110
     - 0
     - not run
   * - `chip_route_1 <chip_route_1.rst>`_
     - chip
     - detailed route and fill, shift-mode hold repaired
     - 43,935, 37,473
     - 746,041
     - +0.518
     - 0
     - +0.099
     - 0
     - 0
   * - `layout_checks_1 <layout_checks_1.rst>`_
     - chip and ``corr``, flat
     - the project's layout checks on the routed levels
     -
     -
     - +0.490
     - 0
     - +0.023 (fast corner)
     -
     -
   * - `chip_route_2 <chip_route_2.rst>`_
     - chip
     - detailed route and fill, frozen RTL and outline
     - 46,050, 39,724
     - 788,038
     - +0.441
     - 0
     - +0.040
     - 0
     - 0
   * - `chip_hold_1 <chip_hold_1.rst>`_
     - chip
     - hold ECO at the fast corner, sign-off timing
     - 46,192, 39,724
     - 789,182
     - +0.303
     - 0
     - +0.024 (fast corner)
     - 0
     - 0
   * - `signoff_corr_3 <signoff_corr_3.rst>`_
     - corr
     - sign-off of the final layout at RTL freeze, SIGNOFF PASS
     - 7,669, 6,593
     - 121,980
     - +0.435
     - 0
     - +0.055 (fast corner)
     - 0
     - 0 (the kit's deck)
   * - `signoff_chip_1 <signoff_chip_1.rst>`_
     - chip
     - whole sign-off of the final layout, SIGNOFF FAIL (rtl, drc)
     - 47,487, 39,897
     - 798,955
     - +0.140
     - 0
     - +0.047 (fast corner)
     - 0
     - 10 (the kit's deck)
   * - `signoff_chip_2 <signoff_chip_2.rst>`_
     - chip
     - whole sign-off of the final layout, SIGNOFF FAIL (clocks), DRC and LVS clean
     - 46,446, 39,914
     - 794,607
     - +0.131
     - 0
     - +0.058 (fast corner)
     - 0
     - 0 (the kit's deck)
   * - `chip_shift_skew_1 <chip_shift_skew_1.rst>`_
     - chip
     - clock tree: test clock mux feeds balanced in shift mode
     -
     -
     -
     -
     -
     -
     -
   * - `chip_clock_slew_1 <chip_clock_slew_1.rst>`_
     - chip and ``corr``
     - clock-path transition limit in every mode, trees built to it
     -
     -
     -
     -
     -
     - 0
     -
   * - `chip_sram_lead_2 <chip_sram_lead_2.rst>`_
     - chip
     - SRAM feeds at the tree, at global route and by ECO on the routed chip
     -
     -
     -
     -
     -
     - 0
     - 0 (router)
   * - `chip_spares_1 <chip_spares_1.rst>`_
     - chip
     - spare cells, through the final layout
     -
     -
     -
     -
     -
     -
     -
   * - `flat_corners_1 <flat_corners_1.rst>`_
     - chip and ``corr``, flat
     - the project's flat timing on corner parasitics
     -
     -
     - +0.210
     - 0
     - +0.082 (fast corner)
     -
     -
   * - `mutants_4 <mutants_4.rst>`_
     - chip and ``corr``
     - mutant survivors: better tests and reasons
     -
     -
     -
     -
     -
     -
     -
   * - `signoff_corr_4 <signoff_corr_4.rst>`_
     - corr
     - sign-off with the clock-path limit and corner views, SIGNOFF PASS
     - 7,669, 6,593
     - 121,984
     - +0.435
     - 0
     - +0.055 (fast corner)
     - 0
     - 0 (the kit's deck)
   * - `signoff_chip_3 <signoff_chip_3.rst>`_
     - chip
     - whole sign-off, SIGNOFF FAIL on a pending row that now passes
     - 47,903
     - 812,018
     - +0.272
     - 0
     - +0.048 (fast corner, shift)
     - 0
     - 0 (the kit's deck)
   * - `release_1_0 <release_1_0.rst>`_
     - chip and ``corr``
     - ``make signoff`` with the release bars from a clean checkout, SIGNOFF PASS at both levels
     - 47,935 and 7,669
     - 812,251 and 121,984
     - +0.272 and +0.435
     - 0
     - +0.071 and +0.055 (fast corner)
     - 0
     - 0 (the kit's deck)
   * - `base_1_0_1 <base_1_0_1.rst>`_
     - chip
     - release 1.0 finished again from ``10_eco_shift`` in ``build/chip_1_0``, equal to the release byte for byte, so not timed again
     - 47,935
     - 812,251
     -
     -
     -
     -
     -
   * - `chip_eco_metal_1 <chip_eco_metal_1.rst>`_
     - chip
     - metal ECO of revision 1.1 on release 1.0's routed chip, fill and final checks
     - as release 1.0 (no cell added, moved or removed)
     - as release 1.0
     - +0.405 (final stage)
     - 0
     - +0.302 (final stage)
     - 0 (the ECO's nets)
     - 0
   * - `chip_eco_metal_2 <chip_eco_metal_2.rst>`_
     - chip
     - revision 1.1's change derived from synthesis, stage ``10_metal``, GDS and sign-off without the release bars (runs ``chip11a``, ``chip11b``)
     - 47,935
     - 812,251
     - +0.272 (sign-off)
     - 0
     - +0.071 (sign-off, fast corner)
     - 0
     - 0
   * - `release_1_1 <release_1_1.rst>`_
     - chip and ``corr``
     - ``make signoff`` with the release bars from a clean checkout of revision 1.1, SIGNOFF PASS at both levels
     - 47,935 and 7,669
     - 812,251 and 121,984
     - +0.272 and +0.435
     - 0
     - +0.071 and +0.055 (fast corner)
     - 0
     - 0 (the kit's deck)
   * - `chip_gates_1 <chip_gates_1.rst>`_
     - chip
     - clock gates split by region and fed from the tree, through the final layout, on the RTL with gates inferred by synthesis
     - 47,550
     - 812,450
     - +0.061 (sign-off)
     - 0
     - +0.069 (sign-off, fast corner)
     - 0
     - 0 (router)
   * - `power_budget_1_1 <power_budget_1_1.rst>`_
     - chip and ``corr``
     - release 1.1's workload power by unit, class and register bank, and the gates worth their cost
     - 47,935 and 7,669
     - 812,251 and 121,984
     -
     -
     -
     -
     -
   * - `chip_gates_2 <chip_gates_2.rst>`_
     - chip
     - the gated RTL's 164 gates split by region and fed from the core tree, through the final layout and sign-off (``build4``, 67.8 mW)
     - 38,555 at synthesis
     - 880,590
     - +0.074 (sign-off)
     - 0
     - +0.095 (sign-off)
     - 0
     - 0
   * - `chip_gates_3 <chip_gates_3.rst>`_
     - chip
     - the gated RTL through the final layout on the flow of ``chip_gates_1``, which sign-off fails on fanout at feed taps, at 55.5% utilization, and four trials of the tree stage
     - 52,926
     - 891,975
     - +0.186 (sign-off)
     - 0
     - +0.063 (sign-off, fast corner)
     - 0
     - 0 (router)
   * - `chip_gates_4 <chip_gates_4.rst>`_
     - chip
     - hold repair only where missed, shared and trimmed gate feeds, 624 registers without their hold multiplexer, power recovery and the slow corner's ECO: utilization 55.1% to 52.96%, through sign-off (63.95 mW)
     - 36,906 at synthesis
     - 821,702
     - +0.224 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 0
     - 0
   * - `mutants_5 <mutants_5.rst>`_
     - chip
     - the mutant check on revision 2.0's RTL: 24 of 30, two survivors that were equivalent before the hold multiplexers went
     -
     -
     -
     -
     -
     -
     -
   * - `release_2_0 <release_2_0.rst>`_
     - chip and ``corr``
     - revision 2.0 from a clean checkout under the release bars: ``corr`` passes, the chip passes 30 checks and fails on its mutant score alone
     - 36,906 and 6,201 at synthesis
     - 821,702 and 121,984
     - +0.224 and +0.435
     - 0
     - +0.021 and +0.055
     - 0
     - 0 (the kit's deck)
   * - `release_2_0_signoff <release_2_0_signoff.rst>`_
     - chip and ``corr``
     - release 2.0, commit ``78bf6f8``: the bench's new ``lhcp_reset`` checks catch mutants 1, 22 and 93, and both levels pass under the release bars (chip mutants 26 of 30 and 17 of 20); every figure and hand-off view equals revision 2.0's
     - 36,906 and 6,201 at synthesis
     - 821,702 and 121,984
     - +0.224 and +0.435
     - 0
     - +0.021 and +0.055
     - 0
     - 0 (the kit's deck)
   * - `flow24_1 <flow24_1.rst>`_
     - ``chip24`` and ``corr24``
     - the 24-channel part through the final layout at both levels, on the estimated core (53.6%) and on the outline fixed from it (52.3%), with sign-off's slack and electrical checks
     - 40,447 and 7,400 at synthesis
     - 893,568 and 142,521
     - +0.249 and +0.366 (sign-off)
     - 0
     - +0.014 and +0.057 (sign-off)
     - 0 (8 tracks over the reserve at global route)
     - 0 (router)
   * - `flow24_2 <flow24_2.rst>`_
     - ``chip24`` and ``corr24``
     - the own checks of the finished layout closed: no gate copy for a lockup latch alone, the tree sized again under its feeds, TopMetal2 pairs at 25.2 µm; sign-off's hold misses by 4.8 ps at the fast corner
     - 40,447 and 7,400 at synthesis
     - 889,862 and 142,521
     - +0.236 and +0.366 (sign-off)
     - 0
     - -0.005 and +0.057 (sign-off)
     - 0
     - 0 (router)
   * - `release_2_0_24 <release_2_0_24.rst>`_
     - ``chip24`` and ``corr24``
     - release 2.0-24 from a clean checkout under the release bars, with the tops written out, the part's ``lhcp_reset`` placement, hold ECO to 0.08 ns, the GDS notch fill and 4.5 µm Metal2 fill: 67.92 mW, 52.2%
     - 40,419 and 7,400 at synthesis
     - 890,843 and 142,521
     - +0.239 and +0.366
     - 0
     - +0.019 and +0.057
     - 0
     - 0 (the kit's deck)
   * - `power_budget_2_0_24 <power_budget_2_0_24.rst>`_
     - chip and ``chip24``
     - power by unit and class of both parts on their own workloads: 63.95 and 67.92 mW
     -
     -
     -
     -
     -
     -
     -
   * - `area_2_0 <area_2_0.rst>`_
     - chip and ``chip24``
     - cells, area and registers by unit at synthesis, and the final layouts' cells by class, of releases 2.0 and 2.0-24
     - 36,906 and 40,419 at synthesis
     -
     -
     -
     -
     -
     -
   * - `release_3_0 <release_3_0.rst>`_
     - chip, ``corr``, ``chip24`` and ``corr24``
     - releases 3.0 and 3.0-24, commit ``a8b34b4``: area recovery at both parts, smaller outlines, shared SRAM ties, feeds within the fanout limit, extraction with the LEF's via resistance, a second SRAM feed search and lead ECO round, buffers beside far band pins, tree spacing left to the builder; both parts from clean checkouts under the release bars: 62.63 and 67.33 mW, 52.8% and 52.0% (the first layout, ``97513a9``, left two own checks open at 24 channels)
     - 33,707 and 35,597 at synthesis
     - 789,019 and 842,700
     - +0.217 and +0.105
     - 0
     - +0.057 and +0.037
     - none at 18 channels, 2 tracks at 24 at global route; 0 after detailed routing
     - 0 (the kit's deck)
   * - `power_budget_3_0 <power_budget_3_0.rst>`_
     - chip
     - power by unit and class of release 3.0 beside release 2.0: 62.63 against 63.95 mW
     -
     -
     -
     -
     -
     -
     -
   * - `power_budget_3_0_24 <power_budget_3_0_24.rst>`_
     - ``chip24``
     - power by unit and class of release 3.0-24 beside release 2.0-24: 67.33 against 67.92 mW
     -
     -
     -
     -
     -
     -
     -
   * - `chip_grid_m5_1 <chip_grid_m5_1.rst>`_
     - chip and ``chip24``
     - Metal5 VDD and VSS pairs in the core grid on release 3.0's RTL: three placements of the pairs, the one between rails kept; the 24-channel layout missed setup by 0.043 ns on one scan hop behind a fast-corner hold cell
     -
     -
     - +0.232 and -0.043
     -
     - +0.059 and +0.034
     - 0 and 3 edges over reserve at global route; 0 after detailed routing
     - 0 (router)
   * - `release_3_1 <release_3_1.rst>`_
     - chip, ``corr``, ``chip24`` and ``corr24``
     - releases 3.1 and 3.1-24, commit ``29e43e1``: loop gains for the 1 ms epoch, report priority and hand-over, LHCP restart and one-count Gray pointers, Metal5 pairs in the core grid; both parts from clean checkouts under the release bars: 63.75 and 67.81 mW
     - 33,006 and 35,426 at synthesis
     - 793,827 and 837,779
     - +0.138 and +0.243
     - 0
     - +0.059 and +0.055
     - 0 after detailed routing
     - 0 (the kit's deck)
