corr, first detailed route
==========================

The band was taken from its global route of :doc:`cts_grt_1` to its final
layout for the first time: buffers and diodes at its pins, a second global
route, detailed routing on Metal1 to Metal3, filler cells, ``final.def`` and
the GDS. Its views for the top are now written from the routed layout. The
routed band meets setup and hold at every corner and has no routing or
antenna violation.

Pins
----

The band's LEF view carries no antenna values, so the top's wire to an input
of the band would end on a gate that no antenna check of the top sees. Every
input (226 of them, ``clk`` included) therefore gets an ``sg13g2_antennanp``
beside its pin inside the band. A site of padding keeps each diode off its
port buffer. A diode that abutted its buffer shared its Metal1 pin, and the
router then closed a ring of wire through both cells on ``st_code_rate[3]``.

The first partial sign-off run failed ``electrical`` on the port buffers::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_en, scan_in[0]

The placement's ``buffer_ports`` skips ``scan_en``, which is held by case
analysis, and timing repair had taken the buffer of ``scan_in[0]`` out again.
The pin stage now puts an ``sg13g2_buf_2`` beside every input that still meets
logic directly, before the diodes go in.

Global route
------------

The band is routed globally again with the diodes in. With 50% of Metal2 kept
back, one gcell edge overflowed the reserved capacity by a track, although
free tracks were left. Keeping back 45% instead removed it, at both the global
route stage and the pin stage.

.. list-table::
   :header-rows: 1

   * - stage
     - Metal2 kept back
     - overflow (tracks)
     - WNS (ns)
     - worst hold (ns)
   * - global route, :doc:`cts_grt_1`
     - 50%
     - 0
     - +0.294
     - +0.209
   * - pins, incremental route
     - 50%
     - 13 over the reserve, on 12 edges
     -
     -
   * - pins, whole route
     - 50%
     - 1
     - +0.269
     - +0.215
   * - global route
     - 45%
     - 0
     - +0.286
     - +0.199
   * - pins, whole route
     - 45%
     - 0
     - +0.281
     - +0.206

Detailed route
--------------

The router started from 2,195 violations (1,590 of them shorts, mostly on
Metal2) and had none left after its second iteration, in a few seconds. The
stage is bounded at 1,800 s (``ROUTE_TIME_LIMIT``) and fails on any violation,
open or antenna left, but tolerates a ring of wire, which joins nothing new.
No ring is left in the kept route, and the antenna check finds no net or pin
violation::

    route violations: 0, wiring faults: 0, rings: 0

.. list-table::
   :header-rows: 1

   * - layer
     - wire (um)
   * - Metal1
     - 12,158
   * - Metal2
     - 112,475
   * - Metal3
     - 150,387
   * - total, 50,403 vias
     - 275,021

Fill and final layout
---------------------

The rows are filled with 15,190 ``sg13g2_fill_1`` to ``sg13g2_fill_8`` cells.
Decap cells are left out, because they break the kit's rule M1.b. The final
stage checks the filled layout again (no violation, open or antenna), times
it on extracted wires and writes ``build/corr/final.def`` and ``final.v``. The
GDS is merged from that DEF with the kit's layer map and its standard-cell
layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, without fill and diodes
     - 7,443 (6,367 without buffers)
   * - cell area, diodes included
     - 121,984 um2 (43.6% of the core)
   * - diodes
     - 226, 1,230 um2

Timing
------

The flow times the slow corner. The corners below are those of the sign-off
command's partial run on ``final.def``, with its own extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
   * - global route (:doc:`cts_grt_1`)
     - slow
     - +0.294
     - 0
     - +0.209
   * - detailed route, the flow's extraction
     - slow
     - +0.490
     - 0
     - +0.216
   * - final, sign-off
     - slow
     - +0.435
     - 0
     - +0.228
   * - final, sign-off
     - typical
     - +1.436
     - 0
     - +0.123
   * - final, sign-off
     - fast
     - +1.681
     - 0
     - +0.055

The extracted wires are lighter than the global route's estimate, so setup
gains 0.14 to 0.20 ns. The closest hold is at the fast corner, from
``lhcp_valid[1]`` into ``u_sum/valid_stage[0][4]``::

    setup/func/slow_1p08V_125C | 0.43547 ns (at least 0), u_code/position[1]$_DFF_PN0_/Q to u_code/lane_chips[6]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C | 0.055327 ns (at least 0), lhcp_valid[1] to u_sum/valid_stage[0][4]$_DFF_PN0_/D

The partial run (slack, electrical, placement, routing and antenna) passed
every item once the two port buffers were in. The whole run is recorded in
:doc:`signoff_corr_1`.

Not checked here: the top with the new views, and antennas at the gates of
the top that the band's outputs drive, which belong to the top's layout.
