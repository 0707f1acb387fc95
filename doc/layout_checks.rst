Layout checks
=============

The routed chip is checked by six checks of the project's own beside the
sign-off command. They judge what sign-off leaves out or judges one level at a
time: timing with ``corr`` as its netlist inside the chip, the clocks of both
levels together, TopMetal2 spacing beside wide lines, the north-east keep-out
and the IR drop that the two levels share. The checks read the final files of
both levels and never build them. Each prints a PASS or FAIL line for every
item and a count, and exits with 1 when an item fails. An item also fails when
its check cannot run: a missing file, a line that does not parse or an empty
result never passes. Everything that the checks write goes to ``build/checks/``.

Running
-------

``make -k layout-checks`` runs all six, and ``-k`` lets the others run when one
fails. Each check has a target of its own.

.. list-table::
   :header-rows: 1

   * - Target
     - Judges
     - Reads
   * - ``check-flat-timing``
     - setup and hold of both levels, flat
     - ``final.v`` and ``final.spef`` of both levels
   * - ``check-clock-arrival``
     - clock insertion and skew, the SRAM clock lead
     - the flat timing sessions
   * - ``check-clock-slew``
     - slew limits on clock paths
     - the flat timing sessions and the SDCs
   * - ``check-topmetal2``
     - rule TM2.bR
     - the chip's ``final.gds``, or its ``final.def``
   * - ``check-keep-out``
     - the north-east keep-out
     - the chip's ``final.def`` and ``final.gds``
   * - ``check-ir-drop``
     - IR drop shared between the levels
     - ``final.def`` and ``final.spef`` of both levels, sign-off runs

The inputs are the make variables ``CHIP_NETLIST``, ``CHIP_SPEF``,
``CHIP_DEF``, ``CHIP_GDS``, ``CORR_NETLIST``, ``CORR_SPEF`` and ``CORR_DEF``,
so a trial layout is checked by naming its files on the command line. The
sessions of the layout tool use four threads (``CHECK_THREADS``). A whole run
takes about a minute.

Flat timing
-----------

Each corner is timed in a session of its own. It reads the corner's Liberty
for the standard cells, the pads and the SRAMs, but no view of ``corr``, and
links the chip's final netlist with ``corr``'s as a module. Each mode is a
scene with its SDC and both parasitics files, ``corr``'s read at
``u_core/u_corr``, with propagated clocks and 5% early and late derates on
cells and nets, as in the flow.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - Pads
     - SRAMs
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``sg13g2_io_slow_1p08V_3p0V_125C``
     - ``*_slow_1p08V_125C``
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``sg13g2_io_typ_1p2V_3p3V_25C``
     - ``*_typ_1p20V_25C``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``sg13g2_io_fast_1p32V_3p6V_m40C``
     - ``*_fast_1p32V_m55C``

The pad views are those of ``signoff/chip.toml``. The SRAMs have no fast view
at -40 C, so the one at -55 C stands in.

Setup and hold are judged at every endpoint of the modes func, shift and bist
at every corner, recovery and removal included, and any negative slack fails.
The check also fails on a driven net that neither parasitics file annotates,
and on a mode in which no timed path passes ``corr``'s pins. It gives WNS, TNS
and the failing endpoints of each mode, side and corner, and the ten worst paths
through ``corr``'s pins. The paths in full are in
``build/checks/timing/CORNER/paths_MODE_SIDE.rpt`` and
``crossing_MODE_SIDE.rpt``.

Clock arrival
-------------

The late rising arrival of ``clk_core`` is read in mode func at the clock pins
of the top's registers, ``corr``'s registers and the SRAMs. The registers that
the selection finds behind the test clock muxes, but which another clock
reaches in func, are left out. For each group and for all together the check
gives the least, greatest and mean arrival and the skew, the greatest less the
least. These figures have no limit and are reported for information.

The SRAM clock lead is the top registers' mean arrival less the arrival at an
SRAM clock pin. At the slow corner it must lie between 0.3 and 0.5 ns at every
pin (``SRAM_CLOCK_LEAD_WINDOW``). The clock tree aims at 0.4 ns
(``chip_MACRO_CLOCK_LEAD``). The lead at the other corners is reported only.

Clock slew
----------

The SDCs are read with every file that they source. They hold one
``set_max_transition``, 5.5 ns on the outputs, and none with ``-clock_path``,
so the slew on clock paths has no limit of its own. The check reports, for each
corner, the worst slew over the modes at the clock pins, on the tree and at the
pads. A ``-clock_path`` limit, once added, is judged at every pin of the
networks of the clocks that it names. Note that sign-off's clocks check holds
clock-pin slew at the typical corner to 150 ps.

TopMetal2 spacing
-----------------

Rule TM2.bR of the kit holds TopMetal2 to 5 um from a line wider than 5 um
beside which it runs for more than 50 um. The values are read from the kit's
``sg13g2_tech_default.json``, and the rule is applied as the kit's deck applies
it: wide parts are found by shrinking and growing by half the width, so a line
of exactly 5 um is not wide, and inductors are left out. The deck's two-layer
check lets two wide lines shield each other, so that a pair of them 4 um apart
passes it. This check looks past that and finds such a pair. It reads
TopMetal2 (134/0) of the final GDS, with the pads, power straps and rings, or
the special wires of the final DEF while there is no GDS. Markers are written
to ``build/checks/topmetal2/topmetal2.lyrdb``, and the closest spacing beside a
wide line is reported.

Keep-out
--------

The keep-out is the north-east corner of the core, one fifth of its width and
of its height. The check takes the core from the DEF's rows and computes the
box, and then finds the placement blockage and the Metal1 to Metal5 blockages
that end at the core's north-east corner. All six must be there and match the
computed box to one DEF unit.

No instance may overlap the box by its LEF size, and no wire, via, pin or fill
of the DEF may lie in it below TopMetal1. When the GDS exists, the same holds
for its shapes, fill included, on the device layers, Metal1 to Metal5, Via1 to
Via4, TopVia1, MIM and the cell outlines, in every purpose except label, text,
nofill and noqrc. A shape that only touches the box's edge is allowed.

IR drop
-------

The static drop is shared 2% to the chip and 1% to ``corr``, the
``ir_drop_pct`` of each limits file. Each figure is taken per supply net, as the
drop below 1.2 V on VDD and the rise above 0 V on VSS, in percent of 1.2 V.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - the chip's worst drop
     - 2%
   * - ``corr``'s worst drop
     - 1%
   * - the chip's drop at ``corr``'s supply pins and ``corr``'s worst drop together
     - 3%

A level's figure comes from its sign-off run (``build/signoff/NAME/ir/``) when
that run read the present ``final.def`` and ran its ir check, and otherwise
from a session of the check's own (``build/checks/ir/LEVEL/``). The check
prints the source of each. The session reads the level's final DEF and SPEF at
the typical corner, takes the cells' power from the timer's default activities
and feeds each supply net at the level's own pins: the bond pads of the supply
pads in the chip, and the Metal5 pins of ``corr``. ``corr`` draws the total
power of its own session at its instance in the chip. The solver joins all of
``corr``'s supply pins in one node, whose voltage gives the drop at its pins.

The default activities give more power than the workload (44 mW for ``corr``
against 11.5 mW in its sign-off run), so a figure of the check's own session
errs high.

Tests
-----

``tests/test_flat_timing.py``, ``tests/test_layout_shapes.py`` and
``tests/test_ir_drop.py`` run each check on good inputs and on faulty ones
made in the test: missed slack, an unannotated net, a cut-short table, a word in
place of a number, an SRAM clock outside the window, a clock-path slew limit, a
TopMetal2 line too close to a wide one, a cell, a wire and a via in the
keep-out, fill in it, a missing blockage and an IR drop over a share. The tests
that run the layout tool use a small two-level netlist and a two-cell layout of
their own, through the checks' make rules, and are skipped where the tool or
the kit is missing.
