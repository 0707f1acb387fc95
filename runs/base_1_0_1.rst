Release 1.0 as the base of revision 1.1
=======================================

Revision 1.1 is a metal-only change on top of release 1.0's routed stage
``10_eco_shift``. Once the change becomes the chip's routed stage,
``build/chip`` holds the revision, so release 1.0's finished views are built
from the same stage in a folder of their own, ``build/chip_1_0``, by ``make
base``. The rules are in ``flow/base.mk`` and run the release's fill, final,
corner parasitics and GDS steps with its settings. The GDS rules of
``flow/gds.mk`` are one macro, instantiated for ``build/chip`` and
``build/chip_1_0``, and give the same commands and stamps for ``build/chip``
as before.

The run started from a copy of the build of commit ``fb37284`` (run
``release_1_0``). Make found every stage of both levels up to
``10_eco_shift`` up to date and rebuilt none of them. ``make base THREADS=4``
took 1 min 39 s (fill 12 s, final 3 s, seal ring 2 s, stream 9 s, GDS fill
81 s) with a peak of 1.1 GB. The release was built with eight threads, and
the files came out the same.

.. list-table::
   :header-rows: 1

   * - file
     - release 1.0 (sha256)
     - ``build/chip_1_0``
   * - ``final.def``
     - ``3dfe25894d89...``
     - equal
   * - ``final.v``
     - ``5dd4045b3c48...``
     - equal
   * - ``final.gds``
     - ``2cad4e36da25...``
     - equal
   * - ``final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``
     - ``68ac9310a8de...``, ``fbb976b1d8b5...``, ``30f2b8c0ecdf...``
     - equal

The seal ring's own file differs from the release's in its time stamps
alone. It is merged flat into the streamed GDS, which is equal.

Checksums
---------

``make check-base`` compares the rebuilt chip and ``corr``'s views with
``runs/release_1_0.sha256``. Those figures were written by ``make
base-figures`` from the release build, and equal the checksums in its
hand-off manifest.

::

    PASS base/chip/final.gds: build/chip_1_0/final.gds sha256 2cad4e36da250ff46e6bc67dafe113d010344a96d009ced9bd546b57edb95d88
    PASS base/corr/dpsd_corr_fast.lib: build/corr/dpsd_corr_fast.lib sha256 532ebeb568ad9cfcab704e59d1a2e76f0c622808403a09ac2bb71b96a1247d19
    check_base: 10 passed, 0 failed

Given a folder with ``final.v`` missing and one comment line added to
``final.def``, the check failed on both:

::

    FAIL base/chip/final.def: build/base11/base_broken/final.def sha256 421940a5590c..., the release's 3dfe25894d89...
    FAIL base/chip/final.v: build/base11/base_broken/final.v is missing
    check_base: 8 passed, 2 failed

Base layers
-----------

``make check-base-layers`` compared ``build/chip/final.gds``, which is still
release 1.0's until the change stage exists, with ``build/chip_1_0/final.gds``.
It compared 22 base layers and left out 35 metal and via layers, and passed
in 41 s with a peak of 0.74 GB. The same check of ``build/chip_1_0/final.gds``
against itself took 43 s.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes in each
   * - Activ.drawing, Activ.filler
     - 1,615,284 and 38,048
   * - GatPoly.drawing, GatPoly.filler
     - 1,175,119 and 38,048
   * - Cont.drawing
     - 12,212,208
   * - pSD.drawing, NWell.drawing
     - 490,928 and 288,017
   * - TEXT.drawing (labels)
     - 656,416
   * - prBoundary.boundary
     - 160,778
   * - the other 13 layers
     - 1 to 73,993

A copy of the rebuilt GDS with one Activ fill square moved 0.5 um east
failed on that layer alone:

::

    FAIL base-layers/Activ.filler: 1/22, 38048 and 38048 shapes
         2 areas differ, as at (2378.400, 1256.600) to (2378.900, 1260.300) um; (2382.100, 1256.600) to (2382.600, 1260.300) um
    check_base_layers: 21 passed, 1 failed

Not judged
----------

The revision's own GDS does not exist yet, so the base layers have been
compared only between two copies of release 1.0. The sign-off command was not
run on ``build/chip_1_0``, whose files equal those that it signed off.
