Releases 3.0 and 3.0-24
=======================

Revision 3.0 takes standard cells out of the chip level of both parts for the
same function and gives each part a smaller outline. The 18-channel chip
synthesizes to 33,707 cells (sign-off's count, 36,906 at release 2.0, goal
35,500) and the 24-channel chip to 35,597 (40,419 at release 2.0-24). The dies
are 2,424 and 2,477 µm square, against 2,439 and 2,499.

Releases 3.0 and 3.0-24 are commit ``a8b34b4``. Each part was built from a
clean clone of that commit with an empty ``build``, side by side, by ``make
signoff SIGNOFF_FLAGS="--release -j 7"`` (3,718 s) and ``make signoff-24
SIGNOFF_FLAGS="--release -j 7"`` (3,198 s), and both ended without a failure.
All four levels passed under the release bars, every own check passed, and
at 18 channels the proofs of ``make prove-recovery`` passed again. Each
build's synthesized and final netlists and final DEF and GDS of both levels
equal those of the work tree's recorded runs of commit ``27b1d30`` byte for
byte, and all 25 hand-off views of each part have the SHA-256 listed below.
The same pair of runs had passed at commits ``5814a93`` and ``1aee062``, with
the same views. Commit ``1aee062`` fixed the IR check's make rule, whose own
test had failed in CI. Commit ``a8b34b4`` changes only how the gating proof
summarises a unit that fails: the test of its planted threshold-gate fault
had failed in CI under load, where the register-by-register job found no
trace and the job from reset named other registers (``tools/README.rst``).

.. code-block:: text

   PASS  lvs          9 of 9 items passed, 181 s
   PASS  drc          3 of 3 items passed, 323 s
   PASS  mutants      2 of 2 items passed, 750 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 879 s
   PASS  lvs          26 of 26 items passed, 1077 s
   PASS  mutants      2 of 2 items passed, 1733 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
   PASS utilization: 52.8% (910890 um2 of cells in both levels, 545957 um2 of SRAMs, core 1660 x 1663 um; target 53% +/- 2.5)
   check_floorplan: 7 passed, 0 failed, 0 open
   check_flat_timing: 24 passed, 0 failed
   PASS clock-arrival/slow/sram-lead: SRAM clocks lead the top registers by 0.326 to 0.407 ns (window 0.3 to 0.5 ns)
   check_clock_arrival: 10 passed, 0 failed
   check_clock_slew: 12 passed, 0 failed
   check_topmetal2: 1 passed, 0 failed
   check_keep_out: 4 passed, 0 failed
   check_ir_drop: 6 passed, 0 failed
   PASS scan shift: 3 chains at 50 ns, flush, random and after rst_n
   PASS BIST: pass, no failing macro, 5126 cycles
   PASS BIST: fail reported for u_acc_l0 alone (failing macros 0x020), bist_status low, 5126 cycles
   check-bonds: PASS, 0 failures
   check_block_arcs: 18 passed, 0 failed
   PASS fifo
   PASS ingest
   PASS rounding
   PASS stamp_3
   PASS stamp_4
   PASS test_eng_3
   PASS test_eng_4
   9 passed in 86.28s (0:01:26)

.. code-block:: text

   PASS  lvs          9 of 9 items passed, 367 s
   PASS  drc          3 of 3 items passed, 567 s
   PASS  mutants      2 of 2 items passed, 818 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS corr24: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 1088 s
   PASS  lvs          25 of 25 items passed, 1097 s
   PASS  mutants      2 of 2 items passed, 1779 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chip24: 31 passed; not applicable: frozen, rebuilt, faults
   PASS utilization: 52.0% (985237 um2 of cells in both levels, 545957 um2 of SRAMs, core 1715 x 1716 um; target 53% +/- 2.5)
   check_floorplan: 7 passed, 0 failed, 0 open
   check_flat_timing: 24 passed, 0 failed
   PASS clock-arrival/slow/sram-lead: SRAM clocks lead the top registers by 0.362 to 0.439 ns (window 0.3 to 0.5 ns)
   check_clock_arrival: 10 passed, 0 failed
   check_clock_slew: 12 passed, 0 failed
   check_topmetal2: 1 passed, 0 failed
   check_keep_out: 4 passed, 0 failed
   check_ir_drop: 6 passed, 0 failed
   PASS scan shift: 3 chains at 50 ns, flush, random and after rst_n
   PASS BIST: pass, no failing macro, 5126 cycles
   PASS BIST: fail reported for u_acc_l0 alone (failing macros 0x020), bist_status low, 5126 cycles
   check-bonds: PASS, 0 failures
   check_block_arcs: 18 passed, 0 failed
   9 passed in 112.83s (0:01:52)

The sign-off goals include the chip's 35,500 cells at synthesis and both
parts' die areas, and the record check compares each run with the rows of
``runs/signoff.csv`` recorded from the work tree's runs of the same layouts
(``--record``).

.. image:: chip_routed.png
   :width: 320
   :alt: routed 18-channel chip of revision 3.0

.. image:: chip24_routed.png
   :width: 320
   :alt: routed 24-channel chip of revision 3.0

The first layout of revision 3.0 (commit ``97513a9``) passed every release
bar at 18 channels, from a clean clone of commit ``d668686`` in 2,512 s, but
at 24 channels it failed two of the project's own checks:

.. code-block:: text

   FAIL clock-arrival/slow/sram-lead: SRAM clocks lead the top registers by 0.187 to 0.398 ns (window 0.3 to 0.5 ns)
   FAIL block-arcs/slow/setup: 481 arcs within 25 ps, largest difference +29.8 ps (lhcp_sample[23] setup fall)
   FAIL block-arcs/slow/output: 1680 arcs within 25 ps, largest difference -32.8 ps (scan_out[2] output rise late)

Their causes, and what else the fixes brought to light, are under What the
closure needed. The fixes change the flow of both parts, so both were laid
out again and released from one commit.

Where the area was and went
---------------------------

The table by unit comes from a synthesis of each part that keeps every
module and optimises across their borders (``make area-table``), beside the
flat netlists' totals and the final layouts' cells by class. Release 2.0's
and 2.0-24's columns are run record ``area_2_0``'s, and revision 3.0's are
from the synthesis and final layout of commit ``27b1d30``, which the release
runs repeat byte for byte. The tables were generated by
``scripts/area_table.py``.

.. list-table:: Standard cells at synthesis by unit, pads and macros left out
   :header-rows: 1

   * - unit
     - cells, 2.0
     - area um2, 2.0
     - registers, 2.0
     - cells, 3.0
     - area um2, 3.0
     - registers, 3.0
     - cells, 2.0-24
     - area um2, 2.0-24
     - registers, 2.0-24
     - cells, 3.0-24
     - area um2, 3.0-24
     - registers, 3.0-24
   * - ``u_loop``
     - 7,434
     - 116,361
     - 1,140
     - 7,765
     - 120,946
     - 1,180
     - 7,757
     - 118,801
     - 1,140
     - 7,528
     - 119,046
     - 1,180
   * - ``u_test``
     - 6,356
     - 100,151
     - 1,022
     - 6,027
     - 96,769
     - 1,022
     - 6,951
     - 110,147
     - 1,160
     - 6,120
     - 103,640
     - 1,160
   * - ``u_sched``
     - 5,269
     - 97,314
     - 1,179
     - 4,763
     - 85,787
     - 1,035
     - 6,717
     - 120,351
     - 1,449
     - 5,677
     - 105,277
     - 1,257
   * - ``u_host_tx``
     - 2,756
     - 42,221
     - 392
     - 2,401
     - 38,409
     - 392
     - 2,431
     - 38,903
     - 392
     - 3,010
     - 44,939
     - 392
   * - ``u_ingest_l``
     - 2,046
     - 40,811
     - 520
     - 1,345
     - 35,292
     - 520
     - 2,624
     - 50,916
     - 655
     - 1,581
     - 43,894
     - 655
   * - ``u_host_rx``
     - 2,500
     - 45,587
     - 580
     - 1,797
     - 39,685
     - 580
     - 2,578
     - 45,977
     - 580
     - 1,763
     - 39,784
     - 580
   * - ``u_ingest_r``
     - 1,910
     - 37,404
     - 470
     - 1,090
     - 30,066
     - 470
     - 2,436
     - 46,677
     - 591
     - 1,292
     - 37,462
     - 591
   * - u_core (glue)
     - 1,710
     - 12,880
     - 0
     - 1,651
     - 12,848
     - 0
     - 1,942
     - 15,163
     - 0
     - 1,833
     - 14,319
     - 0
   * - ``u_accum_r``
     - 1,870
     - 34,679
     - 416
     - 1,866
     - 34,296
     - 416
     - 1,894
     - 34,604
     - 416
     - 1,805
     - 33,937
     - 416
   * - ``u_accum_l``
     - 1,869
     - 34,611
     - 416
     - 1,844
     - 34,245
     - 416
     - 1,881
     - 34,432
     - 416
     - 1,839
     - 34,102
     - 416
   * - ``u_sums``
     - 1,277
     - 24,255
     - 279
     - 1,052
     - 20,748
     - 279
     - 1,098
     - 21,161
     - 279
     - 1,207
     - 23,224
     - 279
   * - ``u_bist``
     - 851
     - 11,306
     - 74
     - 1,021
     - 12,795
     - 74
     - 1,038
     - 12,911
     - 74
     - 893
     - 11,806
     - 74
   * - ``u_chan_state``
     - 941
     - 16,607
     - 204
     - 962
     - 16,760
     - 204
     - 968
     - 16,867
     - 204
     - 938
     - 16,593
     - 204
   * - ``u_history``
     - 238
     - 7,840
     - 147
     - 258
     - 7,953
     - 147
     - 238
     - 7,842
     - 147
     - 238
     - 7,840
     - 147
   * - ``u_clk_rst``
     - 89
     - 2,181
     - 32
     - 90
     - 2,168
     - 32
     - 90
     - 2,172
     - 32
     - 89
     - 2,170
     - 32
   * - ``u_pps``
     - 40
     - 1,822
     - 36
     - 42
     - 1,836
     - 36
     - 40
     - 1,822
     - 36
     - 40
     - 1,822
     - 36
   * - ``u_spare_n_sync``
     - 2
     - 98
     - 2
     - 2
     - 98
     - 2
     - 2
     - 98
     - 2
     - 2
     - 98
     - 2
   * - ``u_spare_e_sync``
     - 2
     - 98
     - 2
     - 2
     - 98
     - 2
     - 2
     - 98
     - 2
     - 2
     - 98
     - 2
   * - chip (glue)
     - 1
     - 7
     - 0
     - 1
     - 7
     - 0
     - 1
     - 7
     - 0
     - 1
     - 7
     - 0
   * - total, kept units
     - 37,161
     - 626,233
     - 6,911
     - 33,979
     - 590,805
     - 6,807
     - 40,688
     - 678,948
     - 7,575
     - 35,858
     - 640,059
     - 7,423
   * - total, flat synthesis
     - 36,860
     - 624,048
     - 6,911
     - 33,661
     - 588,504
     - 6,807
     - 40,373
     - 676,661
     - 7,575
     - 35,551
     - 637,814
     - 7,423

.. list-table:: Standard cells of the final layout by class, pads and macros left out
   :header-rows: 1

   * - class
     - cells, 2.0
     - area um2, 2.0
     - cells, 3.0
     - area um2, 3.0
     - cells, 2.0-24
     - area um2, 2.0-24
     - cells, 3.0-24
     - area um2, 3.0-24
   * - filler
     - 88,888
     - 903,847
     - 85,546
     - 887,249
     - 95,113
     - 973,612
     - 89,945
     - 944,125
   * - synthesized logic and registers
     - 33,962
     - 696,488
     - 31,207
     - 666,170
     - 36,693
     - 753,780
     - 33,384
     - 724,864
   * - timing repair
     - 7,041
     - 48,717
     - 6,622
     - 48,515
     - 7,567
     - 52,218
     - 7,302
     - 50,927
   * - clock tree
     - 2,064
     - 38,554
     - 1,761
     - 33,862
     - 1,910
     - 38,721
     - 1,832
     - 37,039
   * - hold buffers
     - 405
     - 4,235
     - 1,409
     - 13,896
     - 911
     - 9,241
     - 1,066
     - 10,520
   * - remapped logic
     - 864
     - 7,675
     - 793
     - 7,109
     - 1,097
     - 9,927
     - 42
     - 417
   * - spare cells
     - 785
     - 7,258
     - 745
     - 6,886
     - 850
     - 7,858
     - 805
     - 7,443
   * - ties on SRAM inputs
     - 1,063
     - 7,715
     - 143
     - 1,038
     - 1,063
     - 7,715
     - 143
     - 1,038
   * - slew, load and fanout repair
     - 793
     - 6,824
     - 757
     - 7,497
     - 818
     - 7,192
     - 737
     - 6,218
   * - antenna diodes
     - 669
     - 3,642
     - 662
     - 3,603
     - 686
     - 3,734
     - 682
     - 3,712
   * - scan lockups
     - 30
     - 544
     - 20
     - 385
     - 21
     - 392
     - 25
     - 464
   * - other ties
     - 7
     - 51
     - 8
     - 58
     - 9
     - 65
     - 8
     - 58

Recoveries
----------

Each recovery's saving is its units' change of cells in the kept-module
synthesis of revision 3.0's first layout (commit ``97513a9``), against
release 2.0's. Units that a recovery does not touch move by up to a few
hundred cells between two runs, since synthesis draws the cells anew: on the
released layouts, whose chip synthesis read ``corr``'s new views and took
the other of its two builds at 18 channels, the same units give -1,521 and
-2,187 (ingest), -703 and -815 (receive FIFO), -175 and -1,269 (scheduler
and loop engine) and -329 and -831 (test engine), while the flat chip comes
to 33,707 and 35,597 cells at sign-off.

.. list-table::
   :header-rows: 1

   * - Recovery
     - Units
     - 18 channels
     - 24 channels
     - Proof against release 2.0
   * - block buffer data without hold multiplexers
     - ``u_ingest_r``, ``u_ingest_l``
     - -1,592
     - -2,191
     - register by register, both ports, three and four lanes
   * - receive FIFO words gated on ``write``
     - ``u_host_rx``
     - -736
     - -810
     - the FIFO in a harness that drives 2.0's ``write_request``, and
       ``host_rx``, register by register
   * - ``dump_stamp`` carried with the loop job, second rounding gone
     - ``u_sched``, ``u_loop``
     - -587
     - -1,300
     - miter by k-induction with the stamp invariants, three and four
       lanes; the rounding over all inputs
   * - the judgement window's banks on gates of their own
     - ``u_test``
     - -517
     - -799
     - register by register, three and four lanes
   * - SRAM ties shared, up to eight to a tie
     - layout
     - 920 ties, 6,677 µm²
     - 920 ties, 6,677 µm²
     - sign-off's electrical, LVS and DRC

``make prove-recovery`` ran all seven proofs side by side in 12 min 29 s,
and each passed. Each proof fails on a planted fault of its own unit
(``tests/proofs``): an ingest entry whose data gate also opens on
``port_reset``, a FIFO word loaded on ``write_request``, a stamp taken one
cycle late, a rounding with its clamp open and a test engine log gate opened
one step early. ``make prove-gating`` proves the ten gated units that
revision 3.0 did not change beyond their gates equal to release 1.1, and
leaves out ``sched`` and ``loop_eng`` with that reason.

Two gates were also held open while ``rst_n`` is low, the host receive
decode bank's and the BIST controller's: a simulation that starts with the
reset asserted left their registers random, which sign-off's random-start
bench run met on the changed netlist. Both units stay proved equal to their
golden register by register.

Outlines
--------

Each outline was set from the part's first routed layout with the frozen
RTL on release 2.0's or 2.0-24's outline (``scripts/check_floorplan.py
--outline``):

.. code-block:: text

   outline at 53%: 913596 um2 of cells in both levels and 545957 um2 of SRAMs give a core of 1659.84 x 1663.20 um and a die of 2424 x 2424 um
   outline at 53%: 1011515 um2 of cells in both levels and 545957 um2 of SRAMs give a core of 1714.56 x 1716.12 um and a die of 2477 x 2477 um

The floorplan is release 2.0's on the smaller cores, and its table of strips
uses 1,618.1 µm of the 18-channel core's 1,663.2 µm. Global routing of each
part's first layout ended with one track of overflow on one edge; on the
released layouts it ends with none at 18 channels and two tracks at 24.
Detailed routing left no violation in any of them. The first layouts filled 52.7% and 53.1%, and
the released ones fill 52.8% and 52.0%.

Beside releases 2.0 and 2.0-24
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0
     - revision 3.0
     - release 2.0-24
     - revision 3.0-24
   * - die (µm)
     - 2,439
     - 2,424
     - 2,499
     - 2,477
   * - core (µm)
     - 1,675.68 x 1,678.32
     - 1,659.84 x 1,663.20
     - 1,738.56 x 1,738.80
     - 1,714.56 x 1,716.12
   * - utilization
     - 52.96%
     - 52.8%
     - 52.2%
     - 52.0%
   * - cells at synthesis, chip (sign-off)
     - 36,906
     - 33,707
     - 40,419
     - 35,597
   * - placed cells of the chip, fill left out
     - 47,683
     - 44,127
     - 51,625
     - 46,026
   * - setup, chip and ``corr`` (ns)
     - +0.224 and +0.435
     - +0.217 and +0.408
     - +0.239 and +0.366
     - +0.105 and +0.408
   * - hold, chip and ``corr`` (ns)
     - +0.021 and +0.055
     - +0.057 and +0.058
     - +0.019 and +0.057
     - +0.037 and +0.061
   * - flat setup and hold, slow corner (ns)
     - +0.242 and +0.083
     - +0.210 and +0.050
     - +0.198 and +0.124
     - +0.103 and +0.172
   * - flat hold, fast corner (ns)
     - not recorded
     - +0.047
     - not recorded
     - +0.048
   * - IR drop, chip and ``corr``
     - 0.353% and 0.080%
     - 0.341% and 0.082%
     - 0.344% and 0.083%
     - 0.326% and 0.080%
   * - power on the workload, typical corner
     - 63.95 mW
     - 62.63 mW
     - 67.92 mW
     - 67.33 mW
   * - clock tree power
     - 9.04 mW
     - 7.63 mW
     - 9.45 mW
     - 8.73 mW
   * - SRAM clock lead, slow corner (ns)
     - 0.328 to 0.406
     - 0.326 to 0.407
     - 0.339 to 0.465
     - 0.362 to 0.439
   * - scan chains (bits)
     - 2,608, 2,608, 2,609
     - 2,573, 2,574, 2,574
     - 2,878, 2,879, 2,879
     - 2,828, 2,828, 2,828
   * - spare cells
     - 157 groups, 1.00%
     - 149 groups, 1.00%
     - 170 groups, 1.00%
     - 161 groups, 1.00%
   * - coverage, chip lines and branches
     - 97.9% and 95.2%
     - 98.0% and 95.3%
     - 97.9% and 95.2%
     - 98.0% and 95.3%
   * - mutants, chip
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - block views against flat timing
     - within 25 ps
     - within 19.6 ps
     - within 25 ps
     - within 17.2 ps

The chip's survivors are the mutations that survived at release 2.0, renumbered
by the new draw (0, 5, 14 and 16, and 93, 102 and 108 in control logic), so no
recovery made a survivor. Their reasons are in the testbench's README, whose
table names release 2.0's numbers. Power by unit and class is in run records
``power_budget_3_0`` and ``power_budget_3_0_24``.

What the closure needed
-----------------------

At the first layout:

* The clock tree's memory and test clock mux feeds take no branch that
  already drives eight loads. Three SRAM feeds of the first trial at the
  smaller core joined a branch with four branches and two gate feeds, and
  sign-off's fanout check failed on it.
* The fast corner's hold ECO reads the routed wires at that corner's
  capacitance, 0.88 of the extraction, as sign-off does.
* The flow's extraction gives each via the technology LEF's resistance. The
  platform's wire settings had left a tenth of it in the database, so a
  clock-gate feed through stacked vias was timed at 91 ohms where sign-off
  extracts 233, and the 24-channel chip met a scan hop's hold by 0.065 ns in
  the flow and missed it by 0.017 ns at sign-off. The 24-channel part's wider
  hold margin of release 2.0-24, 0.08 ns, went with this.
* The metal-only ECO stage stopped when a change moved the only load of a
  gate's output, since it read the name of the net that it had just
  removed. On revision 3.0's routed chip a change of two spares (an
  inverter and a NOR on the alarm hand-over's input) then took
  ``spare_sched_2``, rerouted five nets, removed one, and left no router
  or antenna violation, and the wiring check passed (that change was made
  only to try the stage and is not in the design).
  On the released 18-channel layout the same change, on the same gate of the
  alarm hand-over (``_54499_`` there), took ``spare_host_rx_10``, rerouted
  five nets, removed one, left no router or antenna violation, and the
  wiring check against the unchanged layout passed 5 of 5.

After the first layout, for the 24-channel part's two open checks, each
fixed in the flow for both parts (``doc/design_review.rst``, findings F1 to
F4):

* The clock tree's SRAM feed search ranked branches by the strongest
  buffer's delay alone and never tried a branch that arrives early and that
  a delay cell would serve. On the lean 24-channel core tree every branch
  near three of the feeds that was late enough held eight loads, and those
  feeds ended 0.16 ns from their aims. A feed left more than 0.08 ns from
  its aim now searches again over the branches whose arrival, between its
  fastest and slowest cell, comes nearest the aim, and the lead ECO ranks
  its branches the same way.
* A feed that the lead ECO moves is timed on its old wire until it is
  routed, and two feeds so moved at 18 channels ended 0.08 and 0.13 ns from
  where the ECO put them (lead 0.274 ns). The ECO now runs a second round,
  ``10_lead_2``, that sizes every feed on its routed wires and moves none.
* Placement had pulled the buffers of two east-edge LHCP inputs of
  ``corr24`` 1.2 mm inside the band, and the driver of ``scan_out[2]``
  0.74 mm, so the top's drivers met long band wires across the edge. The
  band's flow now puts a buffer beside any pin whose first cell or driver
  lies more than 200 µm inside: six pins at 24 channels and two
  (``scan_in[1]``, ``scan_in[2]``) at 18. The views then agree with flat
  timing within 17.2 and 19.6 ps.
* With ``corr``'s new views, chip synthesis at 18 channels took the other of
  its two builds (33,707 cells at sign-off), and on both parts' new
  placements the tree builder, held to 150 µm between tree cells, made the
  core tree 38 and 48 levels deep (781 and 991 cells, 3.0 and 3.9 ns of
  latency). The builder now picks its own spacing, as the older trees had
  in effect (cells up to 387 µm apart): the core trees are 7 and 8 levels
  deep with 464 and 454 cells and about 1.3 ns.
* The block-arc and IR sessions now make ``corr``'s corner views first; run
  alone after ``corr`` changed, they had read a stale typical view.

Hand-off views
--------------

``make handoff`` writes the 18-channel part's views to ``build/handoff``
and ``make PART=24 handoff`` the 24-channel part's to ``build/24/handoff``.
Their SHA-256, from the ``MANIFEST`` of each release run:

.. code-block:: text

   corr/final.gds          2f01469cc87e9e0845693e34de9ef567045a7db45053247a2efa98f9f39b10a8
   corr/final.def          a9e2de27e9e5b304f530547dd6e68fca2581610598639b524edcc0d665a74264
   corr/final.v            6398bc02151fc845f9c4aab5cb8a603f275097286e52fdbd403b7607a9a0726b
   corr/final_slow.spef    8651d1fe6b58fb59e9248b095e2f7cd3c0693dd53b5166bfa7cdc073ed4cf7cf
   corr/final_typ.spef     b2a45ee788b026a1baf5d1f16a6dcc2dfdce732cac355170dd4482aafb1fe478
   corr/final_fast.spef    af86369a711434cea42203a8ef7872cba33052abe322751af27a680c82279f98
   corr/dpsd_corr.lef      f1f17efc73b3811145c5d4e0de193a3e3d7fc084ed32d5c053123c479c719917
   corr/dpsd_corr_slow.lib e6b058d3da33ca870bf0de4777fe5efe9bb611b58574666c760ae03467c1d0c7
   corr/dpsd_corr_typ.lib  bef954fe16f08333ebc877d9db992ea0843ea2492de52e8742f5a5864e7a9e10
   corr/dpsd_corr_fast.lib 98a8b79a6a885965f24e9eb9270195ed823c22fa1d0932d74a4a4522b081d23d
   corr/corr_func.sdc      3c068164f6e8ca1676f9062e72718960e12df792aa9a1c68572c712a0e1bff7d
   corr/corr_shift.sdc     46b96f68c41de82a779a5619c2653c209395dc1a577cf8ee919216a3219142d2
   chip/final.gds          e4a91bcd6381d32fb7efa1f20f59a71effe5254c1f2f4b6096197fde82d70a76
   chip/final.def          194bd9738a64bb15b9e6e0d71a083ac98523fef21efcd79e0eb2d8e8ef1aff65
   chip/final.v            a2a00f308e1e57cf43cd72c831a6c597805336b1c26bcf02d24d15126dac49c2
   chip/final_slow.spef    c1486e67c5f1593879c2f9ebb4a55a9662001946333739d3319d0ba745451fd2
   chip/final_typ.spef     54214a00a5f46c5bc5d8a7120be846016fd7a477f190c44570b3d32250f3e0bf
   chip/final_fast.spef    a63679d71c315279fda841e05ef4f1a56d060adae22eb6548599c29dbbb8836d
   chip/dpsd_chip.lef      d7c3c6a840d83b1778ac61315fe527d6e72ec4f893b1f9cc8d0d283d7257d37e
   chip/dpsd_chip_slow.lib fe24d6a82367505bf48f7647fb5f138e485e4fa8a8baf37f8ee547e6d729bc6d
   chip/dpsd_chip_typ.lib  b9561485bc31de85d700e73e18fedbec324e547d7bd342f80cb9554e68acfd0c
   chip/dpsd_chip_fast.lib e8870da0cff7f109dc994c0cd17bdfebd6b95dbf5ff0b1fcda3b2bd21808eb34
   chip/chip_func.sdc      45379874ac75aa7d77a8edc70e501155636ac21999f0ed2170fd0e0635a06534
   chip/chip_shift.sdc     79732e6755a72cd477f226fc883d2079c7d9c9571efab70acf5fa221afcfbb53
   chip/chip_bist.sdc      45379874ac75aa7d77a8edc70e501155636ac21999f0ed2170fd0e0635a06534

.. code-block:: text

   corr/final.gds            df17c0755cef313c0a1622c08f18c1e8db830902ce6ada81c2a45cbe1eece25b
   corr/final.def            26781d00fa01853345fda5cfb21211b6c5d1a2eb8f7621b9af330505d69c303a
   corr/final.v              c87d63cf3d58707fe4d448edd9567e0fb59f60fb2795db8dff189d315a7ce513
   corr/final_slow.spef      701d91e4f2a87126c2d6a4951b5db684cc7858e439fe4a3ec426d2684d21b971
   corr/final_typ.spef       9a6ecdc43fe8c9fd1fae370d8d6c7bd422b28a8dd8c395e53c0ec6b76b9eedb7
   corr/final_fast.spef      1b6ed1b5440a3da1fcf3db954047007f7cb2f7a7ae27c8cdf49344cec0d02ae5
   corr/dpsd_corr24.lef      2161336fb79922536cc7523ce25e248135c074ff3ce88d91ad2e67b254ce6085
   corr/dpsd_corr24_slow.lib 72b7c384675a0584989a82dcafa42ac73ce646765dc50b997d28a93dcd8ad26b
   corr/dpsd_corr24_typ.lib  a2639921b29ca8419ad8c165f48a091ee0064c0816ed9948f60b9e3f54588654
   corr/dpsd_corr24_fast.lib c2fe5389be6c073d0276164ebdab947434304cf458dd1b4be59d25a796dbc5b3
   corr/corr_func.sdc        c2a916af6901418f4d1ce2866901324053a86735330db88ad26969b4c70327c1
   corr/corr_shift.sdc       b5b5246a7335d542702a4921835bac0411f509568bffd5438b14952cbec6bd93
   chip/final.gds            2d5363eafcfb0a1c16995c5daf6432691704919b77ca51978ac68a76346397ae
   chip/final.def            5baf9744c8485e0abe121c6e968f1fd517923bfe160e8bc1ad87449b6b477dfe
   chip/final.v              0b91e720166fdf1c32632986892b2fb7881dc8f21632fe116e35ca0928e7a4d5
   chip/final_slow.spef      e44cf7e85dc43db415a0698401cdc215a77b524f5de776fbd4f6c04d6353e8c8
   chip/final_typ.spef       e06dffcc1eacc003c83bddc9afc86d65dc36d6723683748c3f978df00780ce0a
   chip/final_fast.spef      b24d42d0444f581f87909e4811f3ea35b9403c6c4f6f5e9e931423dd75146bcc
   chip/dpsd_chip24.lef      4819cdd584a13628f026ffbead6f2b828a10d1c5a7b0a93a35dcc8d398810947
   chip/dpsd_chip24_slow.lib c89b83612812785d8ed53041d24fc313598c988ec17213b9643913a27723bcce
   chip/dpsd_chip24_typ.lib  dcb798c9a1f78910e8873524c39004d6ab7a35c0ee08404a1e150404b3a587cc
   chip/dpsd_chip24_fast.lib 50320d3fb6efeaa792e363cb4a46af9a84888181852de7ccf6d0fb5af57d0b48
   chip/chip_func.sdc        eb8056c804639d16c5c8aeda2894b385f931e2b0ffd016fc1f49612014632ee5
   chip/chip_shift.sdc       366ba75a7fcb07b40038b87de48b260ac1ebdce53ab29a36bfd8e82c930cece8
   chip/chip_bist.sdc        eb8056c804639d16c5c8aeda2894b385f931e2b0ffd016fc1f49612014632ee5

Every view of both levels differs from release 2.0's and 2.0-24's: ``corr``
has its new pin buffers and clock tree, and the chip its smaller outline,
recovered cells and new trees. The chip's LEF at 18 channels is unchanged
from revision 3.0's first layout.

Not checked
-----------

The gate-level runs have no delays, and workload power has no glitch power.
The twelve bench runs took 44 s at the 18-channel chip, 47 s at the
24-channel chip and 57 s at ``corr24`` in the release runs of ``a8b34b4``
(41.0 and 42.3 s at the 24-channel levels in those of ``1aee062``), over the
40 s that the runs should stay within, while the two release runs shared the
machine; ``corr``'s stayed within it. The carried stamp's proof takes the multipliers' products as free values and
assumes that the host link holds a packet until it is taken. The proofs
against release 2.0 cover the changed units, and the gating proof against
release 1.1 the other gated units at three lanes. The 24-channel chip's hold
slack at sign-off is +0.037 ns at the fast corner. The metal-only changes
tried on revision 3.0's layouts were checked by the stage's wiring check
alone, and were not finished to GDS or signed off.
