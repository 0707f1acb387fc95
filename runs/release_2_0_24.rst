Release 2.0-24
==============

Release 2.0-24 is the 24-channel part, ``chip24`` and ``corr24``, at commit
``902b95f``. Its RTL, bench and flow are release 2.0's with the defines
``DPSD_LANES=4`` and ``DPSD_PART24=1``, the part's own outline and the
settings named below. The part was built from a clean clone of commit
``003cc3d`` with an empty ``build`` by ``make signoff-24
SIGNOFF_FLAGS=--release`` (2,350 s). ``corr24`` passed and every own check
passed, and the chip failed one item, the record check of its power:

.. code-block:: text

   SIGNOFF PASS corr24: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   FAIL  record       21 of 22 items passed, 0 s
           fail power_mw: 67.916, recorded as 54.352 (within 1.09)

The recorded 54.352 mW came from the run that first wrote the part's rows,
made beside a ``corr24`` run that had not passed, so the chip's power left
``corr24`` out. The row was recorded again from a chip run beside the
passing ``corr24`` run (67.916 mW), which is the only change of commit
``902b95f`` besides documents. On the same build, ``signoff run
signoff/chip24.toml --release`` at that commit then gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1150 s
   PASS  lvs          26 of 26 items passed, 1311 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chip24: 31 passed; not applicable: frozen, rebuilt, faults

Own checks of ``make signoff-24``, on the same build:

.. code-block:: text

   PASS utilization: 52.2% (1033364 um2 of cells in both levels, 545957 um2 of SRAMs, core 1739 x 1739 um; target 53% +/- 2.5)
   check_floorplan: 7 passed, 0 failed, 0 open
   check_flat_timing: 24 passed, 0 failed
   PASS clock-arrival/slow/sram-lead: SRAM clocks lead the top registers by 0.339 to 0.465 ns (window 0.3 to 0.5 ns)
   check_clock_arrival: 10 passed, 0 failed
   check_clock_slew: 12 passed, 0 failed
   check_topmetal2: 1 passed, 0 failed
   check_keep_out: 4 passed, 0 failed
   check_ir_drop: 6 passed, 0 failed
   PASS scan shift: 3 chains at 50 ns, flush, random and after rst_n
   PASS BIST: pass, no failing macro, 5126 cycles
   PASS BIST: fail reported for u_acc_l0 alone (failing macros 0x020), bist_status low, 5126 cycles
   check-bonds: PASS, 0 failures
   check_block_arcs: 18 passed, 0 failed
   9 passed in 103.36s (0:01:43)

.. image:: chip24_routed.png
   :width: 320
   :alt: routed 24-channel chip

Beside release 2.0
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0
     - release 2.0-24
   * - channels, lanes, block samples
     - 18, 3, 21
     - 24, 4, 28
   * - die (µm)
     - 2,439 x 2,439
     - 2,499 x 2,499
   * - core (µm)
     - 1,675.68 x 1,678.32
     - 1,738.56 x 1,738.80
   * - utilization
     - 52.96%
     - 52.2%
   * - cells at synthesis, chip and ``corr``
     - 36,906 and 6,201
     - 40,419 and 7,400
   * - setup, chip and ``corr`` (ns)
     - +0.224 and +0.435
     - +0.239 and +0.366
   * - hold, chip and ``corr`` (ns)
     - +0.021 and +0.055
     - +0.019 and +0.057
   * - flat setup and hold, slow corner (ns)
     - +0.242 and +0.083
     - +0.198 and +0.124
   * - IR drop, chip and ``corr``
     - 0.353% and 0.080%
     - 0.344% and 0.083%
   * - power on the workload, typical corner
     - 63.95 mW
     - 67.92 mW
   * - SRAM clock lead, slow corner (ns)
     - 0.328 to 0.406
     - 0.339 to 0.465
   * - scan chains (bits)
     - 2,608, 2,608, 2,609
     - 2,878, 2,879, 2,879
   * - spare cells
     - 157 groups, 1.00%
     - 170 groups, 1.00%
   * - coverage, chip lines and branches
     - 97.9% and 95.2%
     - 97.9% and 95.2%
   * - mutants, chip and ``corr``
     - 26 of 30, 17 of 20; 28 of 30, 17 of 20
     - 27 of 30, 17 of 20; 28 of 30, 17 of 20
   * - bench, all twelve runs (sign-off's time)
     - 36.6 s
     - 33.9 s (40.8 s in the first run, on a loaded machine)

Power by unit and class, for both parts on their own workloads, is in
:doc:`power_budget_2_0_24`. The part's requirements give no power bound.

What the part needed
--------------------

* The tops' module names are written out in each branch of an ``ifdef``.
  Written as macros, they hid ``dpsd_chip`` and ``dpsd_corr`` from sign-off's
  design and mutant checks, which then counted every mutant of the
  derivative as a survivor.
* The ``lhcp_reset`` checks that release 2.0 added place their resets and
  the last channel's epoch by the block size and channel count. Written for
  21 samples and channel 17, they failed at 24 channels on a correct design.
* The fast corner's hold ECO repairs the chip to 0.08 ns. At 0.06 ns one
  BIST address input of ``u_state0`` came out 4.8 ps short at sign-off's
  fast corner.
* The GDS step fills notches that a top wire leaves against a block's pin
  where the block's via overhangs the pin by 5 nm. One such Metal2 notch at
  the band's south edge failed DRC (M2.b, 0.175 µm).
* The chip's Metal2 fill squares are 4.5 µm. With 4.4 µm the 800 µm window
  over the north-east corner, which holds the keep-out and two sides of the
  pad ring, came to 24.98% against the density rule's 25%, and now holds
  25.6%.
* From run ``flow24_2``: no clock gate copy for a lone lockup latch, the
  tree's cells sized again under the feeds, and TopMetal2 strap pairs at
  25.2 µm.

Each of these leaves the 18-channel part as released. At commit ``003cc3d``
the 18-channel part was built again from its synthesis with ``make corr-gds
corr-views chip-gds handoff``, and all 25 files of its ``MANIFEST`` have the
SHA-256 of release 2.0's (run record ``release_2_0_signoff``).

Hand-off views
--------------

``make PART=24 handoff`` writes the part's views to ``build/24/handoff``.
Their SHA-256, from its ``MANIFEST``:

.. code-block:: text

   corr/final.gds           7cd14c3d28d84fc6991b12574d31ba6f36cbc986dd32a3dcb531d21b1efccfd2
   corr/final.def           72536456725abfbbfe8fca7c67fc212114851221713486c9c71e7c43d8b8e78d
   corr/final.v             94b0a35b87ff8a5bdabc4a14dd47e4ce6291d7bc7a3823a9b2d54af014c7423d
   corr/final_slow.spef     2a7e7b8b6f5f34d7bacb7ab34f2cf623cdb1b139932247ceb332064dd22983a3
   corr/final_typ.spef      ee15d3ea662863643767daf2ca2cc2144e851c3cab595ccee00fbfced3207cff
   corr/final_fast.spef     c82dbb81ad7ec6f8105d8da54c4fdb4ba869757fcf11a05ac89a7e0e7f9a05e8
   corr/dpsd_corr24.lef     c22aa3dbb487b48da93a784738bb33bf80582a420913d57e61c09ca4ffff76e3
   corr/dpsd_corr24_slow.lib da75d0f7ca9a129fd77b505f091206281124f0be0ff285d07bed042ab9564b0b
   corr/dpsd_corr24_typ.lib e8087565ab6e87abcc98d8f0ff86095f0b3ad719ec1e9da43fb565f4cd2d6499
   corr/dpsd_corr24_fast.lib a16120192ba4adb3965045abf38c58dc178ea168df4439f450b483f7731ffda6
   corr/corr_func.sdc       2027a1e7072ad2b5bcd211f6bd8f9b92a6c7059cca899d05dde8b52c09491c70
   corr/corr_shift.sdc      f238296a473915683c5605ff365b5b673deb933dcb176fa137dad15c4fdbb5b1
   chip/final.gds           aa98aaf021e6afd40c145b75881d8e09f8cd2d8d3ab5ac2a8f27dcaeb62cda0a
   chip/final.def           2151075c057a8d80fdf5e1941b2e8d0007ba27e67ea2b718ff4d0b6bd56c02d3
   chip/final.v             dedce52d75191956887f311f7790bdf0438f03632f4efffd9da5b0814e9856da
   chip/final_slow.spef     c881a00a22f9253093726ea822158287fd0bdffef5d17cf39e6d0cc40aefd987
   chip/final_typ.spef      fd7ff872efd8ca81a96bb5764cba1d651a88a8a5cc074076ed966d8c6c04b192
   chip/final_fast.spef     0afc59f493952eabeee30fbcea6162f900f439870d67c583c03eaa131a5d3eae
   chip/dpsd_chip24.lef     12365760d29f3c23ffc0d2b5aba0be095e9beef18ab90cded62eecf471ea0978
   chip/dpsd_chip24_slow.lib d347297155e3c4183ff56ce2e447f9051b7733efddb0863b1c435a1762a484ac
   chip/dpsd_chip24_typ.lib 48e27d8bb66570532da27b3e6cd3e1485bd8fb77f2e317fe70979ef155d6e19b
   chip/dpsd_chip24_fast.lib 92c882c30aee347ac2e7fc5f469ad91e0bd0189b01e076450048498dfbbcf651
   chip/chip_func.sdc       eb8056c804639d16c5c8aeda2894b385f931e2b0ffd016fc1f49612014632ee5
   chip/chip_shift.sdc      366ba75a7fcb07b40038b87de48b260ac1ebdce53ab29a36bfd8e82c930cece8
   chip/chip_bist.sdc       eb8056c804639d16c5c8aeda2894b385f931e2b0ffd016fc1f49612014632ee5

Not checked
-----------

The gate-level runs have no delays, and workload power has no glitch power.
The bench's twelve runs took 33.9 s in the passing chip run, and 40.8 s, over
the 40 s that the runs should stay within, in the first one, when the
machine was also running a second sign-off and CI. The
gating proof compares with release 1.1's three-lane RTL and does not cover
the part. The 24-channel part has no metal-only change stage, since it has
no released layout to change.
