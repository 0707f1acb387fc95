corr, first sign-off run
========================

The whole sign-off command was run on the final layout of :doc:`corr_route_1`
(``build/corr/final.def`` and ``final.gds``) for the first time, with
``signoff run signoff/corr.toml -j 8 --out build/signoff/corr``. It took
5.5 minutes. Every layout, timing and deck check passed. The verdict is FAIL
on two items that the layout does not decide, and both are now listed in
``signoff/pending``, together with the mutation score that was listed before.

Verdict
-------

::

    FAIL  structure    5 of 6 items passed, 4 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    OPEN  mutants      1 of 2 items passed, 332 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for corr: run once with --record, and commit it
    SIGNOFF FAIL corr (not signed off): 25 passed; failed: structure, record; open: mutants; not applicable: frozen, macros, rebuilt, levels, goals, faults

``test_mode`` is a port of the band that nothing inside it reads, as the band
has no test-only logic. ``record`` wants a first row of corr's figures in
``runs/signoff.csv``. A run of ``structure`` and ``record`` alone with the new
rows in ``signoff/pending`` reports both as OPEN, so the whole run now ends
OPEN.

Groups that passed
------------------

.. list-table::
   :header-rows: 1

   * - group
     - items
     - what it read
   * - placement, grid, routing, antenna
     - 3, 7, 5, 1
     - no router violation, open or short, no antenna
   * - drc
     - 3
     - the kit's 862 KLayout rules, extra rules included, no marker
   * - lvs
     - 9
     - 22,859 instances, 7,671 nets and 648 ports compared
   * - slack, electrical, clocks, parasitics, corners
     - 39, 19, 10, 3, 12
     - every mode and corner
   * - sdc, constrained, exceptions, crossings
     - 20, 19, 3, 5
     -
   * - power, ir
     - 3, 2
     - 11.54 mW on the workload at the typical corner
   * - design, bench, coverage, gatesim, equiv, rtl, size, lock
     - 14, 15, 3, 24, 5, 5, 2, 2
     -

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +0.435 ns
   * - hold slack, fast corner (slow corner)
     - +0.055 ns (+0.228 ns)
   * - clock latency, skew at the ports' registers
     - 0.666 ns, 0.029 ns
   * - clock slew, typical corner
     - 56 ps (150 ps allowed)
   * - IR drop, VDD and VSS
     - 0.079% and 0.080% (1% allowed)
   * - wire length
     - 275,021 um
   * - die, core and cell area
     - 301,931, 280,064 and 121,984 um2

The closest paths::

    setup/func/slow_1p08V_125C | 0.43547 ns (at least 0), u_code/position[1]$_DFF_PN0_/Q to u_code/lane_chips[6]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C | 0.055327 ns (at least 0), lhcp_valid[1] to u_sum/valid_stage[0][4]$_DFF_PN0_/D
    ir drop/VDD | 0.079167 % (at most 1), 0.95 mV at clkbuf_5_2__f_clk (265.42, 162.038)

Not checked: the kit's density rules, which the configuration leaves off, the
band inside the top, whose check ``levels`` needs the chip's layout, and the
antennas of the top's gates that the band's outputs drive.
