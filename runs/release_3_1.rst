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
