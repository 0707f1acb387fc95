Shift-mode skew behind the test clock muxes
===========================================

Run ``signoff_chip_2`` failed one clocks item:

::

    fail port_skew/shift/slow_1p08V_125C/clk_core: 1.586 ns (at most 1.5),
      u_core/u_clk_rst/u_rhcp_reset/u_sync/stage2 at 4.712 ns against the mean of 3.127 ns;
      91 of 6911 port registers over

In shift mode every domain clock is ``clk_core`` through the domain's test
clock mux. Each mux's ``clk_core`` input hung on a leaf of the core tree, at
the arrival of the registers, and the tree behind the mux came on top of it:
the sample, host and divided domains arrived 0.6 to 1.6 ns after the core's
own registers. The project's clock-arrival check did not look at shift mode,
so it now measures every register behind each mux with ``test_mode`` set, at
all three corners, against the port registers' window of 1.5 ns. On the
layout of ``signoff_chip_2`` it failed as sign-off did (the RHCP domain at
4.830 to 4.847 ns against a mean of 3.250 ns, on the slow corner's
parasitics).

Fix
---

The clock tree stage (``flow/cts.tcl``) now takes each mux's ``clk_core``
input off its leaf and gives it a buffer of its own, tapped from the branch of
the core tree, and of the cell, that bring the mean arrival of the registers
behind the mux nearest the mean of ``clk_core``'s own registers. The choice is
timed with the shift mode's case analysis and without the divided and
forwarded clocks, as the shift constraints have it. The same machinery feeds
the SRAM clocks (see :doc:`chip_sram_lead_2`).

Three versions were tried at the clock tree stage:

.. list-table::
   :header-rows: 1

   * - version
     - muxed domains in shift mode against the core mean (ns)
     - core mean (ns)
   * - buffer at the pin, any ancestor branch or one within 250 um
     - -0.60 to -0.29 (a far trunk tapped)
     - 3.194 before, 3.773 after
   * - buffer at the pin, branches within 200 um only
     - +0.32 to +0.94
     - 3.216
   * - buffer at the tap, branches within 800 um, strongest cell first
     - -0.02 to +0.02
     - 3.365

The first version hung long wires on high trunks, which slowed whole subtrees
by up to 0.58 ns and moved every other arrival with them. The second found no
branch early enough within reach. The third puts the buffer where its branch
passes nearest the pin, so the branch gains one input and the long wire is the
buffer's own.

Result
------

On the final layout (the layout of ``signoff_chip_3``), the project's check
reads, in shift mode:

.. list-table::
   :header-rows: 1

   * - corner
     - port mean (ns)
     - clk_core's own (ns)
     - behind the muxes (ns)
   * - slow
     - 3.327
     - -0.119 to +0.238
     - -0.079 to -0.043
   * - typical
     - 1.991
     - -0.067 to +0.138
     - -0.043 to -0.015
   * - fast
     - 1.249
     - -0.043 to +0.077
     - -0.021 to +0.009

Sign-off's figure for the item is in :doc:`signoff_chip_3`.
