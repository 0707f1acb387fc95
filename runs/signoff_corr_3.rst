corr, sign-off at RTL freeze
============================

The whole sign-off run of ``corr`` after the sums readout was added and the
RTL frozen. Its layout is the routed band of :doc:`signoff_corr_2`, streamed
again by the flow's stages that now write the layout before extraction. Its
bench is the chip's, with the ``tracking`` and ``sums`` runs.

``signoff run signoff/corr.toml -j 8 --out build/signoff/corr``, 10 minutes:

::

    PASS  structure    7 of 7 items passed
    PASS  slack        39 of 39 items passed
    PASS  lvs          9 of 9 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS corr: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults

The mutation score rose from 21 of 30 to 28 of 30 (and 17 of 20 in control
logic), because the LHCP early and late sums and the whole epoch count now
reach the pins through the SUMS report. The two survivors are a rate
register that is never reset, and is always loaded before use, and one bit of
the code fraction's write-back.

The run was made from a second checkout of the same commit, outside the
project's usual place, so its lock check found no locked files to compare and
printed N/A. The lock is compared by ``signoff lock`` in CI on every landing,
and by ``make signoff`` from the project's own checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`signoff_corr_2`
     - this run
   * - verdict
     - OPEN (mutants)
     - PASS
   * - mutants, all and control
     - 21 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - setup, slow corner (ns)
     - +0.435
     - +0.435
   * - hold, fast corner (ns)
     - +0.055
     - +0.055
   * - power (mW)
     - 11.54
     - 11.54
