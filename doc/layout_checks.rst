Layout checks
=============

The routed chip is checked by seven checks of the project's own beside the
sign-off command. They judge what sign-off leaves out or judges one level at a
time: timing with ``corr`` as its netlist inside the chip, the clocks of both
levels together, TopMetal2 spacing beside wide lines, the north-east keep-out,
the IR drop that the two levels share, and ``corr``'s timing views against
flat timing. The checks read the final files of both levels and never build
them. Each prints a PASS or FAIL line for every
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
     - ``final.v`` and ``final_CORNER.spef`` of both levels
   * - ``check-clock-arrival``
     - clock insertion and skew, the SRAM clock lead, shift-mode arrival behind the test clock muxes
     - the flat timing sessions
   * - ``check-clock-slew``
     - the clock path transition limit of each mode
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
and for the timing sessions ``CHIP_SPEF_CORNER`` and ``CORR_SPEF_CORNER``
(``CORNER`` is ``slow``, ``typ`` or ``fast``), so a trial layout is checked by
naming its files on the command line. ``CHECKS`` moves the outputs and
``CONSTRAINTS`` the SDCs. The sessions of the layout tool use four threads
(``CHECK_THREADS``). A whole run takes one to two minutes.

The clock tree and global route of the chip can be judged the same way
before the detailed route. ``make build/chip/7_cts_estimate.v`` (or
``8_grt``) writes the stage's netlist, its DEF and its parasitics as the
stage estimates them (``flow/estimate_views.tcl``), and
``build/chip/STAGE_estimate_CORNER.spef`` scales them for each corner. The
estimates of a global route read some clock-path transitions higher than the
extracted wires do, so only the final layout is held to the limits.

With ``PART=24`` every check reads the 24-channel part's files in
``build/24`` and writes to ``build/24/checks``. The tops are then
``dpsd_chip24`` and ``dpsd_corr24``, and the IR shares come from the limits
of ``chip24`` and ``corr24``. The other bars are the same for both parts.

Flat timing
-----------

Each corner is timed in a session of its own. It reads the corner's Liberty
for the standard cells, the pads and the SRAMs, but no view of ``corr``, and
links the chip's final netlist with ``corr``'s as a module. Each mode (func,
shift and bist, with ``constraints/chip_MODE.sdc``) is a scene with its SDC,
propagated clocks, 5% early and late derates on cells and nets as in the
flow, and the corner's parasitics of both levels. The chip's file is read at
the top and ``corr``'s at ``u_core/u_corr`` (``read_spef -path``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - Pads
     - SRAMs
     - Parasitics, capacitance unit
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``sg13g2_io_slow_1p08V_3p0V_125C``
     - ``*_slow_1p08V_125C``
     - ``final_slow.spef``, 1.12 pF
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``sg13g2_io_typ_1p2V_3p3V_25C``
     - ``*_typ_1p20V_25C``
     - ``final_typ.spef``, 1 pF
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``sg13g2_io_fast_1p32V_3p6V_m40C``
     - ``*_fast_1p32V_m55C``
     - ``final_fast.spef``, 0.88 pF

The pad views are those of ``signoff/chip.toml``. The SRAMs have no fast view
at -40 C, so the one at -55 C stands in. The corner files are the nominal
extraction with a scaled capacitance unit (``SPEF_SCALE_CORNER`` in the
Makefile). The session records the unit of each file it read, and the check
fails when it differs from the corner's scale. A nominal or wrong-corner
file therefore fails the corner.

Setup and hold are judged at every endpoint of every mode at every corner,
recovery and removal included, and any negative slack fails. The check also
fails on a driven net that neither parasitics file annotates. For each mode,
side and corner it gives WNS, TNS and the failing endpoints, and lists the
worst paths across the boundary of ``corr`` in three directions: into it (from
the top to a register of ``corr``), out of it (from a register of ``corr`` to
the top) and through it (from the top to the top). The direction of a path is
taken from where it starts and ends. A mode with no timed path into or out of
``corr`` fails, because ``corr`` would then not be timed as part of the chip.
``corr`` has no path from an input to an output, so the list of paths through
it is empty on the present layout. The ten worst paths of each direction are
in ``CHECKS/timing/CORNER/crossing.tsv``, and the paths in full in
``paths_MODE_SIDE.rpt`` and ``crossing_MODE_SIDE.rpt``.

Clock arrival
-------------

The session reads the arrival of every clock at every register and SRAM clock
pin in each mode from that mode's own scene. It also follows the netlist from
the output of each test clock mux (``*_mux/u_cell``, set by ``CLOCK_MUXES``)
through the buffers and inverters of its tree to the register clock pins, so
that each register is known to lie behind a mux whatever the case analysis.
A register is on a port path in a mode when a timed path from a data input
ends at it or a timed path to an output starts at it.

In mode func the late rising arrival of ``clk_core`` is taken at the clock
pins of the top's registers, ``corr``'s registers and the SRAMs. Registers that
another clock reaches in func, the domains behind the test clock muxes, are
left out. For each group and for all together the check gives the least,
greatest and mean arrival and the skew, the greatest less the least. These
figures have no limit and are reported for information.

The SRAM clock lead is the top registers' mean arrival less the arrival at an
SRAM clock pin. At the slow corner it must lie between 0.3 and 0.5 ns at every
pin (``SRAM_CLOCK_LEAD_WINDOW``). The clock tree aims at 0.4 ns
(``chip_MACRO_CLOCK_LEAD``). The lead at the other corners is reported only.

In shift mode (``test_mode`` = 1) the muxes pass ``clk_core`` to the sample,
host and divided domains, so every register runs on ``clk_core`` and the
scan chains cross between the domains. Sign-off holds the registers on port
paths to a window about their mean arrival at every corner. With macros on
the chip its half-width is the larger of 3% of the period and 0.5 ns, which at
the 50 ns shift period is 1.5 ns (``SHIFT_ARRIVAL_SPREAD``). The check takes
the mean of the late arrival over the port registers of both levels, SRAMs
left out, and holds every register of both levels to the same window at all
three corners, those behind a mux and ``clk_core``'s own alike. It gives each
domain's least, mean and greatest arrival against the mean, and fails on any
register outside the window. A tree behind a mux that arrives late is thereby
found before sign-off, whichever of its registers lie on port paths. The
check also fails when no mux is found, when a mux has no register behind it,
or when a domain has no register clocked in shift mode.

Clock gates are the cells whose Liberty marks them as integrated clock gates.
The session follows each gate from its output through buffers and inverters
to the register clock pins, as for the muxes, and a gate behind a mux counts
its registers as the mux's too. In func and shift mode the check lists every
gate at every corner with its registers, the arrival at its clock input, the
registers' least, mean and greatest arrival, the latency of its subtree (the
mean less the input) and the mean against that of the top's registers on the
same clock. The figures have no limit, since every register is judged with
the others above. The item fails when a gate has no clock at its input, no
register behind it or no arrival, or when the gates of a mode are missing.
A design without gates passes with a note.

Clock slew
----------

Every mode's SDC must limit the transition on clock paths with
``set_max_transition -clock_path LIMIT`` on ``[all_clocks]`` or on named clocks
(``[get_clocks ...]``), in ns. The SDCs are read with every file that they
source, and a mode whose SDC has no such limit fails, as does a limit that is
not a plain number.

The session reads, in each mode's scene, the worst rising or falling slew at
every cell pin that a clock of that mode reaches: the buffers and inverters of
the trees, clock gates, the test clock muxes, the core side of the clock pads,
and the clock pins of registers, latches and SRAMs. ``corr``'s clock pin has
no slew of its own in the flat netlist. It is given the worst slew of the cell
pins on its net inside ``corr``. Each pin is judged at each corner and mode
against the least limit that names one of its clocks. The check lists the
worst pin of each kind and the five worst pins of each corner and mode.

The board side of the pads (the ``pad`` pins and the bond pads) is reported and
not judged. Its slew is set by the board's input transition at the clock
inputs and by the 10 pF load at ``host_tx_clk``, and sign-off's electrical
check holds it to the pad views' own limits. Note that sign-off's clocks check
also holds clock-pin slew at the typical corner to 150 ps.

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

Timing model of corr against flat timing
----------------------------------------

Sign-off times the chip with ``corr`` as its timing model and does not judge
that model against ``corr``'s layout. ``make check-block-arcs`` does. For each
corner and mode it times the chip's final netlist with ``corr``'s final netlist
at ``u_core/u_corr``, each level's parasitics of that corner (``corr``'s read
at its instance) and the chip's constraints of that mode, without derates
because the model has none. It then reads every arc of
``dpsd_corr_CORNER.lib`` and finds the same path in the flat run.

.. list-table::
   :header-rows: 1

   * - Arc
     - Flat figure
   * - setup of an input
     - data delay from the pin to the register plus its setup time, less the
       capture clock's delay from the clock pin, worst register
   * - hold of an input
     - hold time plus the capture clock's delay from the clock pin, less the
       data delay, worst register
   * - delay to an output, late and early
     - arrival at the block's driver of the pin less the launch clock's
       arrival at the clock pin
   * - combinational arc
     - arrival at the driver of the output pin less that at the input pin
   * - clock tree, least and greatest
     - clock delay from the clock pin to the block's registers

The flat run has no arrival at a pin of ``corr`` itself, because the pin is a
point inside one flat net. An input's path enters the block at the first cell
behind the pin, so the block's own wire from the pin to that cell is added
back as its Elmore delay on ``corr``'s parasitics, with the cells' pin
capacitance. An output counts at the driver of the pin, which is where the
model counts too. The short wire from the driver to the pin is part of the
top's wire delay when the chip is timed with the model.

Each table of the model is read at the flat run's conditions: the clock slew
at the block's clock pin, the data slew at the first cell behind an input pin
and, for an output, the effective capacitance that the flat run's delay
calculation gives the driver of that pin. A timer reads an output table at
the effective capacitance of the net that it drives, not at the net's total
capacitance, and it does the same for the model's pin when the chip is timed
with the model. Pulse width and period are checks without a path and are not
compared.

An arc is sought in the modes of ``BLOCK_ARC_MODES`` in turn, func and then
shift, at the same corner. The func constraints hold ``scan_en`` at 0, so the
setup and hold arcs of ``scan_in[0]`` to ``scan_in[2]`` have no path in func
and are compared in shift. Every other arc is found in func.

The check fails on an arc whose flat figure differs from the model by more than
the tolerance, on an arc with no path in any of the modes, on a path through
the block's pins in func that the model has no arc for, and on any input that
is missing or does not parse, an effective capacitance among them. A
combinational path is found for each input and each pair that the model joins.
Any other pair is found only where it is an input's worst path.

Tolerance
~~~~~~~~~

The tolerance is 25 ps on every arc (``BLOCK_ARC_TOLERANCE``). The model is
made on the corner's own parasitics, so the model and the flat run share the
cells and the wires, and what remains is the boundary that a timing model
cannot carry:

* The model drives an input pin with an ideal ramp, while the flat run has the
  real waveform that the chip's wire and the block's wire shape. The table is
  read at the slew of the first cell behind the pin, which is the only slew
  the flat run gives, and a long wire inside the block between pin and cell
  leaves a difference of about 11 ps (``scan_in[1]``, 0.12 pF and 360 ohm in
  ``corr`` at the slow corner).
* The model lumps the block's wire between an output's driver and its pin into
  the pin's capacitance, and the top's timer then sees a slightly different
  effective capacitance than the flat driver does. On ``sum_ch[1]`` at the
  slow corner this is 0.1464 against 0.1459 pF, or 2 ps.
* The remaining 2 ps of the 4 ps on ``sum_ch[1]`` are not traced. The clock
  slew at the block's clock pin (0.067 ns on the slow corner's flat run) lies
  between the model's rows at 0 and 0.0966 ns, which is one possible source.
* The timer reports times to 1 ps, and four of them can enter one figure.
* Linear reading of the tables adds under 1 ps.

The first item grows with the wire. At 24 channels, on revision 3.0's first
layout, two sample inputs had their first cell 1.2 mm inside ``corr24``
(0.2 pF) and a scan output its driver 0.74 mm inside, and the arcs differed by
up to 32.8 ps. The band's flow therefore puts a buffer beside any input pin
whose first cell, and any output pin whose driver, lies more than 200 µm
inside (``flow/corr_pins.tcl``), which keeps the wire across the edge short;
with it both parts' largest difference is 19.6 ps.

These add up to about 20 ps on the worst input and 10 ps on an output, and
the 25 ps are less than half of the chip's smallest margin, hold +0.071 ns at the fast corner
(release 1.0).

An earlier form of this derivation counted a difference of up to 21 ps
between flat and model output delays as a limit of the model, caused by the
resistive chip wire whose effective capacitance is smaller than its total.
That was wrong. The check had read the output tables at the net's total
capacitance, while the top's timer reads them at the effective capacitance,
as the flat run does for the driver. On ``sum_ch[1]`` at the slow corner
(``u_core/u_corr/sum_ch[1]$_DFFE_PN0P_/Q`` through a ``sg13g2_buf_1`` into
0.122 pF of chip wire with 330 ohm on its trunk), the flat driver sees
0.1459 pF of a total 0.1521 pF. The model read at the total gives 1.806 ns,
read at the effective capacitance 1.783 ns, and the flat figure is 1.779 ns.
When the chip is timed with the model, the model's pin sees 0.1464 pF and
arrives at 1.785 ns, and the first load of the chip's net (``_32861_/A``) is
reached 1.8 ps later than in the flat run.

Results
~~~~~~~

``make check-block-arcs`` compared all 2,574 arcs at each corner, 2,562 in
func and the 12 setup and hold arcs of ``scan_in`` in shift, with the same
figures on the layouts of run ``signoff_chip_3`` and of release 1.0.
Differences are flat less model.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, worst
     - Hold, worst
     - Output delay, worst
     - Clock tree, worst
     - Result
   * - slow
     - +10.2 ps ``scan_in[1]`` (shift)
     - -4.1 ps ``scan_in[1]`` (shift)
     - -5.1 ps ``scan_out[2]``
     - -0.9 ps
     - PASS
   * - typ
     - +10.8 ps ``scan_in[1]`` (shift)
     - -3.9 ps ``scan_in[1]`` (shift)
     - -4.7 ps ``scan_out[2]``
     - -0.8 ps
     - PASS
   * - fast
     - +9.6 ps ``scan_in[0]`` (shift)
     - -4.9 ps ``scan_in[1]`` (shift)
     - -3.9 ps ``scan_out[2]``
     - -0.6 ps
     - PASS

Before the two corrections the same layout failed at every corner, because the
12 ``scan_in`` arcs were not found in func. At the slow corner the output delay
of ``sum_ch[1]`` was also 27.1 ps short of the model. With shift searched but
the old comparison, the ``scan_in[1]`` arcs came within 25 ps only by 1.5 ps.
The slow corner's figures of the same arcs are:

.. list-table::
   :header-rows: 1

   * - Arc, slow corner
     - Model at total load, flat from first cell
     - Model at effective load, flat from pin
   * - ``sum_ch[1]`` output fall late
     - -27.1 ps
     - -4.0 ps
   * - ``scan_in[1]`` setup rise (shift)
     - -23.5 ps
     - -1.0 ps
   * - ``scan_in[1]`` setup fall (shift)
     - -12.4 ps
     - +10.2 ps
   * - ``scan_in[1]`` hold rise (shift)
     - +18.5 ps
     - -4.0 ps
   * - output delay, worst of 1,680
     - -27.1 ps
     - -5.1 ps

Running
~~~~~~~

``make check-block-arcs`` writes one session a corner and mode to
``build/checks/block_arcs/CORNER/MODE/``. The model and the parasitics can be
pointed elsewhere on the command line by ``BLOCK_MODEL``,
``BLOCK_ARC_CHIP_SPEF`` and ``BLOCK_ARC_CORR_SPEF``, each with ``CORNER`` where
the corner's name goes. The netlists are ``CHIP_NETLIST`` and
``CORR_NETLIST``, as for the other layout checks. The six sessions take about
30 seconds on four threads.

``tests/test_block_arcs.py`` runs the comparison on a small model and flat
report of its own, without the layout: a matching model passes, and it fails
on a setup, hold, output or clock tree arc moved beyond the tolerance, an arc
without its path, a path without its arc, a combinational path that the model
lacks, two delay groups that cannot be told apart, a report cut short, a
missing table or parasitics file, a missing effective capacitance, a pin
whose parasitics do not reach its first cell and a word in place of a
number. It also shows that an output is read at its effective capacitance,
that an arc missing from func is found and held to the tolerance in shift,
and that an arc missing from every mode fails.

Results
-------

The figures below are from ``make signoff`` of release 1.0 (commit
``fb37284``, ``runs/release_1_0``), with each level's corner parasitics.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, func and bist / shift (ns)
     - Hold WNS, func and bist / shift (ns)
     - Worst clock path slew (ns)
     - Shift mode, registers from the port mean (ns)
   * - slow
     - +0.210 / +5.515
     - +0.320 / +0.320
     - 0.319
     - -0.119 to +0.238
   * - typ
     - +1.645 / +9.049
     - +0.189 / +0.189
     - 0.193
     - -0.067 to +0.138
   * - fast
     - +1.977 / +10.804
     - +0.099 / +0.099
     - 0.115
     - -0.043 to +0.077

Flat timing passes at every corner and mode. The worst setup path into
``corr`` has +1.865 ns and the worst out of it +1.122 ns at the slow corner
in func, and no path runs through ``corr``. Every register lies inside the
shift-mode window at every corner; the registers behind the test clock muxes
lie -0.079 to -0.043 ns from the port mean at the slow corner. The SRAM
clock lead at the slow corner is 0.318 to 0.470 ns. The worst clock path
slew, at every corner, is at the input of an inverter of the upper core tree
(``clkbuf_7_0_0__01004_/A``), and no register clock pin exceeds 0.086 ns at
the slow corner. The board side of the ``host_tx_clk`` pad reaches 4.693 ns at
the slow corner and is not judged. The shared IR drop is 0.628% on ``VDD``.

On the layout of run ``signoff_chip_2``, before the feeds of the test clock
muxes, the same checks failed the shift-mode window at the slow corner
(+1.597 ns, the RHCP domain) and the SRAM lead (0.277 ns on ``u_state1``), and
the worst clock path slew was 0.489 ns.

Metal-only change base
----------------------

A metal-only change (:doc:`plan`, Using a spare in a metal-only change) is
made on the released chip's routed stage ``10_eco_shift``. ``make base``
finishes that stage again, without the change, in ``build/chip_base`` with the
release's fill, final, parasitics and GDS steps, so that the released views
stand beside the changed ones in ``build/chip``. ``make signoff`` builds it
and runs the check below only when ``eco/`` holds a change file.

``make check-base-layers`` compares the base layers of the changed GDS
(``BASE_LAYERS_GDS``, by default ``build/chip/final.gds``) with the released
one (``BASE_LAYERS_REFERENCE``, by default ``build/chip_base/final.gds``).
Layers are named from the kit's layer properties (``sg13g2.lyp``). Every
layer is a base layer except Metal1 to Metal5, Via1 to Via4, TopMetal1,
TopMetal2, TopVia1 and TopVia2, in every purpose. For each base layer drawn
in either file, the merged shapes of the whole hierarchy are compared by XOR,
the texts by string and place, and the shape counts as numbers. The check
prints every compared layer with its count and names the metal and via
layers that it left out. It fails on a difference, giving the layer and up to
three places, and on a layer that the kit does not name or a file that is
missing or cannot be read. The sign-off command's frozen check compares the
database with its start, so this check is the one that sees the Activ and
GatPoly fill and every other shape that the GDS steps write.

Revision 1.1 also compared its rebuild of release 1.0 with the released
views' checksums; that check is rebuilt with revision 1.1 from its commit.

.. list-table::
   :header-rows: 1

   * - check
     - result (run ``base_1_0_1``)
   * - ``check-base-layers``, release 1.0 against its rebuild
     - 22 of 22 base layers in 41 s, 35 metal and via layers left out, and a
       fail on an Activ fill square moved by 0.5 um

Tests
-----

``tests/test_flat_timing.py``, ``tests/test_clock_arrival.py``,
``tests/test_clock_slew.py``, ``tests/test_layout_shapes.py`` and
``tests/test_ir_drop.py`` run each check on good inputs and on faulty ones
made in the test. The timing checks are fed session tables written by the
test (``tests/timing_tables.py``) with one fault each: a negative slack, a
missing table or corner, a cut-short table, a word in place of a number, a
file of another corner, an unannotated net, no path into or out of ``corr``,
an SRAM clock outside the window, a register outside the shift-mode window
at a 50 ns and a 10 ns period, a mux with no register behind it, a missing
gate table, a gate without a clock, a register or an arrival, gates of one
mode only, a slew over the limit at each kind of pin (the clock input and
output of a gate among them), and an SDC without the limit. The other tests
cover a TopMetal2 line too close to a wide one, a cell, a wire and a via in
the keep-out, fill in it, a missing blockage and an IR drop over a share.

``tests/test_base_layers.py`` writes small GDS files with
KLayout's module and feeds the base layer check a moved Activ fill square, a
widened contact inside a cell, a second shape on top of another, a changed
label, a layer in one file only, a layer that the kit does not name, missing
and unreadable files and a layer table without the metals. Moved Metal1 fill
must pass. These tests need the kit's layer properties and never skip.

The tests that run the layout tool use a small two-level netlist, with a path
into, out of and through the block, a register behind a clock mux and one
behind a clock gate after the mux, and a two-cell layout of their own, through
the checks' make rules. They are skipped
where the tool or the kit is missing.
