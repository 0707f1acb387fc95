Chip, fourth whole sign-off run
===============================

The chip's run of release 1.0 (:doc:`release_1_0`), commit ``fb37284``, from
a clean checkout by ``make signoff SIGNOFF_FLAGS=--release``, which applies
the release bars. The layout is that of :doc:`signoff_chip_3` with the hold
ECO on the shift constraints added (32 buffers). Setup +0.272 ns at the slow
corner, hold +0.071 ns at the fast corner in the shift mode, port skew 0.228
ns at worst, 47,935 standard cells of 812,251 um2, 96.0 mW on the workload.

::

    signoff 1.6d: chip (block, ihp-sg13g2); logs in build/signoff/chip
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 18 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 39 s
    PASS  grid         11 of 11 items passed, 75 s
    PASS  crossings    13 of 13 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  bench        18 of 18 items passed, 143 s
    PASS  parasitics   3 of 3 items passed, 168 s
    PASS  electrical   28 of 28 items passed, 169 s
    PASS  corners      15 of 15 items passed, 170 s
    PASS  slack        69 of 69 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  clocks       33 of 33 items passed, 308 s
    PASS  sdc          32 of 32 items passed, 309 s
    PASS  exceptions   3 of 3 items passed, 310 s
    PASS  constrained  26 of 26 items passed, 310 s
    PASS  routing      5 of 5 items passed, 343 s
    PASS  power        6 of 6 items passed, 399 s
    PASS  macros       19 of 19 items passed, 484 s
    PASS  ir           2 of 2 items passed, 577 s
    PASS  gatesim      24 of 24 items passed, 584 s
    PASS  rtl          7 of 7 items passed, 643 s
    PASS  mutants      2 of 2 items passed, 744 s
    PASS  drc          3 of 3 items passed, 898 s
    PASS  lvs          26 of 26 items passed, 1140 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
