SRAM clock lead
===============

The plan puts each SRAM's clock 0.3 to 0.5 ns ahead of the mean arrival at the
registers that ``clk_core`` alone clocks, aiming at 0.4 ns. On the layout of
``signoff_chip_2`` the project's clock-arrival check read 0.289 to 0.454 ns
with nominal wires, ``u_state1`` 11 ps short, and 0.277 to 0.474 ns on the
slow corner's parasitics.

Each SRAM already had a feed buffer chosen at the clock tree stage on the
placement's estimate, from a few branches within 250 um. Its choices missed
the aim by up to 0.1 ns at the tree stage, and the routed wires moved the
leads by up to another 0.07 ns.

Fix
---

Three stages now aim the feeds, each on better wires than the last:

* the clock tree stage chooses the branch and the cell (buffers and delay
  cells) on the placement's estimate, from branches within 800 um with the
  buffer at the tap, after the test clock mux feeds so that it sees their
  load (see :doc:`chip_shift_skew_1`);
* the global route stage takes again, for each feed, the cell that brings
  the lead nearest the aim on the global route's wires;
* an ECO on the routed chip (``flow/eco_lead.tcl``, stage ``10_lead``) does the
  same on the extracted wires at the slow corner's capacitance (1.12 times the
  nominal), and routes only the feeds that changed.

.. list-table::
   :header-rows: 1

   * - feed
     - ECO: before (ns from the aim)
     - after
   * - ``macro_clock_2`` (``u_acc_r0``)
     - 0.078
     - 0.029
   * - ``macro_clock_3`` (``u_acc_r1``)
     - 0.097
     - 0.080
   * - ``macro_clock_7`` (``u_hist_l``)
     - 0.083
     - 0.014
   * - ``macro_clock_8`` (``u_hist_r``)
     - 0.088
     - 0.079

The ECO changed six of the nine feeds and left no router violation, wiring or
antenna fault. Two SRAMs (``u_acc_r1``, ``u_hist_r``) stay about 0.08 ns short
of the aim, because no cell on their branch comes nearer.

Result
------

.. list-table::
   :header-rows: 1

   * - layout
     - lead at the slow corner (ns)
   * - ``signoff_chip_2``, nominal wires
     - 0.289 to 0.454
   * - ``signoff_chip_2``, slow corner's parasitics
     - 0.277 to 0.474
   * - ``signoff_chip_3``, slow corner's parasitics
     - 0.318 to 0.470

The check (``make check-clock-arrival``) passes, and the pending item is
removed.
