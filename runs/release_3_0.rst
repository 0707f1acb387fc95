Revision 3.0
============

Revision 3.0 takes standard cells out of the chip level of both parts for the
same function and gives each part a smaller outline. The 18-channel chip
synthesizes to 33,181 cells (sign-off's count, 36,906 at release 2.0, goal
35,500) and the 24-channel chip to 35,724 (40,419 at release 2.0-24). The dies
are 2,424 and 2,477 µm square, against 2,439 and 2,499.

The 18-channel part was built from a clean clone of commit ``d668686`` with
an empty ``build`` by ``make signoff SIGNOFF_FLAGS=--release``, which ended
without a failure in 2,512 s. Both levels passed under the release bars,
every own check passed, and the proofs of ``make prove-recovery`` passed
again. The build's synthesized netlist, final DEF and all 25 hand-off views
equal those of the work tree's run of commit ``97513a9`` byte for byte, so
that run's figures are the release run's:

.. code-block:: text

   SIGNOFF PASS corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS  mutants      2 of 2 items passed, 894 s
   PASS  lvs          26 of 26 items passed, 1029 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
   PASS utilization: 52.7% (909417 um2 of cells in both levels, 545957 um2 of SRAMs, core 1660 x 1663 um; target 53% +/- 2.5)
   check_floorplan: 7 passed, 0 failed, 0 open
   check_flat_timing: 24 passed, 0 failed
   PASS clock-arrival/slow/sram-lead: SRAM clocks lead the top registers by 0.352 to 0.417 ns (window 0.3 to 0.5 ns)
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
   9 passed in 78.47s (0:01:18)

The sign-off goals include the chip's 35,500 cells at synthesis and its die
area of 5,875,776 µm², and the record check compares the run with the rows
of ``runs/signoff.csv`` recorded from the work tree's run.

.. image:: chip_routed.png
   :width: 320
   :alt: routed 18-channel chip of revision 3.0

.. image:: chip24_routed.png
   :width: 320
   :alt: routed 24-channel chip of revision 3.0

The 24-channel part passes sign-off at both of its levels on the layout of
commit ``97513a9`` (``make signoff-24 SIGNOFF_FLAGS=--record`` in a work
tree, not under the release bars), and two of its own checks fail, so
revision 3.0 is not released:

.. code-block:: text

   SIGNOFF PASS corr24: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS chip24: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   FAIL clock-arrival/slow/sram-lead: SRAM clocks lead the top registers by 0.187 to 0.398 ns (window 0.3 to 0.5 ns)
   FAIL block-arcs/slow/setup: 481 arcs within 25 ps, largest difference +29.8 ps (lhcp_sample[23] setup fall)
   FAIL block-arcs/slow/output: 1680 arcs within 25 ps, largest difference -32.8 ps (scan_out[2] output rise late)

Neither was answered in this revision, and the cause of neither was
established:

* The SRAM feed of one ``u_state`` strip (``macro_clock_4_buffer``) ends
  0.21 ns from its aim after the lead ECO, and 0.24 ns after the clock
  tree. The clock tree now gives a memory feed no branch that already drives
  eight loads, the kit's fanout limit, after three SRAM feeds had joined one
  branch of the 18-channel chip with six loads (nine, which sign-off's
  fanout check failed). Whether that limit is what leaves this feed short at
  24 channels was not checked.
* ``corr24``'s timing view differs from flat timing by up to 32.8 ps on its
  east-end LHCP inputs and a scan output, against the check's 25 ps. It was
  within 25 ps at release 2.0-24. Since then the flow's extraction gives
  each via the technology LEF's resistance, as sign-off's does, which moves
  both the views and the flat figures. At 18 channels the largest
  difference is 14.1 ps.

Neither check is sign-off's, and sign-off's slack at the chip, which times
``corr24`` through the same view, passes (setup +0.086 ns, hold +0.053 ns).
The release run of the 24-channel part from a clean checkout was not made,
since the part cannot be released with these two checks open.

Where the area was and went
---------------------------

The table by unit comes from a synthesis of each part that keeps every
module and optimises across their borders (``make area-table``), beside the
flat netlists' totals and the final layouts' cells by class. Release 2.0's
and 2.0-24's columns are run record ``area_2_0``'s, and revision 3.0's are
from the synthesis and final layout of commit ``97513a9``, which the release
run repeats byte for byte.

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
     - 7,473
     - 119,005
     - 1,180
     - 7,757
     - 118,801
     - 1,140
     - 7,487
     - 118,879
     - 1,180
   * - ``u_test``
     - 6,356
     - 100,151
     - 1,022
     - 5,838
     - 95,679
     - 1,022
     - 6,951
     - 110,147
     - 1,160
     - 6,152
     - 104,083
     - 1,160
   * - ``u_sched``
     - 5,269
     - 97,314
     - 1,179
     - 4,624
     - 85,785
     - 1,035
     - 6,717
     - 120,351
     - 1,449
     - 5,687
     - 105,355
     - 1,257
   * - ``u_host_tx``
     - 2,756
     - 42,221
     - 392
     - 2,749
     - 41,905
     - 392
     - 2,431
     - 38,903
     - 392
     - 3,403
     - 49,216
     - 392
   * - ``u_ingest_l``
     - 2,046
     - 40,811
     - 520
     - 1,297
     - 35,094
     - 520
     - 2,624
     - 50,916
     - 655
     - 1,578
     - 43,852
     - 655
   * - ``u_host_rx``
     - 2,500
     - 45,587
     - 580
     - 1,764
     - 39,617
     - 580
     - 2,578
     - 45,977
     - 580
     - 1,768
     - 39,587
     - 580
   * - ``u_ingest_r``
     - 1,910
     - 37,404
     - 470
     - 1,064
     - 30,046
     - 470
     - 2,436
     - 46,677
     - 591
     - 1,291
     - 37,429
     - 591
   * - u_core (glue)
     - 1,710
     - 12,880
     - 0
     - 1,584
     - 12,215
     - 0
     - 1,942
     - 15,163
     - 0
     - 1,780
     - 13,938
     - 0
   * - ``u_accum_r``
     - 1,870
     - 34,679
     - 416
     - 1,854
     - 34,533
     - 416
     - 1,894
     - 34,604
     - 416
     - 1,828
     - 34,245
     - 416
   * - ``u_accum_l``
     - 1,869
     - 34,611
     - 416
     - 1,831
     - 34,321
     - 416
     - 1,881
     - 34,432
     - 416
     - 1,872
     - 34,543
     - 416
   * - ``u_sums``
     - 1,277
     - 24,255
     - 279
     - 1,182
     - 22,945
     - 279
     - 1,098
     - 21,161
     - 279
     - 1,243
     - 23,731
     - 279
   * - ``u_bist``
     - 851
     - 11,306
     - 74
     - 871
     - 11,365
     - 74
     - 1,038
     - 12,911
     - 74
     - 873
     - 11,480
     - 74
   * - ``u_chan_state``
     - 941
     - 16,607
     - 204
     - 933
     - 16,562
     - 204
     - 968
     - 16,867
     - 204
     - 922
     - 16,442
     - 204
   * - ``u_history``
     - 238
     - 7,840
     - 147
     - 247
     - 7,889
     - 147
     - 238
     - 7,842
     - 147
     - 243
     - 7,871
     - 147
   * - ``u_clk_rst``
     - 89
     - 2,181
     - 32
     - 89
     - 2,172
     - 32
     - 90
     - 2,172
     - 32
     - 88
     - 2,159
     - 32
   * - ``u_pps``
     - 40
     - 1,822
     - 36
     - 40
     - 1,822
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
     - 33,445
     - 591,159
     - 6,807
     - 40,688
     - 678,948
     - 7,575
     - 36,260
     - 644,834
     - 7,423
   * - total, flat synthesis
     - 36,860
     - 624,048
     - 6,911
     - 33,135
     - 588,909
     - 6,807
     - 40,373
     - 676,661
     - 7,575
     - 35,678
     - 638,382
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
     - 86,108
     - 888,835
     - 95,113
     - 973,612
     - 88,048
     - 912,770
   * - synthesized logic and registers
     - 33,962
     - 696,488
     - 31,145
     - 668,262
     - 36,693
     - 753,780
     - 33,555
     - 727,627
   * - timing repair
     - 7,041
     - 48,717
     - 6,633
     - 46,454
     - 7,567
     - 52,218
     - 8,098
     - 59,761
   * - clock tree
     - 2,064
     - 38,554
     - 1,643
     - 34,835
     - 1,910
     - 38,721
     - 1,866
     - 53,380
   * - hold buffers
     - 405
     - 4,235
     - 1,241
     - 12,781
     - 911
     - 9,241
     - 1,210
     - 12,882
   * - slew, load and fanout repair
     - 793
     - 6,824
     - 1,374
     - 11,024
     - 818
     - 7,192
     - 798
     - 7,675
   * - remapped logic
     - 864
     - 7,675
     - 199
     - 1,990
     - 1,097
     - 9,927
     - 0
     - 0
   * - spare cells
     - 785
     - 7,258
     - 745
     - 6,887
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
   * - antenna diodes
     - 669
     - 3,642
     - 682
     - 3,712
     - 686
     - 3,734
     - 686
     - 3,734
   * - scan lockups
     - 30
     - 544
     - 21
     - 392
     - 21
     - 392
     - 24
     - 457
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
synthesis. Units that a recovery does not touch move by up to a few hundred
cells between the two runs, since synthesis draws the cells anew.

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
part ended with one track of overflow on one edge, which detailed routing
resolved with no violation left. The final layouts fill 52.7% and 53.1%.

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
     - 52.7%
     - 52.2%
     - 53.1%
   * - cells at synthesis, chip (sign-off)
     - 36,906
     - 33,181
     - 40,419
     - 35,724
   * - placed cells of the chip, fill left out
     - 47,683
     - 43,834
     - 51,625
     - 47,193
   * - setup, chip and ``corr`` (ns)
     - +0.224 and +0.435
     - +0.120 and +0.435
     - +0.239 and +0.366
     - +0.086 and +0.366
   * - hold, chip and ``corr`` (ns)
     - +0.021 and +0.055
     - +0.033 and +0.055
     - +0.019 and +0.057
     - +0.053 and +0.057
   * - flat setup and hold, slow corner (ns)
     - +0.242 and +0.083
     - +0.062 and +0.051
     - +0.198 and +0.124
     - +0.017 and +0.062
   * - IR drop, chip and ``corr``
     - 0.353% and 0.080%
     - 0.367% and 0.080%
     - 0.344% and 0.083%
     - 0.337% and 0.083%
   * - power on the workload, typical corner
     - 63.95 mW
     - 62.96 mW
     - 67.92 mW
     - 69.88 mW
   * - SRAM clock lead, slow corner (ns)
     - 0.328 to 0.406
     - 0.352 to 0.417
     - 0.339 to 0.465
     - 0.187 to 0.398 (fails)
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
     - within 14.1 ps
     - within 25 ps
     - up to 32.8 ps (fails)

The chip's survivors are the mutations that survived at release 2.0, renumbered
by the new draw (0, 5, 14 and 16, and 93, 102 and 108 in control logic), so no
recovery made a survivor. Their reasons are in the testbench's README, whose
table names release 2.0's numbers. Power by unit and class is in run records
``power_budget_3_0`` and ``power_budget_3_0_24``.

What the closure needed
-----------------------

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

Hand-off views
--------------

``make handoff`` writes the 18-channel part's views to ``build/handoff``
and ``make PART=24 handoff`` the 24-channel part's to ``build/24/handoff``.
Their SHA-256, from the ``MANIFEST`` of the release run and of the work
tree's run of the 24-channel part:

.. code-block:: text

   corr/final.gds          bbaf3f8effc057b142d3b6da1182e373ed074eb9e98b13e0df0538dbdf5afdc5
   corr/final.def          d52ce5c16dc5b4f32c5aaf4ddfcfa880565a3235e9eaf05b2ab2a73dc2085720
   corr/final.v            957f28efabc4358be638a505fb65796006007991640860b73c8b4c9b8084646c
   corr/final_slow.spef    8f08da831e1c24f24e4033d47b444a0160ca4128ce65eaceb9a805a3a4c3b821
   corr/final_typ.spef     a2f37f02539122ac0fad6e38ab5d834bc756fe7be0af65a0fd76dc4f22c1f802
   corr/final_fast.spef    61870b4b60f944379efe064e35afd58c108980f65b7ce2caf364518302b700ee
   corr/dpsd_corr.lef      6d8fbe91736669758e776bda9498eb81b1f0ca9d7e427f130fa04d400a89ed1e
   corr/dpsd_corr_slow.lib 855adc9ac9893c1cf6922186e90d3aee2a7ee01ec48b641ed02b39965106bb0a
   corr/dpsd_corr_typ.lib  e75458bc7d8c5b3a87ebf161de3f54c04ea7336765f41de1cea436917763d065
   corr/dpsd_corr_fast.lib ba8e143cc97bba3566e09808708fdc5b33950feb9a3fd9482d882455264f6ff8
   corr/corr_func.sdc      72042d2bd10eaa686d3c63c2546f89c89674fc00325bc66dd7901e7a190cfca1
   corr/corr_shift.sdc     6a68f81d919a4807560127a7f3c748f2eac0a0b8911f58269a3a5490a196ccb2
   chip/final.gds          8922f2799923ba789de99506f2035ee45fc86c88f1fea987f35446ed665701b8
   chip/final.def          ffe476ca9b8ace110a775b26b9fbdc6f019cd311975e82e962081539033c0a62
   chip/final.v            ff640cfb51598c41fa96c6d77c93a038c6a9649ec9c63c1fb60ac5b5abca21f1
   chip/final_slow.spef    0534d64b6cbaffe478c54f0dce82a03ef8f1c36d685a5d60da682c432b1acf9b
   chip/final_typ.spef     ec95c15aaf632e5fa086622bb049b5d6397673f0541658d7d8f57d39cdf07cab
   chip/final_fast.spef    b15d1cda4ac1ab6e45af1860cda20e22bcc599641b9ffb90e0a5340d27455fb3
   chip/dpsd_chip.lef      d7c3c6a840d83b1778ac61315fe527d6e72ec4f893b1f9cc8d0d283d7257d37e
   chip/dpsd_chip_slow.lib 21ab4bf9fb472208a5f0ce24d99dc83a1efcbf5baf036b2bbe22af7e16b6ea68
   chip/dpsd_chip_typ.lib  484a4a12e39e59e12d3b567787454150a8f35e2001353fe7bb532af0a538e071
   chip/dpsd_chip_fast.lib 58a35157ad045822f561710a24235fc1f0122e197a0898da79a2486aa4054401
   chip/chip_func.sdc      45379874ac75aa7d77a8edc70e501155636ac21999f0ed2170fd0e0635a06534
   chip/chip_shift.sdc     79732e6755a72cd477f226fc883d2079c7d9c9571efab70acf5fa221afcfbb53
   chip/chip_bist.sdc      45379874ac75aa7d77a8edc70e501155636ac21999f0ed2170fd0e0635a06534

.. code-block:: text

   corr/final.gds            7cd14c3d28d84fc6991b12574d31ba6f36cbc986dd32a3dcb531d21b1efccfd2
   corr/final.def            72536456725abfbbfe8fca7c67fc212114851221713486c9c71e7c43d8b8e78d
   corr/final.v              94b0a35b87ff8a5bdabc4a14dd47e4ce6291d7bc7a3823a9b2d54af014c7423d
   corr/final_slow.spef      eb4afa6b7f8ee41e3d52f2d48c63d493da488725eb335e5b95db125dd9920efa
   corr/final_typ.spef       a8ee9557e9255c39e6271d77579cbad8ba2bc9ac386755315effc0bd2d3dbe3e
   corr/final_fast.spef      af16b914134aa59dbaf5781e848e33e62d8118a5bab85d13eb1860c834c5a4c3
   corr/dpsd_corr24.lef      c22aa3dbb487b48da93a784738bb33bf80582a420913d57e61c09ca4ffff76e3
   corr/dpsd_corr24_slow.lib d5e98a5c3f7eccd8851385a9797d95a8a59b4add66b418e84793d7276ebb7a56
   corr/dpsd_corr24_typ.lib  485bbe11d5752ffab650e91468f6d9d3106b0149a718ea5f138157f525ee5670
   corr/dpsd_corr24_fast.lib 03d8ce6c984f4cbaaf4ee4ff95d04e362d490e079cd658fac81ec2cb24714fb6
   corr/corr_func.sdc        2027a1e7072ad2b5bcd211f6bd8f9b92a6c7059cca899d05dde8b52c09491c70
   corr/corr_shift.sdc       f238296a473915683c5605ff365b5b673deb933dcb176fa137dad15c4fdbb5b1
   chip/final.gds            904348ddedd2d1f67e7162a22c10ac65ed4041cef39771c9026ca61883871f71
   chip/final.def            f2692f7473c1b9c03076985bd07e0d797c22997bf7d1fd2fd4df8acd7c60bbe1
   chip/final.v              b0bd833f567a94b7b6061ff0b234daeac6fbe8715c9af124932df50d7114284b
   chip/final_slow.spef      472fa397a86612a94c8025c3b91c91555daa3466cb8f0928964d8a38b87b6f7d
   chip/final_typ.spef       75c5ed4f075de6308083554696f9baef8398ef04d0cf4e305dfec899b06ee57e
   chip/final_fast.spef      37022386c0ca0da41c7edea91758c5e4285609718883cb9c77524c531dbf1fe4
   chip/dpsd_chip24.lef      4819cdd584a13628f026ffbead6f2b828a10d1c5a7b0a93a35dcc8d398810947
   chip/dpsd_chip24_slow.lib 7b1b92dfe23f824cd0816c384a5a080c18fd80ed056e8b16f06f50001c797dbe
   chip/dpsd_chip24_typ.lib  1a71b9573d1f6c58f8dc1f41220dbca5b22d3324b61198cf07adfcb2c82a079f
   chip/dpsd_chip24_fast.lib 7e90e6238640107924124758905d98adc955d004b738154b2345fd57704ea7bc
   chip/chip_func.sdc        eb8056c804639d16c5c8aeda2894b385f931e2b0ffd016fc1f49612014632ee5
   chip/chip_shift.sdc       366ba75a7fcb07b40038b87de48b260ac1ebdce53ab29a36bfd8e82c930cece8
   chip/chip_bist.sdc        eb8056c804639d16c5c8aeda2894b385f931e2b0ffd016fc1f49612014632ee5

``corr24``'s GDS, DEF, netlist and LEF equal release 2.0-24's, and so do
``corr``'s at 18 channels against release 2.0. Their parasitics and Liberty
views change with the extraction's via resistance.

Not checked
-----------

The gate-level runs have no delays, and workload power has no glitch power.
The bench's twelve runs took 56.6 s in the 24-channel chip's sign-off run,
over the 40 s that the runs should stay within, while the 18-channel part's
sign-off ran beside it. The carried stamp's proof takes the multipliers'
products as free values and assumes that the host link holds a packet until
it is taken. The proofs against release 2.0 cover the changed units, and the
gating proof against release 1.1 the other gated units at three lanes. The
24-channel part's two open checks are above. The metal-only change tried on
revision 3.0's layout was checked by the stage's wiring check alone, and was
not finished to GDS or signed off.
