Chip, third whole sign-off run
==============================

The layout of commit ``d44574a``: ``corr``'s scan inputs driven from the scan
pads in the RTL (plan, RTL freeze), the spare cells, the clock-path limit, the
SRAM and test clock mux feeds (:doc:`chip_shift_skew_1`,
:doc:`chip_sram_lead_2`, :doc:`chip_clock_slew_1`), the diodes routed into the
earlier global route, ``corr``'s timing views on its own corner parasitics,
and the SRAM lead ECO. ``corr``'s layout is that of ``signoff_corr_3``, and its
own run on this commit is :doc:`signoff_corr_4`.

The run was made from a clean clone of the commit, on the layout that make
had built from the same files: ``signoff run signoff/chip.toml -j 8
--record``, 36 minutes.

::

    PASS  design, size, structure, placement, antenna, coverage, bench, grid
    PASS  crossings, routing, parasitics, electrical, corners, power, sdc
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        69 of 69 items passed (setup +0.272 ns, hold +0.048 ns)
    PASS  ir           VDD 0.574 % (at most 2)
    PASS  lvs          26 of 26 items passed
    PASS  drc          (0 markers; 732 inside black boxes and where a bond pad
                       meets its I/O cell, not counted)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      27 of 30 and 17 of 20
    PASS  levels, goals (die area 5,948,721 um2)
    FAIL  clocks       33 of 34 items passed
          fail pending/port_skew/shift/slow_1p08V_125C/clk_core: nothing fails
          under the pending row: remove the row
    SIGNOFF FAIL chip (not signed off): 28 passed; failed: clocks

The only failure is the pending row of the shift-mode skew, which now
passes: the port registers lie within 0.228 ns of their mean in every mode
and corner (1.586 ns in ``signoff_chip_2``). The equiv and rtl items on
``corr``'s scan inputs pass, and the rtl check decides every register, so
those rows and the SRAM lead row were removed from ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_chip_2``
     - ``signoff_chip_3``
   * - setup, slow corner (ns)
     - +0.131
     - +0.272
   * - hold, fast corner (ns)
     - +0.058
     - +0.048
   * - port skew, worst mode and corner (ns)
     - 1.586
     - 0.228
   * - standard cells, placed
     - 46,446
     - 47,903
   * - cell area (um2)
     - 794,607
     - 812,018
   * - power, workload (mW)
     - 96.7
     - 96.0
   * - IR drop, VDD (%)
     - 0.571
     - 0.574
   * - chip mutants caught
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20

The worst hold path is in shift mode at the fast corner: a Gray-code bit of
the RHCP ingest's read pointer into its synchronizer, which now arrives with
the core's clock in shift mode. The hold ECO at the fast corner repaired the
functional mode only, so it now runs on the shift constraints too (stage
``10_eco_shift``), and the next run is made on that layout.

The project's own checks on this layout passed (``make layout-checks``,
``scan-sim``, ``bist-sim``, ``bist-sim-fault``, ``check-bonds``, and
``check-block-arcs`` after its comparison was corrected, see the hand-off
views).
