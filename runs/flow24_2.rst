Own checks of the 24-channel part's layout
==========================================

The first routed layout of the 24-channel part (run ``flow24_1``) failed three
of the project's own checks: clock arrival, clock-path transition at the slow
corner and the chip's IR drop. This run found the cause of each and changed
the flow for the part, rebuilt ``chip24`` with ``make PART=24 chip-gds`` from
an empty ``build/24`` and ran the project's checks and sign-off's slack,
electrical, ir and clocks groups on it. The flow is that of the commits up to
``b28a426``. ``corr24`` came out as in run ``flow24_1``, byte for byte. The
layout picture ``runs/chip24_routed.png`` is of this layout (``make PART=24
runs/chip24_routed.png``).

Clock arrival
-------------

The gate items failed at every corner on one gate copy::

  u_core/u_ingest_r/g_block_half[0].g_block_entry[27].u_gate_block/u_cell_copy1  1 sinks over 0 x 0 um at 1065.6 599.1, enable copy of sg13g2_nand2_1

The gate's eight registers lay north of the band, and the scan lockup latch
behind the last of them was placed south of it, next to the following flop of
its chain. The clock gate stage parts a gate's sinks at the band's middle with
no least size, so the latch got a copy of its own, which clocks no register.
A side of the band that holds no register now stays with the other side
(``flow/clock_gates.tcl``), and the gate has 64 copies instead of 65.

The first build with that change placed the joined gate at the mean of all
nine sinks, 63 µm nearer the band. From those gates the clock tree builder
made a core tree 45 to 48 cells deep with 853 buffers, against 13 and 614 on
the first layout, at a latency of 4.04 to 4.09 ns:

.. code-block:: text

  [INFO CTS-0010]  Clock net "_01005_" has 2106 sinks.
  [INFO CTS-0018]     Created 853 clock buffers.
  [INFO CTS-0102]  Path depth 45 - 48

That layout passed every own check but took 53.1% of the core, over the 53%
that the outline is held to, and its flat setup slack at the slow corner was
+0.020 ns. A gate whose region still spans the band now stands at the mean of
its registers, where the first layout had it, and the core tree came to 466
buffers, 15 deep, at 1.71 to 1.79 ns. On the first and on the deep tree the
builder noted that its guard band (205 and 239 ps) takes up the whole 0.1 ns
skew bound, which leaves it little room, and a small change of its sinks moved
its result this far.

Clock-path transition
---------------------

Every pin over 0.35 ns at the slow corner lay on one branch of the core tree,
``clknet_9_8_0__01005_``, driven by a 2-fold buffer:

.. list-table::
   :header-rows: 1

   * - pin
     - cell
     - slew (ns), routed, slow
   * - ``clkbuf_9_8_0__01005_/X`` (driver)
     - ``sg13g2_buf_2``
     - 0.361
   * - ``clkbuf_10_14_0__01005_/A``
     - ``sg13g2_buf_16``
     - 0.362
   * - ``macro_clock_1_buffer/A``, ``macro_clock_8_buffer/A``
     - ``sg13g2_buf_8``
     - 0.362, 0.361
   * - ``gate_clock_37_buffer/A``, ``gate_clock_76_buffer/A``
     - ``sg13g2_buf_4``
     - 0.361

The net carried 0.112 pF, 0.072 pF of it on 502 µm of routed wire and the
rest in the 16-fold tree buffer and the two SRAM feeds. The tree cells are
sized against 80% of the limit before the feeds are placed, and the builder
had given this buffer one load. Two SRAM feeds and two gate feeds were then
placed on the branch, and the feed choice refuses only a branch over the full
limit. At the clock tree stage the branch stood at 0.300 ns, 0.336 ns at
global route and 0.362 ns routed. The chip of the 24-channel part now sizes
its tree cells a second time once the feeds are in place, leaving the feed
cells as they were chosen (``RESIZE_AFTER_FEEDS``). Run on the first layout's
gates, that pass made the driver an ``sg13g2_buf_4`` and brought the branch to
0.172 ns at the clock tree stage. On the new layout no tree cell needed it,
and the worst clock path pin at the slow corner is 0.317 ns
(``clkbuf_4_0_0__01229_/A``, on ``clk_hrx``).

IR drop
-------

The project's own session, on the timer's default activities (201 mW at the
chip), found 2.093% on VDD. The drop rose toward the north-east of the core,
farthest from the four VDD pads (west and north near the south-west and
north-west corners, south near the middle, east low on its side). Along the
top row of cells it grew from 0.1% below the north pad to 1.2% at the east
end, so about half of it lay in the ring and the rest in the grid between the
ring and the worst cells. The same layout with its grid rebuilt
in one session gave:

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop
   * - as built: ring 10 µm, TopMetal1 straps 3 µm, TopMetal2 pairs of 4 µm at 75.6 µm
     - 2.09%
   * - TopMetal2 ring 20 µm
     - 2.00%
   * - TopMetal1 ring 20 µm
     - 1.98%
   * - both rings 20 µm
     - 1.87%
   * - TopMetal2 straps 5 µm
     - 2.05%
   * - TopMetal1 straps 4 µm
     - 1.93%
   * - TopMetal2 pairs at 37.8 µm
     - 1.93%
   * - TopMetal2 pairs at 25.2 µm
     - 1.63%

A wider TopMetal1 ring or wider TopMetal1 straps also widen the via stacks
down to Metal1, in the margin that the wires around the SRAM strips use and in
the core. Closer TopMetal2 pairs add only TopMetal1 to TopMetal2 vias, so the
part's pairs now stand at 25.2 µm (``TOPMETAL2_PITCH``). Its placement is
unchanged by it. On the rebuilt layout the check passes.

Sign-off's ir check did not run on either level: the derivative's bench does
not build, since ``tb/dpsd_tb.sv`` instantiates ``dpsd_chip`` by name
(``corr24``), and the chip's run stops on the partition's missing behavioural
model (``chip24``). The figure on the workload therefore stands unchecked,
and the own session's figure, on activities well above the workload's, is
the one recorded.

Other changes
-------------

* ``make ci-flow``'s equivalence check of ``corr`` takes the part's top and
  defines. ``make PART=24 ci-flow`` proves ``dpsd_corr24``'s placed netlist
  equal to its RTL. Its tests pass on a synthesized ``corr24`` and fail on a
  netlist of three lanes and on one with an AND gate made an OR.
* The gating proof stays on the 18-channel part, since release 1.1 has three
  lanes alone, and ``make PART=24 prove-gating`` stops with that reason.
* One ``make chip-gds`` builds from an empty folder. The stream stamp named
  ``corr``'s LEF by its absolute path, for which make had no rule, and the
  first make stopped there with the chip's final DEF written. A build of the
  18-channel part before the change stopped so, and both parts built in one
  make after it (``make BUILD=build/post18 chip-gds`` and ``make PART=24 chip-gds``).
* ``signoff/chip24.toml`` holds the die area goal, at most 6,245,001 µm².

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - first layout (``flow24_1``)
     - this layout
   * - gate copies
     - 65
     - 64
   * - clock arrival
     - FAIL, 4 of 10
     - PASS, 10: SRAM lead 0.339 to 0.465 ns, gated means -0.345 to +0.575 ns
       from their clocks' at the slow corner
   * - clock slew, slow corner
     - FAIL, 0.362 ns
     - PASS, 0.317 ns
   * - IR drop, own session, VDD at the chip
     - FAIL, 2.093%
     - PASS, 1.606% (VSS 1.309%, shared 1.780%)
   * - utilization
     - 52.3%
     - 52.2% (1,032,383 µm² of cells in both levels)
   * - core tree
     - 614 buffers, depth 13
     - 466 buffers, depth 15
   * - flat timing, slow corner, setup / hold (ns)
     - +0.226 / +0.137
     - +0.198 / +0.092
   * - flat timing, fast corner, hold (ns)
     - +0.045
     - +0.033
   * - router violations, antenna faults
     - 0, 0
     - 0, 0
   * - TopMetal2, keep-out, block arcs, bonds
     - PASS
     - PASS (block arcs within 21.2 ps)
   * - floorplan, chains
     - PASS
     - PASS: 2,878, 2,879 and 2,879 bits
   * - scan-sim, bist-sim, bist-sim-fault
     - PASS
     - PASS, 5,126 BIST cycles, the planted fault on ``u_acc_l0`` alone

Sign-off, ``--only slack,electrical,ir,clocks`` (``build/so-corr24`` and
``build/so-chip24``):

.. list-table::
   :header-rows: 1

   * - level
     - slack
     - electrical
     - clocks
     - ir
   * - ``corr24``
     - PASS, 39 items, setup +0.366 ns, hold +0.057 ns
     - PASS, 19 items
     - PASS, 10 items
     - ERROR, the bench does not build
   * - ``chip24``
     - FAIL, 66 of 69 items, setup +0.236 ns, hold -0.005 ns
     - PASS, 28 items
     - PASS, 33 items
     - ERROR, no model of ``dpsd_corr24``

The chip's slack fails on hold at the fast corner in every mode, on one path
into an SRAM's BIST address, by 4.8 ps::

  fail hold/func/fast_1p32V_m40C: -0.004809 ns (at least 0), u_core/u_chan_state/u_bist_stage/stage[0][2]$_DFF_PN0_/Q to u_core/u_chan_state/u_state0/u_macro/A_BIST_ADDR[1]

The SRAM asks 0.375 ns of hold there, and its clock leads the register's by
the SRAM lead. The project's flat check on the flow's parasitics gives the
same corner +0.033 ns, and the first layout passed sign-off's hold by
+0.014 ns, so the fast corner's hold ECO (margin 0.06 ns) leaves too little
for sign-off's own extraction on this pin. No change was made for it.

Tests
-----

``python3 -m pytest -q tests --ignore=tests/test_gate_checks.py`` stops at
collection, because ``model/dpsd_model.py`` and the engines' unit test golden
cannot read ``LANES`` from the package since it became the define
``DPSD_LANES``. With ``--continue-on-collection-errors`` 315 tests pass and
four fail, all on the same reader (the loop and test engine unit tests, hand
mutant 31 and the test engine against the model). The gate-level check tests
pass on the part's final netlists, 9 of 9, with ``PART=24`` as
``signoff-24`` passes it.

The 18-channel part
-------------------

``make BUILD=build/post18 chip-gds`` from an empty folder, with every change
of this run but the last one to the clock gate stage, gave the same synthesis netlists, final DEFs, final netlists and
GDS of both levels, byte for byte, as a build of the branch before the
changes (``corr``'s final DEF ``d52ce5c1...``, the chip's ``08c54f4a...``).
That build stopped before the chip's GDS, which equals the one of run
``flow24_1``'s build of commit ``e22a581`` (``c6ee8ba2...``).
The last change to the clock gate stage reran that stage in the same folder,
and its database came out equal, so no later stage ran again.

Open
----

* Sign-off's hold at the fast corner on ``chip24`` misses by 4.8 ps into
  ``u_state0``'s BIST address.
* Sign-off's ir check runs on neither level until the bench builds for the
  derivative's tops, and the workload's IR drop is unchecked.
* The whole sign-off of both levels was not run.
