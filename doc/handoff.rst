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

Revisions
---------

Revision 1.1 added the alarm inhibit (:doc:`plan`, Alarm inhibit) to release
1.0 as a metal-only change: one spare multiplexer and four nets rerouted on
release 1.0's routed chip, with release 1.0's RTL, bench and scripts left as
they were and the change kept as patches and a change file in ``eco/``.
Release 1.1 is rebuilt from its own commit, ``6535c4c``, whose ``make
signoff`` finishes release 1.0 beside it as the change's reference.

Revision 2.0 folds the alarm inhibit into ``rtl/`` and ``tb/`` and adds
clock gates (:doc:`plan`, Clock gating). It is a new layout on the same
outline, pads, floorplan and ``corr``, whose views are byte for byte those of
releases 1.0 and 1.1. Every chip view changes. The netlist holds the 164
gates of the RTL (``sg13g2_slgcp_1``), the copies that the layout adds where
a gate's registers spread (``u_cell_copyN``, each with its own enable cell,
``u_cell_enableN_cell``), a feed buffer for each gate's clock input or for a
few small gates together (``gate_clock_N_buffer``) and, where a gate would
clock its registers early, delay cells in front of its clock input
(``gate_delay_N_cell``). The constraints and the chip's LEF are unchanged.

Revision 3.0 takes cells out of the chip level for the same function
(:doc:`plan`, Revision 3.0: area recovery) and has a smaller outline at both
parts. Every view of both levels changes, and the pins, their order, the
constraints of each mode and the chip's LEF pins stay. The chip's netlist
holds 217 gates of the RTL (the reference port's 42 valid-bit gates are
removed by synthesis) and the SRAMs' unused inputs share their ties, up to
eight to a tie. In releases 3.0 and 3.0-24 ``corr`` also has a buffer beside
each pin whose first cell, or whose driver, would otherwise lie more than
200 µm inside (two pins at 18 channels, six at 24), so its netlist, layout
and views differ from release 2.0's while its pins and constraints stay.

The metal-only ECO stage stays in the flow for a later change of revision
3.0 (:doc:`plan`, Using a spare in a metal-only change): its patches and
change file go in ``eco/``, and ``make signoff`` then also finishes the
unchanged chip in ``build/chip_base`` as the change's reference and checks
the change against it. A frozen table in the chip's sign-off configuration,
as revision 1.1 had, then holds the layout to that reference.

The 24-channel part
-------------------

``make PART=24 handoff`` writes the same views of the 24-channel part's two
levels into ``build/24/handoff/``, with a manifest of its own. Each view is
named after its part's module (``dpsd_corr24.lef``, ``dpsd_corr24_slow.lib``,
``dpsd_chip24.lef``, ``dpsd_chip24_CORNER.lib``), so the views of both parts
can sit in one library. At the pins the two parts do not differ: the chip's
LEF has the same pins in the same order on a larger outline (2,477 x 2,477
µm), and the constraints of each mode are the same files. The part differs in
its channel count, its die size and its power (:doc:`integration`, The
24-channel part).

The chip's abstract
-------------------

The abstract is 2,424 x 2,424 um, the die. Metal1 to TopMetal1 are closed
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
that model against ``corr``'s layout. ``make check-block-arcs`` compares every
arc of ``dpsd_corr_CORNER.lib`` with the same path in flat timing of the final
layout, within a tolerance. The check, its tolerance and its results are
described in :doc:`layout_checks`, Timing model of corr against flat timing.
