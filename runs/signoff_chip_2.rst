Chip, second whole sign-off run
===============================

The layout of commit ``7438e92``: the flow of :doc:`signoff_chip_1` with the
band on the row grid, the fill's close pairs dropped, and a shift-mode hold
margin of 0.25 ns.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - hold (ns)
     - notes
   * - clock tree
     - +0.477
     - +0.096
     -
   * - global route, after repair
     - +0.537
     - +0.134
     - no overflow (7,974 tracks in the first routes)
   * - shift-mode hold repair
     -
     - -0.965 to +0.250
     - 72 buffers, shift mode
   * - detailed route, extracted
     - +0.250
     - +0.089
     - 0 violations, 0 antenna faults
   * - hold ECO at the fast corner
     -
     - -0.103 to +0.102 (fast)
     - 375 buffers, routed clean

The routed chip has 46,446 standard cells (39,914 without buffers and delay
cells, 670 antenna diodes) of 794,607 um2, and 52.2% utilization. The band
stands at (421.44, 1,266.30) um, on the row grid. The scan chains are 2,608,
2,608 and 2,609 bits.

Sign-off
--------

``signoff run signoff/chip.toml -j 8 --record --out build/signoff/chip``,
32 minutes, with the open items of ``signoff/pending`` as they stood
after :doc:`signoff_chip_1`. The figures went into ``runs/signoff.csv``.

::

    PASS  bench, coverage, mutants, gatesim, size, structure, crossings
    PASS  placement, macros, grid, routing, antenna, parasitics, corners
    PASS  power        96.75 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  ir           VDD 0.571 %, VSS 0.552 % (at most 2)
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed (0 markers; 732 inside black boxes and
                       where a bond pad meets its I/O cell, not counted)
    PASS  slack        69 of 69 items passed (setup +0.131 ns, hold +0.058 ns)
    PASS  electrical, sdc, constrained, exceptions, levels, goals
    FAIL  clocks       32 of 33 items passed
            fail port_skew/shift/slow_1p08V_125C/clk_core: 1.5859 ns (at most 1.5),
              u_core/u_clk_rst/u_rhcp_reset/u_sync/stage2$_DFF_PN0_/CLK at 4.712, mean 3.127
    OPEN  equiv        5 of 6 items passed (corr's scan inputs, listed)
    OPEN  rtl          4 of 6 items passed (corr's scan inputs and the undecided registers, listed)
    SIGNOFF FAIL chip (not signed off): 27 passed; failed: clocks; open: equiv, rtl

Against :doc:`signoff_chip_1`:

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_chip_1``
     - this run
   * - DRC markers counted
     - 10
     - 0
   * - setup, slow corner (ns)
     - +0.140
     - +0.131
   * - hold, fast corner (ns)
     - +0.047
     - +0.058
   * - IR drop, VDD
     - 0.573%
     - 0.571%
   * - power (mW)
     - 96.4
     - 96.7
   * - SRAM clock lead (ns, plan 0.3 to 0.5)
     - 0.239 to 0.831
     - 0.289 to 0.454
   * - shift-mode port skew (ns, at most 1.5)
     - within
     - 1.586

The band on the row grid removed the six Metal3 markers, and the fill's
dropped pairs the four fill markers: the deck counts no marker. The port skew
in shift mode is new. The RHCP domain's registers are clocked
in shift mode through its test clock mux behind the sample clock's own tree,
and on this layout its reset synchronizer's clock reaches 4.712 ns against
the port registers' mean of 3.127 ns. The tree behind the mux has no bound on
its insertion in shift mode; that bound, or the mux placed nearer the core
clock's tree, is the next step. Listed open: a rerun of the clocks check with
the row (``--only clocks``) ends OPEN, so every item that this run failed is
now listed.

The SRAM clock lead missed the plan's window by 11 ps on ``u_state1``
(0.289 ns). Listed open.
