Hand-off views
==============

Both levels are handed off as they were built: ``corr`` as the hardened block
that the chip instantiates at ``u_core/u_corr``, and the chip as a die that a
larger assembly can place and time as one block. ``make handoff`` writes every
view to ``build/handoff/LEVEL/`` and a manifest last. It reads the finished
layouts of both levels and never rebuilds them, so a missing layout file stops
it. ``make signoff`` builds both levels first. The sessions of the layout tool
that write views use four threads (``HANDOFF_THREADS``), and their logs are
kept in ``build/handoff-work/logs/``.

Files
-----

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Corner or mode
     - Made by
   * - ``final.gds``
     - both
     -
     - the level's GDS merge, copied
   * - ``final.def``, ``final.v``
     - both
     -
     - the final stage of the flow, copied
   * - ``final_CORNER.spef``
     - both
     - slow, typ, fast
     - the nominal extraction with capacitance scaled by 1.12, 1 and 0.88
   * - ``LEVEL_MODE.sdc``
     - ``corr``
     - func, shift
     - the mode's constraints read on the finished layout and written out
       with every sourced file and the mean clock arrival resolved
   * - ``LEVEL_MODE.sdc``
     - chip
     - func, shift, bist
     - as for ``corr``
   * - ``dpsd_corr.lef``
     - ``corr``
     -
     - the block's abstract with its obstructions cut back around the pins,
       copied
   * - ``dpsd_corr_CORNER.lib``
     - ``corr``
     - slow, typ, fast
     - the block's timing model, one corner a session, copied
   * - ``dpsd_chip.lef``
     - chip
     -
     - ``flow/chip_abstract.tcl`` on ``11_fill.odb``
   * - ``dpsd_chip_CORNER.lib``
     - chip
     - slow, typ, fast
     - ``flow/chip_timing_model.tcl`` on ``11_fill.odb``, one corner a session
   * - ``MANIFEST``
     - both
     -
     - the last step of ``make handoff``

``MANIFEST`` has one line per file: its path below ``build/handoff``, the
script or make stage that wrote it and its SHA-256. A copied file names the
script that made the original.

The chip's abstract
-------------------

The abstract is 2,439 x 2,439 um, the die. Metal1 to TopMetal1 are closed
over the whole die, and TopMetal2 over the area that it occupies, from 70 um
inside the die's edge. Each signal pin is the 70 x 70 um
bond pad of its pad on TopMetal2, and each supply pin is the set of its bond
pads, four per supply. The layout's own signal ports are short Metal5 strips
beside the bond pads, so the session replaces them by the bond pads before it
writes the abstract. The obstruction on TopMetal2 is cut back 0.3 um around
every pin. The two reserved analog pads have no bond pad and no pin.

The chip's timing model
-----------------------

Each corner is written from the func constraints in a session of its own, as
``corr``'s views are: without driving cells, without derates, with propagated
clocks and on the chip's parasitics of that corner. The pads are timed with the
pad views that sign-off reads, so every arc counts from or to the bond pad and
holds the pad's delay. ``corr`` enters as its own timing model of the same
corner, not as its netlist.

.. list-table::
   :header-rows: 1

   * - Pins
     - Arcs
   * - ``clk_core``, ``rhcp_clk``, ``lhcp_clk``, ``host_rx_clk``
     - insertion delay to the registers, pulse width, period
   * - ``rhcp_i``, ``rhcp_q``, ``lhcp_i``, ``lhcp_q``, ``host_rx_d``,
       ``host_rx_frame``
     - setup and hold against their own clock
   * - ``rst_n``
     - setup against each of the four clocks
   * - ``pps``, ``spare_e``, ``spare_n``
     - setup against ``clk_core``
   * - ``host_tx_d``, ``host_tx_frame``, ``alarm``, ``irq``, ``bist_status``,
       ``scan_out``
     - delay from ``clk_core``, early and late
   * - ``host_tx_clk``, ``test_mode``, ``scan_en``, ``scan_in``
     - none

Two limits of the model must be known to its user. The forwarded clock
``host_tx_clk`` carries no arc, so the host interface is timed against
``clk_core`` and the delay of ``host_tx_clk`` is not part of the model.
Exceptions with ``-through`` or ``-to`` are left out, so ``scan_out``, which the
func constraints exclude, has delay arcs and the model is tighter than the
constraints there.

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

These add up to about 20 ps on the worst input and 10 ps on an output, and the 25 ps are less than
half of the chip's smallest margin, hold +0.071 ns at the fast corner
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

``make check-block-arcs`` on the layout of run ``signoff_chip_3`` compared all 2,574 arcs at each corner, 2,562
in func and the 12 setup and hold arcs of ``scan_in`` in shift. Differences are
flat less model.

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
