Clock gates in the layout
=========================

Revision 2.0 gates the clock of register banks. Until its RTL is written, the
layout of the gates was worked out on the RTL of commit ``15a9f91``
synthesized with clock gating inferred by synthesis (``sg13g2_slgcp_1``, eight
bits a gate at least, every other setting as ``tools/synth.tcl``). Synthesis
gated 415 registers on one enable, the accumulator update registers of both
ports and the scheduler's write-back registers, with 53 gates of seven or
eight registers, and tied their test enables low. For the run the gates of
each module were joined into one, as the RTL's bank gates will be, which
left three gates of 103 to 157 registers. That netlist was not committed. The
figures are from the flow of commit ``e5e32fb``. ``corr`` is unchanged and
came out byte for byte as released.

Cause
-----

With the flow of release 1.1 the gates' outputs were not roots of the tree
builder. Each gate drove its 103 to 157 registers on one net, and the builder
raised the rest of the tree to meet them: ``clk_core``'s registers arrived at
5.448 ns on average, against 3.365 ns in release 1.1, and the RHCP domain
0.68 ns after them in shift mode. With the gates' outputs among the roots
every gate got a tree, but the builder does not balance such trees against
the rest, and the gated registers arrived 0.32 to 0.61 ns late.

The scheduler's gate also served registers on both sides of the ``corr``
band, over 1,019 x 612 um, and the left port's over 472 x 556 um.

Fix
---

* Stage ``6_gates`` parts each gate's registers at the band's middle and
  then cuts every region wider or taller than 300 um across its longer side,
  keeping eight registers a part. The gate keeps the largest region and each
  other region gets a copy with its own enable, a copy of the enable's last
  cell where its inputs have room within the fanout limit, else a buffer.
  Every gate and copy stands at the mean place of its registers. The three
  gates became 14, with 5 to 69 registers each.
* The clock tree stage feeds each gate's clock input, like a test clock mux
  input, from the branch and with the cell that bring its registers' mean
  nearest the mean of the registers that no gate drives, and the global route
  stage takes each feed's cell again on the route's wires.
* A pad, mux or gate at a root whose loads see over 80% of the clock-path
  limit drives through a buffer beside it. This took the host receive pad's
  net from 0.441 to 0.329 ns at global route.
* A mux feed may tap any branch of the core tree. The shorter core tree left
  the RHCP domain 0.74 ns late in shift mode with branches within 800 um, and
  0.10 ns late with all of them.
* The pins stage's incremental route of the band's diodes left one Metal2
  edge over capacity on this layout. Where that happens the stage now routes
  the chip again, which left none.

From ``reports/clock_gates_split.txt`` (places from the core origin)::

    u_core/u_sched/u_gate_bank: 103 sinks over 1019 x 612 um, 5 regions
      u_core/u_sched/u_gate_bank                                     43 sinks over  159 x   45 um at   705.2  1156.2, enable own
      u_core/u_sched/u_gate_bank_copy1                               29 sinks over  148 x   76 um at   876.2  1169.1, enable buffer
      u_core/u_sched/u_gate_bank_copy2                               17 sinks over  257 x   42 um at   331.4  1163.7, enable buffer
      u_core/u_sched/u_gate_bank_copy3                                9 sinks over   88 x   76 um at   560.6  1174.5, enable buffer
      u_core/u_sched/u_gate_bank_copy4                                5 sinks over   52 x   23 um at  1202.4   618.0, enable buffer

The clock tree stage's log::

    clock gates: 14, their registers' means +0.324 to +0.611 ns from their clocks' free registers as built
    clock gates: 14 fed, their registers' means -0.009 to +0.024 ns from their clocks' free registers

Gates
-----

Slow corner, from ``reports/cts_clock_gates.txt`` and
``reports/grt_clock_gates.txt``: the arrival at the gate's clock input, the
subtree's latency (its registers' mean less that arrival), the registers'
mean against the mean of the ``clk_core`` registers that no gate drives, and
the worst setup slack at the enable, in ns.

.. list-table::
   :header-rows: 1

   * - gate (``u_core/``)
     - registers
     - input, tree
     - latency, tree
     - to the mean, tree
     - enable slack, tree
     - latency, route
     - to the mean, route
     - enable slack, route
   * - ``u_accum_l/u_update/u_gate_bank``
     - 63
     - 1.516
     - 0.588
     - -0.012
     - 3.636
     - 0.596
     - +0.036
     - 3.976
   * - ``..._copy1``
     - 34
     - 1.657
     - 0.468
     - +0.009
     - 4.915
     - 0.471
     - +0.037
     - 5.052
   * - ``..._copy2``
     - 26
     - 1.631
     - 0.513
     - +0.028
     - 4.891
     - 0.502
     - +0.034
     - 5.033
   * - ``..._copy3``
     - 22
     - 1.678
     - 0.421
     - -0.018
     - 4.381
     - 0.422
     - +0.008
     - 4.534
   * - ``..._copy4``
     - 12
     - 1.503
     - 0.604
     - -0.009
     - 4.217
     - 0.608
     - -0.003
     - 4.351
   * - ``u_accum_r/u_update/u_gate_bank``
     - 69
     - 1.541
     - 0.563
     - -0.012
     - 4.210
     - 0.572
     - +0.018
     - 4.557
   * - ``..._copy1``
     - 35
     - 1.576
     - 0.516
     - -0.024
     - 4.185
     - 0.531
     - +0.007
     - 4.502
   * - ``..._copy2``
     - 35
     - 1.640
     - 0.515
     - +0.039
     - 4.246
     - 0.486
     - -0.026
     - 4.504
   * - ``..._copy3``
     - 17
     - 1.715
     - 0.451
     - +0.050
     - 4.990
     - 0.453
     - +0.079
     - 5.111
   * - ``u_sched/u_gate_bank``
     - 43
     - 1.558
     - 0.556
     - -0.002
     - 3.482
     - 0.571
     - +0.008
     - 3.947
   * - ``..._copy1``
     - 29
     - 1.658
     - 0.458
     - -0.000
     - 3.592
     - 0.470
     - +0.084
     - 4.097
   * - ``..._copy2``
     - 17
     - 1.668
     - 0.456
     - +0.008
     - 3.534
     - 0.486
     - +0.115
     - 4.091
   * - ``..._copy3``
     - 9
     - 1.744
     - 0.408
     - +0.035
     - 3.538
     - 0.416
     - +0.069
     - 4.036
   * - ``..._copy4``
     - 5
     - 1.797
     - 0.316
     - -0.002
     - 4.507
     - 0.329
     - +0.017
     - 4.763

The enables come straight from a register of ``corr``, so their slack is
large. The latency, 0.32 to 0.61 ns here, is what an enable of the RTL loses
from its period.

Two more netlists were taken to global route with the same flow. On the 53
gates as synthesis made them (one copy added, 54 gates of three to eight
registers) the gated registers' means lay -0.021 to +0.121 ns from the free
registers' at the tree and -0.064 to +0.355 ns at global route, where the feeds
of two gates of the right port's accumulator grew by 0.17 ns and no cell
brought them back. Feeding 54 gates took about five minutes of the clock tree
stage, against one for 14. A gate added to a copy of the netlist on the host
receive FIFO's 288 word registers, on ``clk_hrx`` behind its mux, kept one
region and was fed from the mux's own net, but its registers stayed 0.44 ns
after the domain's 40 free registers at the tree and 0.40 ns at global route,
because its subtree of 0.66 ns is deeper than the domain's own tree.

Results
-------

Release 1.1's own clock tree and global route (the layout of
``release_1_1``, without gates) and this run's were written out with their
estimated parasitics (``make build/chip/8_grt_estimate.v``) and judged by the
project's checks. The routed columns are the final layouts, this run's
finished from ``10_eco_shift`` since the netlist already holds revision 1.1,
and release 1.1's final figures are those of its run record. Arrivals,
transitions and setup are at the slow corner, hold at the fast one, all from
the project's flat timing on both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, tree
     - release 1.1, route
     - release 1.1, final
     - gates, tree
     - gates, route
     - gates, final
   * - ``clk_core``'s top registers, mean (ns)
     - 3.592
     - 3.592
     -
     - 2.188
     - 2.172
     - 2.002
   * - SRAM clock lead (ns)
     - 0.322 to 0.474
     - 0.316 to 0.434
     - 0.318 to 0.470
     - 0.408 to 0.435
     - 0.381 to 0.457
     - 0.364 to 0.452
   * - gated registers' means from the top's (ns)
     -
     -
     -
     - -0.029 to +0.039
     - -0.042 to +0.112
     - -0.031 to +0.116
   * - muxed domains from the port mean, shift (ns)
     - -0.032 to +0.029
     - -0.087 to +0.037
     - -0.079 to -0.043
     - -0.017 to +0.106
     - -0.097 to +0.183
     - -0.162 to +0.176
   * - worst clock-path transition (ns, limit 0.35)
     - 0.430
     - 0.359
     - 0.319
     - 0.448
     - 0.329
     - 0.307
   * - setup WNS, func (ns)
     - +0.369
     - +0.337
     - +0.210
     - +0.369
     - +0.369
     - +0.028
   * - hold, fast corner (ns)
     - -0.158
     - -0.010
     - +0.099
     - -0.066
     - +0.030
     - +0.088
   * - utilization, floorplan check
     - 52.2%
     - 52.4%
     - 52.6%
     - 52.2%
     - 52.5%
     - 52.6%

The scan chains are 2,608, 2,608 and 2,609 bits and pass through the gated
banks, the chip has 156 spare groups (1.00% of its cell area), and the global
route has no overflow. The routed layout has no router violation, wiring
fault or antenna fault, and every item of the flat timing, clock-arrival and
clock-slew checks passes at every corner. On its final netlists the scan
shift simulation passes (three chains at 50 ns, flush, random and after
``rst_n``), and fails on chain 0 once the scheduler gate's test enable is
tied low in a copy of the netlist. BIST passes in 5,126 cycles. Sign-off's
slack, clocks and electrical checks pass on the routed layout (a run of its
own configuration with the layout's files): setup +0.061 ns, hold +0.069 ns,
port registers in shift mode within 0.247 ns of their mean, clock-pin
transition 53.7 ps at the typical corner.

The transitions over the limit at the tree stage are the host receive pad's
net on the placement's estimate, as on release 1.1. The core tree of this
netlist is about 1.4 ns shorter than release 1.1's, as the builder made it,
and the cause was not found. The worst setup path of the final layout runs
from the right port's accumulator read register into its SRAM's write data,
between registers that no gate drives, with the SRAM clocked 0.4 ns early.

Not checked
-----------

The RTL's own gates, with enables of a few levels of logic, have not been
laid out, and every figure here rests on synthesis's gates. Gate feeds are
chosen again only by cell at global route and not at all on the extracted
wires, where the SRAM feeds are. Power, the proof of the gated RTL, DRC, LVS
and the whole sign-off were not run.
