Pads and bonding
================

The die is 2,439 µm square. Its ring holds 64 pad cells of the kit's I/O
library, sixteen a side, each 80 × 180 µm and placed 140 µm in from the die
edge. Between the 180 µm corner cells every side has 1,799 µm, so the pads
stand at an even pitch of 1,799 / 16 = 112.44 µm, rounded to whole microns.
Every bonded pad carries a 70 × 70 µm bond pad (``bondpad_70x70``) on the
outer side of its cell, 70 µm from the die edge, so its centre is 105 µm from
the edge. The kit's seal ring lies 32.2 to 36.4 µm in from the edge. Of the
64 pads, 62 are bonded: the 46 signal ports of :doc:`interface` and one
``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` on every side. The two reserved
sites have no bond pad.

The die is mounted in a QFN-64 with sixteen leads a side. Leads are numbered
as seen from above, lead 1 at the top of the west side, counting
anticlockwise. Pad ``n`` of a side, counted from the south-west corner as in
the pad plan ``flow/pads.csv``, bonds to the lead at place ``n`` of the same
side counted the same way (:doc:`integration`, Package and pads). In package
numbers that is lead 17 − n on the west side, 16 + n on the south, 32 + n on
the east and 65 − n on the north. Pads and leads run in the same order on
every side, so the wires fan out without crossing.

Package
-------

The specification fixes the package only as a QFN-64 with sixteen leads a
side. The diagram and the bond check assume the outline below. Body, pitch,
lead length and lead width are the nominal values of the 9 × 9 mm, 0.5 mm
pitch, 64-lead outline of JEDEC MO-220. The exposed pad depends on the lead
frame and is assumed. The die is attached to the exposed pad with its centre
on the package centre. No wire lands on the exposed pad, because every side
has its own ``VSS`` and ``IOVSS`` leads. These figures must be checked
against the lead frame drawing of the assembly house before bonding, and the
pad list, diagram and check are run again if they change.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Value (mm)
     - Source
   * - body, D and E
     - 9.00
     - JEDEC MO-220
   * - lead pitch, e
     - 0.50
     - JEDEC MO-220
   * - lead length, L
     - 0.40
     - JEDEC MO-220, nominal
   * - lead width, b
     - 0.25
     - JEDEC MO-220, nominal
   * - exposed pad, D2 and E2
     - 7.15
     - assumed

Wires
-----

Each wire is taken as a straight line in the plane of the die, from the
centre of its bond pad to the middle of its lead. Wires are 25 µm gold,
ball-bonded on the die.

.. list-table::
   :header-rows: 1

   * - Bound
     - Least
     - Most
   * - wire length (mm)
     - 0.50
     - 5.00
   * - wire angle (degrees)
     - 0
     - 45

The longest wire is held to 5.0 mm, the usual limit for 25 µm gold wire in a
moulded package, because a longer wire is swept sideways by the moulding
compound and can touch its neighbour. The shortest is held to 0.5 mm, which
leaves room for the loop to rise from the ball and clear the die edge. The
angle is measured between the wire and the normal to the die edge at its pad.
At 45° neighbouring wires leave their pads 112.44 × cos 45° = 79.5 µm apart,
about three wire diameters, which leaves the capillary room beside a wire
already bonded.

The layout of run ``signoff_chip_2`` gives these wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Leads
   * - bonded pads
     - 62 of 64
     - all but 48 and 49
   * - shortest wire
     - 3.19 mm at 3.5°
     - 8, 9, 24, 25, 40, 41, 56, 57
   * - longest wire
     - 4.31 mm at 42.4°
     - 1, 16, 17, 32, 33, 64
   * - crossings
     - none
     - all

Reserved sites
--------------

The east and north sides each end, next to the north-east corner, in a
reserved site that holds an unconnected ``sg13g2_IOPadAnalog`` for the next
revision's sensors. These sites have no bond pad, and their leads (48 and 49)
must be left open on the board.

Bond check
----------

``make check-bonds`` judges the final layout (``PADS_DEF`` can point it at
another DEF). It reads the DEF, the kit's pad LEF views, the pad plan, the
port table of :doc:`interface` and the package and wire tables above. It
fails when:

* a port has no bonded pad, more than one, or one on a side other than the
  port table gives;
* a side has other than exactly one bonded pad of each of ``VDD``, ``VSS``,
  ``IOVDD`` and ``IOVSS``;
* a bond pad carries a net that is neither a port nor a supply, or a
  reserved site has a bond pad;
* a pad cell lies on another side or at another place than the pad plan
  gives, or a bond pad lies on no pad cell;
* two wires cross, or a wire's length or angle is outside the bounds above.

It prints one line for each failure and a summary, and exits with 1 on any
failure or on an input that it cannot read. Its tests in
``tests/test_bonds.py`` build a ring in the test and need no layout. On the
layout of run ``signoff_chip_2`` it passes.
