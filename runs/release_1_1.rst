Release 1.1
===========

Release 1.1 is commit ``6535c4c``: release 1.0 with the alarm inhibit as a
metal-only change (``runs/chip_eco_metal_2``). From a clean checkout of it,
with an empty ``build/`` and pytest, NumPy and KLayout's Python module
installed, ``make signoff SIGNOFF_FLAGS=--release`` built both levels,
release 1.0's finished chip as the change's reference, revision 1.1's chip
and the hand-off views, and exited with status 0 after 32 minutes at eight
threads. Both sign-off runs pass under the release bars:

.. code-block:: text

   SIGNOFF PASS corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS chip: 32 passed; not applicable: rebuilt, faults

The change
----------

.. code-block:: text

   check_base: 10 passed, 0 failed
   PASS check-eco-change: eco/alarm_inhibit.change is the change derived from synthesis
   PASS  frozen       10 of 10 items passed, 169 s
   PASS  goals        12 of 12 items passed, 0 s
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4 ...
   check_base_layers: 22 passed, 0 failed

Release 1.0's chip, rebuilt from ``10_eco_shift`` in ``build/chip_1_0``, and
``corr``'s final views, LEF and Liberty equal the release's checksums
(``runs/release_1_0.sha256``). The change took one spare cell,
``spare_sched_11_mux2_1`` (group ``spare_sched_11``, at 1,735.68, 1,179.36
um), and rerouted four nets: ``u_core/u_test/alarm``,
``u_core/u_spare_e_sync/stage2``, the new ``eco_mux2_0`` and the group's tie
``spare_sched_11_tie``. The frozen check found the base layers, placement,
clock tree, pins, pin order and outline of release 1.0 and its masks from
TopVia1 up unchanged, and no cell added, removed, resized or moved. The 22
base layers of the GDS, the active and poly fill among them, equal release
1.0's.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - chip setup, slow corner
     - +0.272 ns
     - +0.272 ns
   * - chip hold, fast corner
     - +0.071 ns
     - +0.071 ns
   * - ``corr`` setup and hold
     - +0.435 / +0.055 ns
     - +0.435 / +0.055 ns
   * - port skew in shift mode
     - 0.228 ns
     - 0.228 ns
   * - placed cells, chip
     - 47,935
     - 47,935
   * - power, chip and ``corr``
     - 96.0 and 11.5 mW
     - 96.0 and 11.5 mW
   * - IR drop, chip
     - 0.574%
     - 0.574%
   * - coverage, chip
     - 97.8% lines, 95.8% branches
     - 97.8% lines, 95.8% branches
   * - mutants, chip
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The chip's bench is revision 1.1's (``eco/bench.patch``): its twelve runs
pass on the patched RTL and on the final netlist, and the ``cn0`` run saw
the alarm pin follow ``spare_e`` within 5.26 to 8.94 core cycles in the
sign-off bench check, against the bound of 5 to 10. The new path's slack is
the +4.5 ns of the change's report, so the worst paths are release 1.0's. The
figures match ``runs/signoff.csv`` within the record check's 2%, so the file
was not renewed.

Own checks
----------

.. code-block:: text

   check_floorplan: 7 passed, 0 failed, 0 open
   check_flat_timing: 24 passed, 0 failed
   PASS clock-arrival/slow/sram-lead: SRAM clocks lead the top registers by 0.318 to 0.470 ns (window 0.3 to 0.5 ns)
   check_clock_arrival: 4 passed, 0 failed
   check_clock_slew: 12 passed, 0 failed
   check_topmetal2: 1 passed, 0 failed
   check_keep_out: 4 passed, 0 failed
   PASS ir-drop/VDD/shared: 0.549% at corr's pins and 0.079% in corr, 0.628% (limit 3.0%)
   check_ir_drop: 6 passed, 0 failed
   PASS scan shift: 3 chains at 50 ns, flush, random and after rst_n
   PASS BIST: pass, no failing macro, 5126 cycles
   PASS BIST: fail reported for u_acc_l0 alone (failing macros 0x020), bist_status low, 5126 cycles
   signals: PASS (62 bonded pads, 46 ports, 4 supplies a side)
   check_block_arcs: 18 passed, 0 failed
   9 passed in 92.61s (0:01:32)

Flat timing gives +0.210 ns of setup at the slow corner and +0.099 ns of hold
at the fast corner, and the worst clock-path transition is 0.319 ns against
0.35 ns, as in release 1.0.

Hand-off views
--------------

The SHA-256 of each view in ``build/handoff/MANIFEST``, and whether it equals
release 1.0's. The chip's GDS, DEF, netlist and parasitics differ by the
change's wires, and its timing model by the delays on them. Its abstract and
constraints, and every view of ``corr``, are release 1.0's.

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256
     - against release 1.0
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
     - ``dca282e759a6eb90a98ca42f41f623ef6a6d022b16c8dbf1154efc55fedff9de``
     - differs
   * - ``chip/final.def``
     - ``679bc440a5258e8328b23289e70e71d94ee4dfb4724bdada4c2296069be4165b``
     - differs
   * - ``chip/final.v``
     - ``866337b020cd2ca001efc5647db7546d81679472658a2edbb07c86a81a9c562b``
     - differs
   * - ``chip/final_slow.spef``
     - ``c1afaa959964c8bcce6673dff0073407b2a06322b3891bc4cd8215de31a94957``
     - differs
   * - ``chip/final_typ.spef``
     - ``f2121e1cca18c4dcd44952f143e90084cca21e4afc32185585d9815af646931f``
     - differs
   * - ``chip/final_fast.spef``
     - ``c633f85c8db6c86221785500c6c0dc28d70d0f3ad8bea86873a828e9a145eac2``
     - differs
   * - ``chip/dpsd_chip.lef``
     - ``0a8ea70d7497d1404b5f0bb86d8e7cdcae8a7caf6f52522958e8855f635f6cd2``
     - same
   * - ``chip/dpsd_chip_slow.lib``
     - ``8d57b665d42be3cdbe154068399b926f7449b25baac80dc61ed140803daa3d5d``
     - differs
   * - ``chip/dpsd_chip_typ.lib``
     - ``fa448ec64bfedad6798e96778a9148458d328a689bea9f8887b60bbc53cf88fe``
     - differs
   * - ``chip/dpsd_chip_fast.lib``
     - ``4d94538f70f2689f57ccb49db2ed6c8200249fb9af18b9af42001ad584d038f5``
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

Not judged
----------

As in release 1.0, the gate-level benches run without cell delays and the
bond diagram rests on the nominal QFN-64 outline.
