Revision 2.0
============

Revision 2.0 is commit ``98984b2``: release 1.1's function with 164 clock
gates (:doc:`chip_gates_4`, :doc:`power_budget_2_0`). From a clean checkout
of it, with an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--release``
built both levels and the hand-off views in 29 minutes at eight threads.
``corr`` passes under the release bars. The chip passes 30 checks and fails
one, the mutant score, which stands open in ``tb/pending``; the release bars
allow nothing open, so the chip is not signed off and the target exited
with status 2. Release 2.0 itself is commit ``78bf6f8``, which adds checks
to the bench and passes at both levels (:doc:`release_2_0_signoff`):

.. code-block:: text

   SIGNOFF PASS corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF FAIL chip (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  goals        8 of 8 items passed
   PASS  record       22 of 22 items passed

The figures equal those of the run on the layout of commit ``6d9c3ff``
recorded in ``runs/signoff.csv``, and the chip's GDS and DEF equal that
build's byte for byte. Run record :doc:`mutants_5` gives the two survivors
that the removal of the hold multiplexers behind their gates made, and the
runs the locked bench would need.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - revision 2.0
   * - power on the workload, chip and ``corr`` (goal at most 72.0 mW)
     - 95.98 mW
     - 63.95 mW
   * - of which clock tree and sequential
     - 16.08 and 37.04 mW
     - 9.04 and 12.13 mW
   * - chip setup, slow corner (sign-off)
     - +0.272 ns
     - +0.224 ns
   * - chip hold (sign-off)
     - +0.048 ns
     - +0.021 ns
   * - ``corr`` setup and hold
     - +0.435 / +0.055 ns
     - +0.435 / +0.055 ns
   * - cells at synthesis, chip
     - 37,710
     - 36,906 (164 clock gates)
   * - standard cells after routing, chip
     - 47,935, 812,018 um2
     - 47,683, 821,702 um2
   * - registers behind a clock gate
     - 0
     - 5,076 of 6,911, behind 221 gates and copies
   * - utilization, both levels and the SRAMs
     - 52.6%
     - 52.96%
   * - IR drop, chip
     - 0.574%
     - 0.353%
   * - coverage, chip
     - 97.8% lines, 95.8% branches
     - 97.8% lines, 95.1% branches
   * - mutants, chip (all modules, control logic)
     - 27 of 30, 17 of 20
     - 24 of 30, 16 of 20

Power by unit and class for both releases, and the registers behind a gate
in each unit, are in :doc:`power_budget_2_0`.

Own checks
----------

.. code-block:: text

   check_floorplan: 7 passed, 0 failed, 0 open
   check_flat_timing: 24 passed, 0 failed
   PASS clock-arrival/slow/sram-lead: SRAM clocks lead the top registers by 0.328 to 0.406 ns (window 0.3 to 0.5 ns)
   check_clock_arrival: 10 passed, 0 failed
   check_clock_slew: 12 passed, 0 failed
   check_topmetal2: 1 passed, 0 failed
   check_keep_out: 4 passed, 0 failed
   PASS ir-drop/VDD/shared: 0.350% at corr's pins and 0.079% in corr, 0.429% (limit 3.0%)
   check_ir_drop: 6 passed, 0 failed
   PASS scan shift: 3 chains at 50 ns, flush, random and after rst_n
   PASS BIST: pass, no failing macro, 5126 cycles
   PASS BIST: fail reported for u_acc_l0 alone (failing macros 0x020), bist_status low, 5126 cycles
   signals: PASS (62 bonded pads, 46 ports, 4 supplies a side)
   check_block_arcs: 18 passed, 0 failed

Flat timing gives +0.242 ns of setup and +0.083 ns of hold at the slow
corner, and +0.038 ns of hold at the fast corner. The gated registers' means
lie within -0.163 to +0.379 ns of their clocks' free registers at the slow
corner. The gating proof (``make prove-gating``) passes 12 of 12 units on
this RTL.

Hand-off views
--------------

The SHA-256 of each view in ``build/handoff/MANIFEST``, and whether it equals
release 1.1's. Every view of ``corr``, the chip's abstract and its
constraints are release 1.1's; the chip's layout, netlist, parasitics and
timing models are new.

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256
     - against release 1.1
   * - ``corr/final.gds``
     - ``bbaf3f8effc057b142d3b6da1182e373ed074eb9e98b13e0df0538dbdf5afdc5``
     - same
   * - ``corr/final.def``
     - ``d52ce5c16dc5b4f32c5aaf4ddfcfa880565a3235e9eaf05b2ab2a73dc2085720``
     - same
   * - ``corr/final.v``
     - ``957f28efabc4358be638a505fb65796006007991640860b73c8b4c9b8084646c``
     - same
   * - ``corr/final_slow.spef``
     - ``84dfbd02fd5d1630df18f6681c18706d6a5d517e277e0fb954219ad32629e1a9``
     - same
   * - ``corr/final_typ.spef``
     - ``c39bdc6f8e83b4b40ac481a4c6f6c54964dc18a064f804e3f9d99cac163a14cd``
     - same
   * - ``corr/final_fast.spef``
     - ``e04e50c90b7cb1f5b8bcf4cff6f90ce6b14036d5334a1958ba9b89e2b45ce223``
     - same
   * - ``corr/dpsd_corr.lef``
     - ``6d8fbe91736669758e776bda9498eb81b1f0ca9d7e427f130fa04d400a89ed1e``
     - same
   * - ``corr/dpsd_corr_slow.lib``
     - ``0e9737330f9cdffaaf25d4bf3733f76092a98fad3f6e4ae69b99e38e6cc5a095``
     - same
   * - ``corr/dpsd_corr_typ.lib``
     - ``95bce5f14a464b3809bbc3d5754b59caacab28996fa6079bcb5e7172e4acfa07``
     - same
   * - ``corr/dpsd_corr_fast.lib``
     - ``532ebeb568ad9cfcab704e59d1a2e76f0c622808403a09ac2bb71b96a1247d19``
     - same
   * - ``corr/corr_func.sdc``
     - ``72042d2bd10eaa686d3c63c2546f89c89674fc00325bc66dd7901e7a190cfca1``
     - same
   * - ``corr/corr_shift.sdc``
     - ``6a68f81d919a4807560127a7f3c748f2eac0a0b8911f58269a3a5490a196ccb2``
     - same
   * - ``chip/final.gds``
     - ``c6ee8ba25346560d01174d9950ec588a071309df62a2181215fcd5643fb379a9``
     - differs
   * - ``chip/final.def``
     - ``08c54f4a8d083cadfef2b347c8c3843822b4a123b58c4ffd8d38aa91864a4c0a``
     - differs
   * - ``chip/final.v``
     - ``b7330050fff690658f448850e3e81ccdb200a694d546d2d6f18f8f716fe82107``
     - differs
   * - ``chip/final_slow.spef``
     - ``e49df5168761ef53542b2aa3e639987c9dad672ed1d294d9557da585ebbb25dd``
     - differs
   * - ``chip/final_typ.spef``
     - ``8ccad45d25591a7c0257fa737aeb1c5669c88a62a441e2467ad24efc008c06a9``
     - differs
   * - ``chip/final_fast.spef``
     - ``d90586e37f1bb159f7fed30411929bbd98ba697dfbc1365a17af1a415662ea6b``
     - differs
   * - ``chip/dpsd_chip.lef``
     - ``0a8ea70d7497d1404b5f0bb86d8e7cdcae8a7caf6f52522958e8855f635f6cd2``
     - same
   * - ``chip/dpsd_chip_slow.lib``
     - ``e93b80a4d701b463bdf74ae47cf2a6d1dc17eab5344f2254d8f46ad4a1681275``
     - differs
   * - ``chip/dpsd_chip_typ.lib``
     - ``98211265b6e78ac260bb9daccaa437953d27bca588fde30ccdd5c01111b9d1a3``
     - differs
   * - ``chip/dpsd_chip_fast.lib``
     - ``c182c029dc4ccdd78303cda04b7f76e0ac8d7fcb0a83896c47c4962c2023c4d4``
     - differs
   * - ``chip/chip_func.sdc``
     - ``45379874ac75aa7d77a8edc70e501155636ac21999f0ed2170fd0e0635a06534``
     - same
   * - ``chip/chip_shift.sdc``
     - ``79732e6755a72cd477f226fc883d2079c7d9c9571efab70acf5fa221afcfbb53``
     - same
   * - ``chip/chip_bist.sdc``
     - ``45379874ac75aa7d77a8edc70e501155636ac21999f0ed2170fd0e0635a06534``
     - same

