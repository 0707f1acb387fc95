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
corner it times the chip's final netlist with ``corr``'s final netlist at
``u_core/u_corr``, each level's parasitics of that corner (``corr``'s read at
its instance) and the chip's func constraints, without derates because the
model has none. It then reads every arc of ``dpsd_corr_CORNER.lib`` and finds
the same path in the flat run.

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
     - arrival at the output pin less the launch clock's arrival at the clock
       pin
   * - combinational arc
     - arrival at the output pin less that at the input pin
   * - clock tree, least and greatest
     - clock delay from the clock pin to the block's registers

Each table of the model is read at the flat run's conditions: the clock slew
at the block's clock pin, the data slew at the input pin and, for an output,
the load outside the block (the chip's wire on that net and the pins that it
drives) plus the pin's own capacitance, which the model gives as the block's
wire on the net and a timer adds to the load. Pulse width and period are checks
without a path and are not compared.

The check fails on an arc whose flat figure differs from the model by more than
the tolerance, on an arc with no path in the flat run, on a path through the
block's pins that the model has no arc for, and on any input that is missing or
does not parse. Pins that the chip holds constant in func would be sought in
the modes of ``BLOCK_ARC_MODES`` in turn. Only func is listed, because every arc
is found there. A combinational path is found for each input and each pair
that the model joins. Any other pair is found only where it is an input's
worst path.

Tolerance
~~~~~~~~~

The tolerance is 25 ps on every arc (``BLOCK_ARC_TOLERANCE``). When the model
is made on the corner's own parasitics, the model and the flat run share the
cells and the wires, and what remains is the boundary that a timing model
cannot carry. The model drives an input pin with an ideal ramp and loads an
output pin with a lumped capacitance. The flat run sees the chip's wire as a
resistive network, whose effective capacitance is smaller, so its output delays
are shorter, by up to 21 ps on ``scan_out[0]``, which drives about 0.12 pF of
the chip's wire. The flat figures count from the first cell input behind a pin,
which moves them by about 1 ps, and the timer reports times to 1 ps, of which
four can enter one figure. Linear reading of the tables adds under 1 ps: at
0.0675 pF the output table of ``scan_out[2]`` gave the block's own timing to
0.3 ps. The 25 ps are also less than half of the chip's smallest margin, hold
+0.058 ns at the fast corner (run ``signoff_chip_2``).

Results
~~~~~~~

``make check-block-arcs`` on the layout of run ``signoff_chip_2``, with the
check of commit ``4707bb5``, compared all 2,574 arcs at each corner in
func. Differences are flat less model.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, worst (over 25 ps)
     - Hold, worst (over)
     - Output delay, worst (over)
     - Clock tree, worst
     - Result
   * - slow
     - +109.9 ps ``slot_start`` (7 of 445)
     - -41.0 ps ``scan_in[0]`` (4 of 445)
     - +79.6 ps ``sum_r_b[74]`` (804 of 1,680)
     - +16.9 ps
     - FAIL
   * - typ
     - -16.7 ps ``scan_in[1]`` (0)
     - +17.7 ps ``scan_in[1]`` (0)
     - -19.0 ps ``scan_out[0]`` (0)
     - -0.8 ps
     - PASS
   * - fast
     - -40.3 ps ``slot_start`` (2 of 445)
     - +15.5 ps ``scan_in[0]`` (0)
     - -48.9 ps ``scan_out[0]`` (17 of 1,680)
     - -7.3 ps
     - FAIL

``corr``'s timing model is made at every corner on parasitics extracted with
the nominal rules, while its slow and fast parasitics carry 1.12 and 0.88 times
that capacitance. The flat run is therefore slower than the model at the slow
corner and faster at the fast one, most on long wires: the rebuffered path
from ``slot_start`` and the heavily loaded output registers of ``u_sum``. At the
typical corner, where both use the same parasitics, every arc passes. Models
written in a trial from ``final_slow.spef``, ``final_typ.spef`` and
``final_fast.spef`` of ``corr`` (the chip's timing model session run on
``corr``) pass at all three corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - Model on nominal parasitics, worst
     - Model on the corner's parasitics, worst
   * - slow
     - +109.9 ps, 815 arcs over
     - -21.3 ps, none over
   * - typ
     - -19.0 ps, none over
     - -19.0 ps, none over
   * - fast
     - -48.9 ps, 19 arcs over
     - -16.3 ps, none over

The fix is to write ``corr``'s timing model from the corner's parasitics, as
the chip's is written. Until then the hand-off carries the models as built and
this check fails at the slow and fast corners. The chip's sign-off of run
``signoff_chip_2`` read these models.

Running
~~~~~~~

``make check-block-arcs`` writes one session a corner to
``build/checks/block_arcs/CORNER/func/``. The model and the parasitics can be
pointed elsewhere on the command line by ``BLOCK_MODEL``,
``BLOCK_ARC_CHIP_SPEF`` and ``BLOCK_ARC_CORR_SPEF``, each with ``CORNER`` where
the corner's name goes. The netlists are ``CHIP_NETLIST`` and
``CORR_NETLIST``, as for the other layout checks. The check takes about 15
seconds.

``tests/test_block_arcs.py`` runs the comparison on a small model and flat
report of its own, without the layout: a matching model passes, and it fails
on a setup, hold, output or clock tree arc moved beyond the tolerance, an arc
without its path, a path without its arc, a combinational path that the model
lacks, two delay groups that cannot be told apart, a report cut short, a
missing table or parasitics file and a word in place of a number.
