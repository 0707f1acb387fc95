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

Revision 1.1
------------

Revision 1.1 adds the alarm inhibit (:doc:`plan`, Alarm inhibit) to release
1.0 as a metal-only change. The RTL, bench and flow scripts of release 1.0
stay in the repository as they are, so that make rebuilds release 1.0's
database, and the revision is a set of files beside them.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``eco/alarm_inhibit.patch``
     - the RTL change, which make applies to a copy of ``rtl/`` in
       ``build/eco`` (``make eco-sources``)
   * - ``eco/bench.patch``
     - the testbench's change, applied after it to a copy of ``tb/``
   * - ``build/eco/synth/synth.v``
     - the synthesis of the patched RTL (``make eco-synth``), the chip's
       reference for the equivalence checks
   * - ``eco/alarm_inhibit.change``
     - the change on the routed netlist, derived from that synthesis by
       ``scripts/eco_derive.py``; ``make check-eco-change`` derives it again
       and compares
   * - ``flow/eco_metal.tcl``, ``flow/eco_metal_route.tcl``
     - stage ``10_metal``, which makes the change on ``10_eco_shift.odb``
   * - ``flow/base.mk``
     - release 1.0's finished chip in ``build/chip_1_0``, the change's
       reference, checked against the release's checksums by ``make
       check-base``

``corr`` and every stage of the chip up to ``10_eco_shift`` are release 1.0's.
The chip's fill, final stage, GDS and views then start from ``10_metal``, so
``build/chip`` and ``build/handoff/chip`` hold revision 1.1. ``corr``'s views,
the chip's pads and pins and its base layers are those of release 1.0, so the
chip's LEF is release 1.0's, and its GDS differs from release 1.0's on Metal1
to Metal5 and Via1 to Via4 alone, where the change's four nets run.

The change derivation simulates the synthesis of the patched RTL against
release 1.0's routed netlist on random values of every register, port and
macro output, and finds the registers whose next state differs (one, the
alarm's hand-over register ``u_core/u_host_tx/alarm_hold``). For that
register it takes the function of the reference exactly over its inputs and
searches the rewirings of its fan-in in the routed netlist with the fewest
unused spare cells that give the same function. A moved input must feed that
register alone, and a source must stay within the library's fanout limit of
8. The chosen change is a spare ``sg13g2_mux2_1`` that passes the engine's
alarm while the synchronized ``spare_e`` is low and its tied input, a 0,
while it is high, into input ``B1`` of the hand-over gate. The whole netlist
with the change is then simulated against the reference again.

The chip's sign-off configuration holds the revision to release 1.0 by its
frozen table: the base layers, placement, clock tree, pins, pin order and
outline of ``build/chip_1_0/final.def``, and the masks from TopVia1 up. Its
goals allow no added, removed, resized or moved cell and at most four
rerouted nets.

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
that model against ``corr``'s layout. ``make check-block-arcs`` compares every
arc of ``dpsd_corr_CORNER.lib`` with the same path in flat timing of the final
layout, within a tolerance. The check, its tolerance and its results are
described in :doc:`layout_checks`, Timing model of corr against flat timing.
