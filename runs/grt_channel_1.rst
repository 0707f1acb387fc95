Congestion at the ends of the SRAM strips
=========================================

The chip's global route of :doc:`cts_grt_1` overflowed by 731 tracks. This run
traced the overflow to the nets that pass the strip ends, and tried a
floorplan with a free column at the west edge and placement blockages at the
corners of the channel. Neither brought the overflow to zero, and the flow is
left as it was. With the views of ``corr`` now written from its routed layout,
the chip's route overflows by 2,162 tracks and misses setup by 0.068 ns.

Cause
-----

The 784.48 um strips of each stack alternate between the west and east core
edges. The west strips end at x = 1,165.6 um and the east strips begin at
1,249.9 um, so the 84 um between them is the only x range that every strip
row leaves free. Metal2 and Metal4, the vertical layers, are blocked over the
strips, so a net that crosses two rows on opposite sides runs up the channel
or takes a horizontal jog in the 53 um gap between the rows.

By their route guides, 462 nets cross a strip row inside the channel on
Metal2 or Metal4:

.. list-table::
   :header-rows: 1

   * - strip row
     - side
     - nets in the channel
     - of these, with all pins in the same stack
   * - ``u_acc_l1``
     - east
     - 64
     - not counted
   * - ``u_acc_r1``
     - west
     - 87
     - not counted
   * - ``u_acc_l0``
     - east
     - 76
     - 57
   * - ``u_acc_r0``
     - west
     - 66
     - 39
   * - ``u_state0``
     - west
     - 68
     - 37
   * - ``u_state1``
     - east
     - 52
     - 25
   * - ``u_state2``
     - west
     - 116
     - 1 (113 reach the control logic north of the stack)

Part of the south stack's traffic is the accumulator update. Its logic lies
beside ``u_acc_r0`` and ``u_acc_l0``, next to the band,
and it also serves ``u_acc_r1`` and ``u_acc_l1``, whose pin edges face bays
that lie behind the nearer strip of the same side. Of the 251 nets, 46 leave
the registers of ``u_accum_l`` and ``u_accum_r``, 15 are sums from the band,
11 come from the history read registers and 10 from the host receiver. The
other 139 are driven by the top's flattened logic between the registers. In
the north stack, 40 of the 211 leave the channel state read registers and 33
the scheduler and the loop engine, on their way to ``u_state2`` and to the
control logic at the north edge.

The overflow does not lie along the channel over the strips. It lies where the
channel meets the gaps between ``u_acc_l0`` and ``u_acc_r0`` (y = 864 to
936 um) and between ``u_state0`` and ``u_state1`` (y = 1,548 to 1,620 um),
where these nets turn. Of the 723 tracks of overflow in the report of the last
route, 602 lie within 8 um of the channel, 383 on vertical and 219 on
horizontal gcell edges. The channel also holds 100 to 200 cells of the bays
in every 50 um of its height. With 5% of Metal2 and Metal3 and none of Metal4
and Metal5 kept back, the same placement still left 228 tracks.

Tries
-----

The views of ``corr`` were written again from its routed layout during this
run. The chip was then synthesized against them and its core became
1,650.24 x 1,651.86 um, so the tries fall into two sets, each with its own
baseline. Repair on the routes followed each route, as in the flow.

.. list-table::
   :header-rows: 1

   * - try
     - overflow (tracks)
     - WNS after repair (ns)
     - hold (ns)
   * - baseline, the views of ``corr`` from its clock tree
     - 731
     - +0.055
     - +0.132
   * - timing-blind routing of the same placement
     - 710
     - not timed
     - not timed
   * - cells kept out of each gap within 60 um of the channel
     - 468
     - +0.203
     - +0.186
   * - west strips 250 um in from the core edge, so that a 250 um column
       is free the height of the core
     - 500
     - -2.952
     - +0.121
   * - baseline, the views of ``corr`` from its routed layout
     - 2,162
     - -0.068
     - +0.130
   * - cells kept out of each gap within 60 um of the channel
     - 1,943
     - -0.429
     - +0.178
   * - the same, with a blockage over the channel itself
     - 1,932
     - -0.783
     - +0.193
   * - cells kept out within 150 um of the channel
     - 2,054
     - -1.600
     - +0.187

The blockages at the corners take the bays' cells out of the turns. Within
60 um they lowered the overflow by 36% and by 10%, but on the new views the
repair then missed setup by 0.429 ns, against 0.068 ns without them. Within
150 um they took more room from the bays than the turns gained, and the repair
missed setup by 1.6 ns. A first route within 150 um, on views of ``corr``
taken before its final layout, had given 782 tracks, so the result moves more
with the netlist than with the blockage. A blockage over the whole channel
drove its cells into the corners, as in :doc:`cts_grt_1`.

The free column at the west edge took the through traffic, but the
congestion moved to the gaps over the 166 um where the west and east strips
then overlap (x = 1,250 to 1,416 um). The clock tree on that placement was 37
levels deep against 18, and the registers' mean clock arrival rose from 2.67
to 3.88 ns, so the output ports missed by 2.55 ns. The plan's arrangement was
kept.

On the new views the worst gcells lie at the west end of the pin edge of
``u_state1`` (x = 1,253 to 1,282 um, y = 1,613 to 1,642 um), filled to 175%,
and 1.5% of the die is over its capacity::

    Total          3679036        572027           15.55%             7 /  8 / 2162

Next steps
----------

The turns need more room than the 53 um gaps give. The height table has about
40 um to spare below the keep-out, which ``u_state1`` must stay clear of, and
the band's row has 38 um over what ``corr`` needs. That is too little to
widen seven gaps by much. The update logic of ``u_acc_r1`` and ``u_acc_l1`` in
their own bays, and fewer strip rows for the nets to the control logic to
cross, are left for a later run.

Not checked: hold at the fast corner, and the routes of any try beyond global
routing. The cell area at global route was 761,168 um2 on the new inputs
(1,609,056 um2 with the SRAMs and ``corr``).
