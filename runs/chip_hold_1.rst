Hold at the fast corner
=======================

The sign-off command's timing check on the layout of :doc:`chip_route_2`
passed setup and hold in every mode at the slow and typical corners, but
missed hold at the fast corner by 0.019 ns on 7 endpoints:

::

    fail hold/func/fast_1p32V_m40C: -0.019058 ns (at least 0),
      u_core/u_loop/queue_ri[0][13]$_DFFE_PN0P_/Q to u_core/u_bist/hr_a_check[0]$_DFF_PN0_/SCD;
      7 of 15477 endpoints miss, by 0.06167 ns in all

The flow repairs hold at the slow corner only, with the flow's nominal
extraction. The command times the fast corner with the minimum wires (the
extraction's capacitance times 0.88), and a few scan hops between distant
leaves of the tree and a few SRAM data inputs came out short there. The
project's flat timing, on the nominal wires, read +0.003 ns on the same
layout.

Two changes, each judged by the command's timing check:

.. list-table::
   :header-rows: 1

   * - change
     - hold at the fast corner (ns)
     - setup at the slow corner (ns)
   * - none (``chip_route_2``)
     - -0.019 (7 endpoints)
     - +0.299
   * - the chip's hold margin at global route from 0.05 to 0.1 ns
     - -0.014 (5 endpoints, SRAM data inputs)
     - +0.303
   * - and an ECO on the routed chip at the fast corner, margin 0.06 ns
     - +0.024
     - +0.303

The ECO stage (``flow/eco_hold.tcl``) loads the routed database with the fast
corner's views, extracts it, locks every placed cell, adds hold buffers up to
a margin of 0.06 ns, which covers the 0.05 ns by which the minimum wires read
worse than the nominal ones on these paths, legalizes only the new cells and
routes only the nets that they cut. It added 141 buffers, and left no
router violation, wiring fault or antenna fault. The chip then has 46,192
standard cells of 789,182 um2, and 52.0% utilization.

A first version of the ECO read the timing constraints without the built-tree
setting, so its port budgets were wrong; it saw -0.325 ns at the fast corner
and added 37 buffers on SRAM data inputs that the command had not flagged,
which cost 0.14 ns of setup. It was discarded.

After the ECO the command's slack, electrical, routing and antenna checks
pass: setup +0.303 ns, hold +0.024 ns.
