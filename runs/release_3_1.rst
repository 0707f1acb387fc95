Releases 3.1 and 3.1-24
=======================

Release 3.1 mends four faults of release 3.0's RTL and puts Metal5 stripes
into the core grid of both parts, in one new layout of each part:

* loop gains for the field signal's 1 ms epoch of 20,460 samples;
* report priority, so that no packet flood holds back CHANNEL reports and
  judgements;
* REJECT, INGEST and ALARM reports handed straight into a free queue entry,
  so that no kind has two waiting reports and no packet waits for a report;
* the LHCP port's restart after an RHCP reset, and Gray pointers that step
  one count a cycle;
* Metal5 VDD and VSS pairs in the core grid (``runs/chip_grid_m5_1``).

Causes and tests
----------------

The gains of release 3.0 (``CARR_KP`` 6, ``CARR_KI`` 3, ``CODE_KP`` 3,
``CODE_KI`` -1, ``XPOL_K`` -9) suited the bench's epochs of 1,023 samples. The
loop gain per epoch grows with the square of the epoch length, so at 20,460
samples the carrier and code loops had poles of magnitude 2.4 to 21. In the
reference model a satellite at 45 dB-Hz handed over exactly lost its code by
over a chip within four epochs. The new gains (1, -2, -4, -9, -14) give the
carrier loop a per-epoch gain of 0.33 to 1.32 from 38 to 50 dB-Hz. The model
test ``tests/test_field_loops.py`` (9 tests) fails on the old constants, with
code errors of 0.9 to 3.1 chips and spoofed channels never judged as
tracking, and passes on the new. The bench case ``field_code`` of the
``tracking`` run reads the sums of three channels at 1/20 chip a sample; on
the old constants all three SUMS reports differ (prompt I 1,788 against
9,407).

STATUS and REJECT outranked CHANNEL, and a STATUS_REQUEST during a STATUS
report made one more due, so a host could hold every CHANNEL report back, and
the test engine's one request bit per channel then merged two judgements.
The queue's order is now BIST, ALARM, CHANNEL, PPS, REJECT, INGEST, STATUS,
SUMS. With every channel judged in one frame, the last judgement starts
within about 3,300 core cycles at 18 channels and 4,300 at 24, against an
epoch of 7,161 at one chip a sample. The ``workload`` run's two floods of
10,000 core cycles fail on release 3.0 with no CHANNEL report of any channel
during either flood, and 209 later judgements (290 at 24 channels) that
differ from the model's.

The scheduler kept a REJECT or INGEST report in its own register until the
queue's entry freed, so a kind could have two waiting reports, and a
SOFT_RESET of RHCP waited for the INGEST entry. Both now go straight into a
free entry or send nothing of their own. The test engine had the same fault
for ALARM, which a DISABLE could leave behind an occupied entry, and now
changes the alarm only while the ALARM entry is free. The ``config`` run
fails on release 3.0 with ``REJECT 0215`` behind the STATUS report, and with
five receive errors and a STATUS report 575 core cycles after its request
behind 24 SOFT_RESET packets.

While RHCP was held in reset the LHCP FIFO filled and its writer dropped
samples, so pairing restarted two samples late. The LHCP read side now
follows its write side until RHCP shows its first sample again. The crossing
read pointer follows the read count one count a cycle, so each change is one
bit. After its case the ``rhcp_reset`` run captures a channel whose LHCP
samples lead RHCP's by one, so that every LHCP sum must equal its RHCP sum,
after ``rst_n`` and after an RHCP reset. Release 3.0 gives unequal sums after
the reset, and ``dropped_samples`` rises by 2. The unit test
``tests/unit/datapath/ingest_tb.sv`` fails on release 3.0 with 419 errors,
among them ``FAIL lhcp read_gray 0101 after 0110`` and ``lhcp writer found
its fifo full 58 times``.

The slower cross-polar loop at one chip a sample left two mutants of the
draw alive that the bench had caught (``channel_bin`` of the test engine and
the elevation byte of ASSIGN), since most bench judgements then read a ratio
of -128. The ``cn0_spoof`` case gained two spoofed channels in phase with
RHCP in elevation bins 3 and 5 and a genuine last channel in bin 0, whose
flags hold only against each channel's own bin. Both mutants now fail the
``cn0`` run at both parts with 46 errors.

The proofs against releases 1.1 and 2.0 take the same changes into their
goldens by two patches (``scripts/release_1_1_with_3_1.patch``,
``tests/proofs/release_2_0_with_3_1.patch``).

Figures
-------

Release 3.0's figures are those of ``runs/release_3_0``. Release 3.1's are
from whole sign-off runs of commit ``4e301a6`` (``--record``), whose RTL,
constraints and flow are those of the release commit.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0
     - 3.1
     - 3.0-24
     - 3.1-24
   * - cells at synthesis (chip)
     - 33,707
     - 33,006
     - 35,597
     - 35,426
   * - cell area of the chip level (um2)
     - 789,019
     - 793,827
     - 842,700
     - 837,779
   * - setup slack, slow corner (ns)
     - +0.217
     - +0.138
     - +0.105
     - +0.243
   * - hold slack (ns)
     - +0.057
     - +0.059
     - +0.037
     - +0.055
   * - static IR drop, chip
     - 0.341%
     - 0.344%
     - 0.326%
     - 0.327%
   * - workload power (mW)
     - 62.63
     - 63.75
     - 67.33
     - 67.81
   * - wire length (m)
     - 3.54
     - 3.69
     - 3.83
     - 3.79
   * - lines / branches covered (chip)
     - 98.0% / 95.3%
     - 98.0% / 95.3%
     - 97.9% / 95.2%
     - 98.0% / 95.3%

``corr`` and ``corr24`` are unchanged: setup +0.408 ns, hold +0.058 and
+0.061 ns, 11.47 and 13.55 mW.

The 18-channel chip's setup slack fell by 0.079 ns. Its worst path at the
slow corner now runs from the core reset synchronizer's second stage to a
read-data register of the channel state (``u_chan_state/rdata[84]``), in the
functional and BIST modes. The 24-channel chip gained 0.138 ns of setup and
0.018 ns of hold. Synthesis gives 701 fewer cells at 18 channels and 171 at
24, and the workload power rose by 1.1 and 0.5 mW, with the ``workload`` run
now also sending two packet floods.

Release runs
------------

Releases 3.1 and 3.1-24 are commit ``29e43e1``. Each part was built from a
clean clone of that commit with an empty ``build``, side by side, by ``make
signoff SIGNOFF_FLAGS="--release -j 7"`` (5,333 s) and ``make signoff-24
SIGNOFF_FLAGS="--release -j 7"`` (4,643 s), and both ended without a failure.
All four levels passed under the release bars, every own check passed, and
the proofs of ``make prove-recovery`` passed. The final DEF and GDS of both
levels equal byte for byte those of the sign-off runs of ``4e301a6`` that
gave the recorded figures.

.. code-block:: text

   PASS  lvs          9 of 9 items passed, 774 s
   PASS  drc          3 of 3 items passed, 1012 s
   PASS  mutants      2 of 2 items passed, 1373 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS  lvs          26 of 26 items passed, 1241 s
   PASS  drc          3 of 3 items passed, 1909 s
   PASS  mutants      2 of 2 items passed, 2558 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
   PASS utilization: 52.9% (915699 um2 of cells in both levels, 545957 um2 of SRAMs, core 1660 x 1663 um; target 53% +/- 2.5)
   check_floorplan: 7 passed, 0 failed, 0 open
   check_flat_timing: 24 passed, 0 failed
   PASS clock-arrival/slow/sram-lead: SRAM clocks lead the top registers by 0.327 to 0.448 ns (window 0.3 to 0.5 ns)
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
   9 passed in 138.82s (0:02:18)
   exit 0 after 5333 s

.. code-block:: text

   PASS  lvs          9 of 9 items passed, 622 s
   PASS  drc          3 of 3 items passed, 820 s
   PASS  mutants      2 of 2 items passed, 1487 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS corr24: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 1333 s
   PASS  lvs          25 of 25 items passed, 1549 s
   PASS  mutants      2 of 2 items passed, 2498 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chip24: 31 passed; not applicable: frozen, rebuilt, faults
   PASS utilization: 51.9% (980317 um2 of cells in both levels, 545957 um2 of SRAMs, core 1715 x 1716 um; target 53% +/- 2.5)
   check_floorplan: 7 passed, 0 failed, 0 open
   check_flat_timing: 24 passed, 0 failed
   PASS clock-arrival/slow/sram-lead: SRAM clocks lead the top registers by 0.375 to 0.446 ns (window 0.3 to 0.5 ns)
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
   9 passed in 117.33s (0:01:57)
   exit 0 after 4643 s

The bench's twelve runs took 67 s (``corr``) and 59 s (chip) at 18 channels
and 74 s and 72 s at 24 channels in these runs, with the two release runs
sharing the machine, over the 40 s that they should stay within. Run one after
another on one core of a loaded machine they took 37.7 s at 18 channels and
50.0 s at 24. Release 3.1 adds about 6 s of simulation to the ``tracking``
run (two field epochs of ``field_code``) and about 1 s to ``config`` and
``rhcp_reset``.

``make handoff`` writes the 18-channel part's views to ``build/handoff`` and
``make PART=24 handoff`` the 24-channel part's to ``build/24/handoff``. Their
SHA-256, from the ``MANIFEST`` of each release run (``corr``'s views equal
release 3.0's, since ``corr`` is unchanged):

.. code-block:: text

   corr/final.gds           2f01469cc87e9e0845693e34de9ef567045a7db45053247a2efa98f9f39b10a8
   corr/final.def           a9e2de27e9e5b304f530547dd6e68fca2581610598639b524edcc0d665a74264
   corr/final.v             6398bc02151fc845f9c4aab5cb8a603f275097286e52fdbd403b7607a9a0726b
   corr/final_slow.spef     8651d1fe6b58fb59e9248b095e2f7cd3c0693dd53b5166bfa7cdc073ed4cf7cf
   corr/final_typ.spef      b2a45ee788b026a1baf5d1f16a6dcc2dfdce732cac355170dd4482aafb1fe478
   corr/final_fast.spef     af86369a711434cea42203a8ef7872cba33052abe322751af27a680c82279f98
   corr/dpsd_corr.lef       f1f17efc73b3811145c5d4e0de193a3e3d7fc084ed32d5c053123c479c719917
   corr/dpsd_corr_slow.lib  e6b058d3da33ca870bf0de4777fe5efe9bb611b58574666c760ae03467c1d0c7
   corr/dpsd_corr_typ.lib   bef954fe16f08333ebc877d9db992ea0843ea2492de52e8742f5a5864e7a9e10
   corr/dpsd_corr_fast.lib  98a8b79a6a885965f24e9eb9270195ed823c22fa1d0932d74a4a4522b081d23d
   corr/corr_func.sdc       3c068164f6e8ca1676f9062e72718960e12df792aa9a1c68572c712a0e1bff7d
   corr/corr_shift.sdc      46b96f68c41de82a779a5619c2653c209395dc1a577cf8ee919216a3219142d2
   chip/final.gds           57a88ed1920cf125919ee7a58d17bb1068946f05ef7addfaa1e2ddf9e6ec6265
   chip/final.def           8af37b7af4161fd1a6ba9d4264467358a5626e4d3225574ea89354e4dd5d294e
   chip/final.v             6bc7ef6ce865b636565e267e163e4d0b8f3eae9d93505de58da94976abbaebb5
   chip/final_slow.spef     f9de0fd29c0de7b0befa6d602af3e64f3d9bdec0ca7b898e0747ec33eec6921c
   chip/final_typ.spef      5d3db60be60acfae90faa819318ccd593dde0714811e996132d7edc02ddf8e96
   chip/final_fast.spef     4b81e547ad991e6d6d8d6760cdc85047b14e918a2910719aaa4eb8f16ce9f60c
   chip/dpsd_chip.lef       d7c3c6a840d83b1778ac61315fe527d6e72ec4f893b1f9cc8d0d283d7257d37e
   chip/dpsd_chip_slow.lib  76795d75a764aa9a5f81b5f6f8330fb3a235c764b4880316ef02f373dca27f8d
   chip/dpsd_chip_typ.lib   0c468133045387c9d5455b4fe0520fe8f38577f6394af656dece56cd375cd7a7
   chip/dpsd_chip_fast.lib  5ad8cfdfb46e42f573075b96fc86fd63648982409d2109aad405c1d33c73863e
   chip/chip_func.sdc       45379874ac75aa7d77a8edc70e501155636ac21999f0ed2170fd0e0635a06534
   chip/chip_shift.sdc      79732e6755a72cd477f226fc883d2079c7d9c9571efab70acf5fa221afcfbb53
   chip/chip_bist.sdc       45379874ac75aa7d77a8edc70e501155636ac21999f0ed2170fd0e0635a06534

.. code-block:: text

   corr/final.gds             df17c0755cef313c0a1622c08f18c1e8db830902ce6ada81c2a45cbe1eece25b
   corr/final.def             26781d00fa01853345fda5cfb21211b6c5d1a2eb8f7621b9af330505d69c303a
   corr/final.v               c87d63cf3d58707fe4d448edd9567e0fb59f60fb2795db8dff189d315a7ce513
   corr/final_slow.spef       701d91e4f2a87126c2d6a4951b5db684cc7858e439fe4a3ec426d2684d21b971
   corr/final_typ.spef        9a6ecdc43fe8c9fd1fae370d8d6c7bd422b28a8dd8c395e53c0ec6b76b9eedb7
   corr/final_fast.spef       1b6ed1b5440a3da1fcf3db954047007f7cb2f7a7ae27c8cdf49344cec0d02ae5
   corr/dpsd_corr24.lef       2161336fb79922536cc7523ce25e248135c074ff3ce88d91ad2e67b254ce6085
   corr/dpsd_corr24_slow.lib  72b7c384675a0584989a82dcafa42ac73ce646765dc50b997d28a93dcd8ad26b
   corr/dpsd_corr24_typ.lib   a2639921b29ca8419ad8c165f48a091ee0064c0816ed9948f60b9e3f54588654
   corr/dpsd_corr24_fast.lib  c2fe5389be6c073d0276164ebdab947434304cf458dd1b4be59d25a796dbc5b3
   corr/corr_func.sdc         c2a916af6901418f4d1ce2866901324053a86735330db88ad26969b4c70327c1
   corr/corr_shift.sdc        b5b5246a7335d542702a4921835bac0411f509568bffd5438b14952cbec6bd93
   chip/final.gds             1997aef916debb1488585ee8861a412d22158d2140e369fd761b985a17251b72
   chip/final.def             cf81d82df2c3289f6619549727b613c27e3da40ae0e699d1d9fc6099c50f0b17
   chip/final.v               207811d6229b1b086b441ff47848c41d3981623f6ccdc086a433ab3fa610b74c
   chip/final_slow.spef       e8ee9d0066b08f69963ce2ab3e1ef5665f9bb5967ad67612263a0b5d4c57dd06
   chip/final_typ.spef        f9203a192fb665aa243cb1922b22b7dbedfd159853e0ff77703637d3a4c5d416
   chip/final_fast.spef       13125ee5ef9064ebd4dae78fd90defca6284f9eada3762b3349d2cb6a1ce17dd
   chip/dpsd_chip24.lef       4819cdd584a13628f026ffbead6f2b828a10d1c5a7b0a93a35dcc8d398810947
   chip/dpsd_chip24_slow.lib  8eb8b36e28a187957f5271a0dfaad05a23200f1aa2893374f888163d86a2c94a
   chip/dpsd_chip24_typ.lib   86a56a9947f0c59efc1adc4b27f957ec571cd54e803cd843e696998f20f1ca6a
   chip/dpsd_chip24_fast.lib  4eab693b75533c269b9f6bfb9975d37b7d937cdf96e16293aae8ab2a33cbed6f
   chip/chip_func.sdc         eb8056c804639d16c5c8aeda2894b385f931e2b0ffd016fc1f49612014632ee5
   chip/chip_shift.sdc        366ba75a7fcb07b40038b87de48b260ac1ebdce53ab29a36bfd8e82c930cece8
   chip/chip_bist.sdc         eb8056c804639d16c5c8aeda2894b385f931e2b0ffd016fc1f49612014632ee5
