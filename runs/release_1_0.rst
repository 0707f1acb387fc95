Release 1.0
===========

Release 1.0 is commit ``fb37284``. It was built and judged from a clean
checkout with an empty ``build`` folder, by one command:

::

    make signoff SIGNOFF_FLAGS=--release

The command built both levels from synthesis to GDS and the hand-off views,
ran the sign-off command on ``corr`` and then on the chip with the release
bars, and then the project's own checks. It ended with status 0. The layout
is that of :doc:`signoff_chip_3` with the hold ECO on the shift constraints
added (32 buffers), and ``corr``'s is that of :doc:`signoff_corr_4`.

Sign-off
--------

The two runs are :doc:`signoff_corr_5` and :doc:`signoff_chip_4`, which give
the checks' lines.

::

    SIGNOFF PASS corr: 28 passed; not applicable: frozen, macros, rebuilt, levels,
                 goals, faults
    SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

Both runs include the lock, record, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions checks; the chip's also levels
and goals. Timing is judged in the func, shift and bist modes at the slow,
typical and fast corners.

.. list-table::
   :header-rows: 1

   * - figure
     - chip
     - ``corr``
   * - setup, slow corner (ns)
     - +0.272
     - +0.435
   * - hold, fast corner (ns)
     - +0.071
     - +0.055
   * - port skew, worst mode and corner (ns)
     - 0.228
     - 0.029
   * - clock-pin transition, typical corner (ps)
     - 76.5
     - 56.3
   * - standard cells, placed
     - 47,935
     - 7,669
   * - cell area (um2)
     - 812,251
     - 121,984
   * - die area (um2)
     - 5,948,721
     - 301,931
   * - power, workload, typical corner (mW)
     - 96.0
     - 11.5
   * - IR drop, VDD (%)
     - 0.574
     - 0.080
   * - coverage, lines and branches (%)
     - 97.8, 95.8
     - 100, 100
   * - mutants caught
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - DRC markers
     - 0 (732 inside black boxes and where a bond pad meets its I/O cell,
       not counted)
     - 0

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan (``scripts/check_floorplan.py``)
     - 7 of 7, utilization 52.6%, chains 2,608, 2,608 and 2,609
   * - flat timing on corner parasitics
     - 24 of 24; setup +0.210 ns (slow), hold +0.099 ns (fast)
   * - clock arrival
     - 4 of 4; SRAM lead 0.318 to 0.470 ns; every register within 1.5 ns of
       the port mean in shift mode at every corner (-0.119 to +0.238 ns at
       the slow corner)
   * - clock-path transition
     - 12 of 12; 0.319 ns at worst at the slow corner against 0.35 ns
   * - TopMetal2 spacing, keep-out
     - 1 of 1, 4 of 4
   * - IR drop shared between the levels
     - 6 of 6; VDD 0.628%, VSS 0.613% against 3%
   * - scan shift on the final netlists
     - three chains, flush, random and after ``rst_n``, all pass
   * - BIST on the final netlists
     - pass in 5,126 cycles; with a stuck cell planted in ``u_acc_l0``, that
       SRAM alone reported failing and ``bist_status`` low
   * - bonding
     - 62 bonded pads, no crossing, within the bounds of the pad list
   * - ``corr``'s timing views against flat timing
     - 18 of 18; all 2,574 arcs within 25 ps at each corner
   * - tests of the gate-level checks
     - 9 of 9

Before this run, the same command on commit ``111377b`` gave the same sign-off
results and own checks, and failed only two tests of the gate-level checks,
which still assumed chains that pass ``corr`` in the middle. The tests were
corrected in ``fb37284`` (see the testbench notes).

Not judged
----------

The gate-level benches run without cell delays, so timing rests on the
static checks. The package dimensions of the
bond diagram are the nominal QFN-64 outline, not a lead frame drawing.

Rebuilding release 1.0
----------------------

The same command on a fresh machine, from a clean checkout of commit
``84680ab`` with an empty ``build/``, built both levels with every figure
above and passed every sign-off and own check, then failed with status 2 at
its last step, the tests of the gate-level checks: ``No module named
pytest``. Only CI installed the Python packages, and the README did not say
that ``make signoff`` needs them. Rebuilding release 1.0 needs pytest (and
NumPy and KLayout's Python module) installed first, for example with
``python3 -m pip install pytest numpy klayout``. Later commits list them in
``requirements.txt`` and stop ``make signoff`` at its start, with the
install command, when one is missing.
