corr, fourth whole sign-off run
===============================

``corr``'s constraints now carry the clock-path transition limit of 0.35 ns,
and its timing views are written from its own corner parasitics. Its layout
is built again by make and comes out identical to that of
:doc:`signoff_corr_3` (the same DEF, netlist, parasitics and LEF), because the
tree builder is given the leaf aim it took before the limit
(:doc:`chip_clock_slew_1`).

``signoff run signoff/corr.toml -j 8 --record``, from a clean clone of commit
``d44574a``, 11 minutes:

::

    PASS  design, size, structure, placement, routing, antenna, grid, power
    PASS  equiv, rtl, crossings, coverage (100% of lines and branches), bench
    PASS  slack        setup +0.435 ns, hold +0.055 ns (fast corner)
    PASS  ir           0.079 %
    PASS  drc, lvs
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      28 of 30 and 17 of 20
    SIGNOFF PASS corr: 26 passed; not applicable: lock, frozen, macros, rebuilt,
                 levels, goals, faults, record

The lock check had nothing to compare in the clone; ``signoff lock`` passes
in the project.
