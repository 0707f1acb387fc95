Clock gates of revision 2.0 in the layout
=========================================

The gated RTL holds 164 clock gates after synthesis, from eight registers to
450 behind one gate. The stage ``6_gates`` split those whose registers spread
over more than 300 um, or lie on both sides of ``corr``, into 67 copies, so
the clock tree stage met 231 gates. This record covers the layouts of the
flow of commits ``bdefac0`` to ``7ce81fb`` on that RTL (build folders
``build2`` to ``build5`` of the runs); the gate and feed scheme itself was
first tried on a stand-in netlist (run ``chip_gates_1``).

Cause
-----

* The first layout of the gated RTL spent over half an hour in the clock
  tree stage and was stopped. Its feeds tried up to twelve branches and seven
  cells for each gate with a timing update for every trial, which served 14
  gates and not 231.
* The tree builder made every gate's tree wait for the core tree, as it does
  for separate trees of one clock. ``u_sched/u_gate_start_block`` (190
  registers) got a tree 20 cells deep, and the gated registers came 0.3 to
  2.3 ns after the registers that no gate drives.
* With every gate fed at once in rounds, ingest's 84 entry gates, all small
  and close together, chose the same few branches, whose extra loads slowed
  them by up to a nanosecond. The rounds oscillated and left those gates
  1.1 ns late.
* Global route left 4 to 9 tracks over the layer adjustments' reserve on a
  few edges west of the SRAM strips, with free tracks on every one of them,
  which the stage took for overflow. Giving the space outside the core its
  whole capacity by region made the route worse (678 tracks) and was
  dropped.
* Each gate copy's enable cell had the name of its net, so every netlist
  reader of sign-off stopped and 29 nets had no parasitics.
* Stepping feed cells again at global route moved some gates' registers
  2 ns from their aim.

Fix
---

* The gates' trees are built shallow (no tree waits for another).
* Each round times the tree once, then moves every feed whose registers lie
  over 0.03 ns from the aim to the branch whose arrival best meets it, with a
  branch's distance counting 0.1 ns per 200 um, or steps the feed through
  the delay cells where no branch gains. At most two feeds hang on one
  branch. Eight rounds run.
* Overflow into the reserve alone, with free tracks on every such edge, is
  left to the detailed router; an edge short of tracks still stops the
  stage. The router left no violation.
* The enable copies' cells are named ``..._enableN_cell``.
* The global route only strengthens a feed whose wire breaks the clock-path
  limit.

From the clock tree stage's log::

    clock roots: 239, 231 of them behind clock gates
    clock gates: 231, their registers' means +0.255 to +1.818 ns from their clocks' free registers as built
    clock gates: round 1, worst 1.927 ns from the aim, 219 feeds moved
    clock gates: round 2, worst 0.627 ns from the aim, 99 feeds moved
    clock gates: round 8, worst 0.622 ns from the aim, 34 feeds moved
    231 clock gates: subtree latency 0.264 to 1.916 ns, registers' means -0.224 to +0.546 ns from their clocks' free registers, worst enable slack 1.059 ns

.. list-table:: Estimated figures at the slow corner
   :header-rows: 1

   * - stage
     - setup
     - hold
     - gated means from the free registers
     - subtree latency
     - worst enable slack
   * - clock tree
     - +0.227
     - +0.055
     - -0.224 to +0.546
     - 0.264 to 1.916
     - 1.059
   * - global route
     - +0.319
     - +0.175
     - -0.293 to +0.550
     - 0.269 to 2.003
     - 1.260
   * - detailed route
     - +0.157
     - +0.222
     -
     -
     -

The hold ECO at the fast corner added or resized 1,064 cells in func mode and
172 in shift mode, against a few in release 1.1: the gated registers' spread
of about 0.8 ns around the free ones is paid there. The router left no
violation, wiring fault or antenna fault.

Core tree and power
-------------------

The first complete layout (``build2``) passed sign-off's timing, clocks,
bench, gate-level and power checks, but drew 73.2 mW on the workload, above
the 72.0 mW target. Its sequential power had fallen from 37.0 to 12.1 mW,
and its clock tree had not fallen at all: 2,279 buffers of the core tree drew
12.7 mW. The tree builder counts the latency behind the design's own gates
when it balances a tree, so it delayed every ungated register to meet the
gated ones, although each gate's feed sets its arrival afterwards anyway.
With ``-no_insertion_delay`` the core tree has 520 buffers for its 1,937
sinks, and the workload draws 67.8 mW (``build4``, 56.2 mW at the top and
``corr``'s 11.5 mW).

The lean tree arrives earlier, so the deepest gated subtrees can no longer
be fed early enough and the gated registers spread further around the free
ones.

.. list-table:: build4, slow corner
   :header-rows: 1

   * - stage
     - setup
     - hold
     - gated means from the free registers
     - subtree latency
   * - clock tree
     - +0.180
     - +0.079
     - -0.850 to +0.622
     - 0.292 to 0.781
   * - global route
     - +0.117
     - +0.184
     - -1.484 to +0.616
     - 0.293 to 0.867
   * - final, flat timing on the corner parasitics
     - +0.025
     - +0.100 (fast corner)
     - -1.328 to +0.860
     - 0.294 to 0.857

Sign-off of ``build4`` passed every check it reached but one, the
capacitance of one repair buffer on a scan path in shift mode (302.9 fF
against 300), which the hold buffers in front of it had loaded after the lead
ECO's own check. The project's clock-arrival check failed the lead of one
SRAM (0.177 ns against 0.3), whose feed no cell could bring within 0.2 ns of
its aim on the branch chosen at the tree. Commit ``7ce81fb`` moves the
capacitance check into each hold ECO, on the slow corner's wires, and lets a
lead feed that misses by over 0.08 ns try the nearest branches of its tree.

Left open
---------

On the lean core tree the feeds leave gated registers up to 1.3 ns before
and 0.9 ns after the free ones at the slow corner, since no branch within 800
um arrives early or late enough for the deepest and shallowest subtrees. Hold
repair pays for it with about 2,100 cells (1,400 in func mode, 750 in shift
mode), and the worst enable slack is 0.8 ns.
