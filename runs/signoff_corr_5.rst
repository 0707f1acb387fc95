corr, fifth whole sign-off run
==============================

``corr``'s run of release 1.0 (:doc:`release_1_0`), commit ``fb37284``, from a
clean checkout by ``make signoff SIGNOFF_FLAGS=--release``. The layout is
that of :doc:`signoff_corr_4`, built again by make. Setup +0.435 ns, hold
+0.055 ns at the fast corner, 7,669 standard cells of 121,984 um2, 11.5 mW on
the workload.

::

    signoff 1.6d: corr (block, ihp-sg13g2); logs in build/signoff/corr
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 1 s
    N/A   macros       the layout holds no macro
    PASS  placement    3 of 3 items passed, 3 s
    PASS  structure    7 of 7 items passed, 4 s
    PASS  antenna      1 of 1 items passed, 7 s
    PASS  grid         7 of 7 items passed, 7 s
    PASS  crossings    5 of 5 items passed, 11 s
    PASS  parasitics   3 of 3 items passed, 16 s
    PASS  corners      12 of 12 items passed, 16 s
    PASS  electrical   19 of 19 items passed, 17 s
    PASS  slack        39 of 39 items passed, 17 s
    PASS  equiv        5 of 5 items passed, 19 s
    PASS  design       14 of 14 items passed, 25 s
    PASS  clocks       10 of 10 items passed, 32 s
    PASS  constrained  19 of 19 items passed, 32 s
    PASS  exceptions   3 of 3 items passed, 32 s
    PASS  sdc          20 of 20 items passed, 32 s
    PASS  lvs          9 of 9 items passed, 157 s
    PASS  routing      5 of 5 items passed, 169 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  rtl          5 of 5 items passed, 184 s
    PASS  bench        15 of 15 items passed, 186 s
    PASS  drc          3 of 3 items passed, 199 s
    PASS  power        3 of 3 items passed, 221 s
    PASS  ir           2 of 2 items passed, 235 s
    PASS  gatesim      24 of 24 items passed, 243 s
    PASS  mutants      2 of 2 items passed, 256 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
