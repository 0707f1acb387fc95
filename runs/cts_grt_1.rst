Clock trees and global routes
=============================

Both levels were taken through clock tree synthesis and global routing for
the first time, from the RTL of commit fb78912 and the core of
:doc:`chip_place_3` with a 60 um core margin. ``corr`` was built first and its
views written from its tree, so that the top's tree allows for the band's
insertion delay. Timing is at the slow corner, with the constraints read
again behind the tree so that the port delays count from its mean arrival.
``corr`` meets setup and hold and routes without overflow. The chip meets
setup and hold but its global route still overflows.

Clock trees
-----------

Each clock gets its tree on the output of its pad (the port of ``corr``), and
each test clock mux keeps its place and gets a tree of its own behind it.
Leaves drive at most eight sinks, the kit's fanout limit, and skew is bounded
at 0.1 ns, since the builder otherwise spends skew on timing.

.. list-table::
   :header-rows: 1

   * - level
     - tree
     - sinks
     - buffers
     - latency (ns)
   * - ``corr``
     - ``clk``
     - 914
     - 147
     - 0.67 to 0.71
   * - ``chip``
     - ``clk_core`` at its pad
     - 6,050
     - 1,344
     - 1.82 to 2.52
   * - ``chip``
     - ``clk_rhcp`` behind its mux
     - 92
     - 38
     - 0.96
   * - ``chip``
     - ``clk_lhcp`` behind its mux
     - 92
     - 31
     - 0.79
   * - ``chip``
     - ``clk_hrx`` behind its mux
     - 329
     - 49
     - 0.53
   * - ``chip``
     - ``clk_div4`` behind its mux
     - 19
     - 23
     - 1.11

The band's tree has 34 ps of skew and 85 ps of slew at its registers. Its
views carry 0.63 to 0.65 ns of insertion (``max_clock_tree_path``), and the top
clocks the band's pin about that much ahead of its own registers. The top's tree
reports 89.5 ps of skew over its registers.

A first tree on the pad's net alone, tried on the placement of
:doc:`chip_place_2`, went through the muxes into every domain.
It was 39 levels deep, with 1.07 ns of slew at a register, and the chip missed
setup by 0.767 ns and hold by 1.845 ns. The separate trees behind the muxes
cured that.

SRAM clocks
-----------

The SRAMs are sinks of the tree like the registers. Each then gets a buffer
beside its clock pins, fed from the branch (on its own way from the root or
within 250 um) and of the size that bring its clock nearest to 0.4 ns ahead of
the registers' mean arrival (2.674 ns, late derate included). Two passes see
the load that feeds put on shared branches.

.. list-table::
   :header-rows: 1

   * - SRAM
     - ahead of the registers (ns)
   * - ``u_acc_l0``
     - 0.420
   * - ``u_acc_l1``
     - 0.340
   * - ``u_acc_r0``
     - 0.403
   * - ``u_acc_r1``
     - 0.404
   * - ``u_state0``
     - 0.422
   * - ``u_state1``
     - 0.402
   * - ``u_state2``
     - 0.463
   * - ``u_hist_l``
     - 0.398
   * - ``u_hist_r``
     - 0.396

The first feeds were taken from any clock net near the SRAM. Some came from
the sample clocks' trees or behind an inverter of the tree, and ``u_acc_r0``
and ``u_acc_r1`` ended 0.5 ns late. The feeds are now taken only from the core
clock's tree, in its own polarity.

Global route
------------

``corr`` routes on Metal1 to Metal3, with 80%, 50% and 15% of these layers kept
back, and the top routes on Metal2 to Metal5 and crosses the band on Metal4.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - usage
     - overflow (tracks)
   * - ``corr``
     - Metal1
     - 20.9%
     - 0
   * - ``corr``
     - Metal2
     - 37.2%
     - 0
   * - ``corr``
     - Metal3
     - 27.1%
     - 0
   * - ``chip``
     - Metal2
     - 10.5%
     - 256
   * - ``chip``
     - Metal3
     - 17.1%
     - 176
   * - ``chip``
     - Metal4
     - 12.9%
     - 191
   * - ``chip``
     - Metal5
     - 18.1%
     - 108

The chip's overflow lies where the 784 um wide 64x64 strips of each stack
meet. Standing flush with the west and east core edges, they leave an 86 um
channel between them, and the bays in front of their pin edges open only
there and at the core's edges. Few nets cross a stack (23 across the
accumulators and 43 across the state strips, by the placed pins), so the
overflow is the bays' own traffic round the strips. The router's summary
gave 731 tracks of overflow at 14.93% usage, and its tightest area, at
(1195.2, 1584.0) to (1224.0, 1612.8) um, at 151% of what detailed routing
can fill, with 1.2% of the die above 100%.

.. list-table::
   :header-rows: 1

   * - try
     - overflow (tracks)
   * - Metal2 65%, Metal3 50%, Metal4 and Metal5 15% kept back, 35 um margin
     - 13,159
   * - 30%, 30%, 10% and 10% kept back
     - 4,987
   * - the same, with soft blockages over the channel
     - 8,946
   * - the same without them, with routability-driven placement
     - 4,987, no change
   * - 10%, 10%, 5% and 5% kept back
     - 1,578
   * - the same, at a placement density of 0.5
     - 1,501
   * - the same at 0.6, with a 60 um core margin
     - 731
   * - the same, with 100 rounds of congestion repair
     - 760
   * - the same, with Metal1 for signals
     - 670, and setup missed by 1.3 ns
   * - the same without Metal1, with soft blockages over the channel
     - 1,644, and setup missed by 2.1 ns

Only the margin and the lower reserves were kept. After the margin, 658 of the
731 tracks lie in the channel. Wider openings need a change to the stacks of
the floorplan, which the plan fixes, so the overflow stays open.

Timing
------

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
   * - ``corr``
     - placement
     - +0.406
     - 0
     - not run
   * - ``corr``
     - clock tree
     - +0.327
     - 0
     - +0.216
   * - ``corr``
     - global route
     - +0.294
     - 0
     - +0.209
   * - ``chip``
     - placement
     - +0.605
     - 0
     - not run
   * - ``chip``
     - clock tree
     - +0.407
     - 0
     - +0.092
   * - ``chip``
     - global route, before repair
     - -0.268
     - not kept
     - -0.079
   * - ``chip``
     - global route, after repair
     - +0.055
     - 0
     - +0.132

``corr`` needed no hold buffers. The chip took 54 hold buffers behind the tree,
and 360 buffers and 239 hold buffers on the global route. The worst paths on
the routed estimate are the accumulator update into ``A_DIN``, whose SRAM is
now clocked 0.4 ns early, and the history address::

    u_nco/phase_out[31]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)    7.10    6.80    0.29 (MET)
    u_core/u_accum_r/u_acc_r0/u_macro/A_DIN[56] (RM_IHPSG13_1P_64x64_c2_bm_bist)   10.24   10.19    0.05 (MET)
    u_core/u_history/u_hist_l/u_macro/A_ADDR[7] (RM_IHPSG13_2P_256x32_c2_bm_bist)    2.92    3.05    0.13 (MET)

Area
----

The top's tree takes 25,307 um2 (3.9 um2 a flop, with the SRAM feeds) and the
band's 1,996 um2, against the 3.2 um2 a flop that the floorplan allows. With
the tree, both levels hold 883,698 um2 of cells, which with the SRAMs is 52.2%
of the 1,653.60 x 1,655.64 um core. The hold budget is still to be spent.

Hold at the fast corner (fast_1p32V_m40C, the SRAMs at fast_1p32V_m55C) was
read once on the clock tree stage, in a session with the fast libraries and
views alone. ``corr`` holds with 0.055 ns to spare and the chip with 0.005 ns,
at the host transmit register ``irq_pin`` on ``clk_div4`` and the history
address. The flow loads and repairs the slow corner only.

Not checked: hold at the fast corner on the global route, the slew of the
clock tree at every pin, antennas at the band's edge, and detailed routing. The timing of the band in the top rests on its view from the tree
with estimated wires.
