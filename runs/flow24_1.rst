First routed layout of the 24-channel part
==========================================

The 24-channel part (``chip24`` and ``corr24``, plan, The 24-channel part) was
built from synthesis to GDS at both levels with ``make PART=24``, first on the
core that the floorplan estimates and then on the outline fixed from that
layout. Both layouts are from the flow of commit ``4b593da``, the second with
the outline of commit ``e22a581``. The layout picture is
``runs/chip24_routed.png`` (``make PART=24 runs/chip24_routed.png``).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - level
     - cells (without buffers)
     - registers
     - plan
     - 18-channel part (``chip_gates_4``)
   * - ``chip24``
     - 40,447 (38,133)
     - 7,575
     - about 40,200
     - 36,906
   * - ``corr24``
     - 7,400 (7,296)
     - 1,061
     - about 7,400
     - 6,201

``corr24``'s band is 1,530.24 x 215.46 µm of core in 57 rows. Its layout met
timing at every stage and routed without violations or antenna faults. The
same layout served both chip layouts.

Placement
---------

The placed chip met setup at the slow corner with scan, clock gates, 5%
on-chip variation and 0.21 ns of uncertainty (``reports/place_timing.rpt``):
+0.659 ns on the estimated core and +0.523 ns on the fixed outline. The
sign-off command's early run on each ``place.def`` passed sdc, constrained
and exceptions in every mode and corner (81,683 and 81,677 timed endpoints).

Two outlines
------------

.. list-table::
   :header-rows: 1

   * -
     - estimated core
     - fixed outline
   * - core (µm)
     - 1,725.12 x 1,727.46
     - 1,738.56 x 1,738.80
   * - die (µm)
     - 2,488
     - 2,499
   * - clock tree, setup / hold (ns)
     - +0.409 / +0.052
     - +0.384 / +0.053
   * - global route, setup / hold (ns)
     - +0.330 / +0.101
     - +0.085 / +0.102
   * - global route, tracks over the adjustments' reserve
     - 14 on 12 edges
     - 8 on 6 edges
   * - detailed route, setup / hold (ns)
     - +0.282 / -0.117
     - +0.073 / +0.134
   * - after the ECO stages, setup / hold (ns)
     - +0.282 / +0.192
     - +0.369 / +0.160
   * - router violations, antenna faults
     - 0, 0
     - 0, 0
   * - top standard cells (µm²)
     - 51,483 (908,122)
     - 52,043 (893,568)
   * - utilization (``scripts/check_floorplan.py``)
     - 53.6%
     - 52.3%

Every tracks figure of the global route is an edge over the reserve of the
layer adjustments with free tracks left. On the estimated core all lay in the
west margin beside ``u_state0``'s pin edge (x 317 to 382 µm, y 1,627 to
1,642 µm), on the state strips' read and write buses (``u_chan_state/rdata``,
``u_loop/result_*`` and ``job_*``, ``u_host_rx/cmd_payload``). The longer band
leaves 158.9 µm at its east end, against 326.4 µm at three lanes, so more of
those buses pass its west end. The detailed route was clean on both cores.

The worst path at the global route of the fixed outline is ``u_loop``'s job
counter (``job_nr[1]`` to ``job_nr[31]``): 5.9 ns of carry logic and a hold
delay cell of 0.35 ns, launched by a gated register 0.28 ns after the free
register that captures it. The slow corner's ECO on the extracted wires left
+0.369 ns.

The first layout's cells and SRAMs took 53.6% of the estimated core, since its
cells came to 1,050,643 µm² against the estimate's 1,031,150 µm². The outline
was fixed from it (plan, Floorplan of the 24-channel part). On the larger core
repair took 14,500 µm² less, and the final layout takes 52.3%.

Sign-off and own checks
-----------------------

``signoff run signoff/corr24.toml --only slack,electrical`` and the same for
``chip24``, on the fixed outline's layout:

.. list-table::
   :header-rows: 1

   * - level
     - slack
     - electrical
     - setup (ns)
     - hold (ns)
   * - ``corr24``
     - PASS, 39 items
     - PASS, 19 items
     - +0.366
     - +0.057
   * - ``chip24``
     - PASS
     - PASS, 28 items
     - +0.249
     - +0.014

The project's checks, with ``PART=24``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan (``check_floorplan.py``)
     - PASS, 7 items: utilization 52.3%, chains 2,878, 2,879 and 2,879 bits
       (``corr24`` 353, 354 and 354), keep-out 347.71 x 347.76 µm
   * - flat timing
     - PASS, 24 items: setup +0.226 ns (slow), hold +0.137 (slow), +0.107
       (typical), +0.045 ns (fast)
   * - clock arrival
     - FAIL, 4 of 10 items: SRAM lead 0.338 to 0.451 ns and the shift window
       (8,636 registers within 1.5 ns) pass; the gate items fail at every
       corner on one gate copy
   * - clock slew
     - FAIL at the slow corner: 0.362 ns against 0.35 ns on inner nets of
       the ``clk_core`` tree (``clkbuf_10_14_0__01005_/A``, SRAM and gate
       feed buffers); typical and fast pass
   * - TopMetal2, keep-out
     - PASS
   * - IR drop
     - FAIL on VDD at the chip: 2.093% against 2.0%, from the project's own
       session on the timer's default activities, since no sign-off ir run
       was made; ``corr24`` 0.393%, shared 2.218% against 3%
   * - block arcs
     - PASS, 18 items, largest difference 19.3 ps
   * - bonds
     - PASS: 62 wires, 3,161 to 4,271 µm, at most 42.4 degrees
   * - scan-sim
     - PASS: three chains flushed, random and after ``rst_n`` at 50 ns
   * - bist-sim, bist-sim-fault
     - PASS: 5,126 cycles; the planted fault is reported on ``u_acc_l0``
       alone
   * - tests of the gate-level checks on the part's netlists
     - PASS, 9 tests: crossed, cut and misreported chains, a stuck BIST bit,
       a wrong macro and a missing report fail as they should

The clock arrival failure is a copy of the gate
``u_ingest_r/g_block_half[0].g_block_entry[27].u_gate_block`` that clocks a
single scan lockup latch (``scan_lockup_1_1``) and no register. The clock gate
stage parts a gate's sinks at the band's middle without the least bank size
that it keeps when it parts a wide region, and this gate's eight registers
lie north of the band while the lockup latch behind the last of them was
placed south of it. The first layout had the same case on
``u_ingest_l``'s entry 23.

The 18-channel part
-------------------

``make corr-gds chip-gds`` at commit ``e22a581``, in a build folder of its
own, gave the same synthesis netlists, final DEFs, final netlists and GDS of
both levels, byte for byte, as an unchanged build of commit ``4a4a2bb``, the
branch's start. ``corr``'s final DEF (SHA-256 ``d52ce5c16dc5b4f3...``) and GDS
also equal those of the layout in ``build4``. The chip's final DEF differs
from ``build4``'s only in the names of 29 gate feed delay cells and their
nets, which commit ``6d9c3ff`` renamed after that layout was made.

Open
----

* The clock gate stage gives a copy to a region that holds only lockup
  latches. Such a region should stay with a region that has registers.
* The clock-path transition limit is missed by 12 ps at the slow corner.
* The chip's IR drop needs the sign-off ir check on the workload.
* The whole sign-off of both levels was not run. The mutant check of
  ``chip24`` is expected to fail as revision 2.0's does, and the die-area
  goal is not yet set for the derivative.
* The equivalence check of ``corr``'s placed netlist (``make ci-flow``)
  still names ``dpsd_corr`` and was not run for ``corr24``.
