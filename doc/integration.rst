Integration notes
=================

These notes are for the board, system and test engineers who place
MACTRA-PSD beside a timing receiver and test it. Ports, packets and
registers are specified in :doc:`interface` and the behaviour in
:doc:`plan`.

Package and pads
----------------

The chip is packaged in a QFN-64 with 16 leads a side. Each side carries the
four supplies (``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``), so every side has its
own core and I/O supply pair. The pad list, with each pad's side, position
from the south-west corner and signal, is the table ``flow/pads.csv``, which
the floorplan script reads to build the ring. The bond diagram follows it one
to one: lead ``n`` of a side bonds to pad ``n`` of that side.

All digital pads are the kit's 3.3 V I/O cells. Inputs have no pull-up or
pull-down, so ``test_mode``, ``scan_en`` and ``scan_in`` must be tied low on
the board in the application, and ``spare_e`` and ``spare_n`` must be driven
or tied. Outputs are 16 mA drivers specified into 10 pF.

From revision 1.1 ``spare_e`` is the alarm inhibit: while it is high the
``alarm`` pin is held low, and the reports, STATUS and ``irq`` still follow
the test engine. The pad keeps the name ``spare_e``. Release 1.0 read the pin
into STATUS flag bit 3 alone, so a board could tie it at either level. A
board that holds ``spare_e`` high loses the alarm pin on revision 1.1, and
must tie it low, or drive it from its maintenance switch, before it takes
revision 1.1. Revision 2.0 keeps every pin and function of revision 1.1, so a
board built for revision 1.1 takes it unchanged. Revision 3.0 keeps every pin,
function, report and timing of revision 2.0 on a smaller die (2,424 x 2,424 µm
in place of 2,439 x 2,439 µm, and 2,477 in place of 2,499 µm for the
24-channel part), so the package, the lead frame and the board are those of
revision 2.0.

The 24-channel part
~~~~~~~~~~~~~~~~~~~

The 24-channel part (``dpsd_chip24``) has the pins, pad order, package,
bonding, clocks, modes, pin timing and test procedures of the 18-channel part,
so a board built for either takes it unchanged. Inside the part three things
differ (revision 3.0 figures):

.. list-table::
   :header-rows: 1

   * - Item
     - 18-channel part
     - 24-channel part
   * - channels, and the first channel number rejected
     - 18, 18
     - 24, 24
   * - block of samples, and frame
     - 21 samples, 147 core cycles
     - 28 samples, 196 core cycles
   * - die
     - 2,424 x 2,424 µm
     - 2,477 x 2,477 µm
   * - power on the workload at the typical corner
     - given in the release record (``runs/release_3_0``)
     - given in the release record (``runs/release_3_0``)

A host that sends channel numbers 18 to 23 uses the extra channels, and
STATUS's enable mask then has bits 18 to 23 set. The part's keep-out is one
fifth of its own core, 342.9 x 343.2 µm in the north-east corner of the
1,714.56 x 1,716.12 µm core, with the same reserved pads.

Reserved pads and keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~

The north-east corner of the core is kept free for the next revision's
process monitor and temperature sensor. The keep-out is one fifth of the
core in each direction (332.0 x 332.6 µm of the 1,659.84 x 1,663.20 µm
core) and holds no cell and no wire below TopMetal1.

The two pad sites nearest that corner (east 16 and north 16, marked ``NC``)
are reserved for the sensors' signals. They hold an unconnected analog pad
without a bond pad, and their leads must be left open.

Supplies
--------

``VDD`` supplies the core at 1.2 V and ``IOVDD`` the pad ring at 3.3 V.
Setup is timed at 1.08 V and 125 °C, and hold also at 1.32 V and -40 °C,
with ``IOVDD`` at 3.0 V and 3.6 V at those corners.
The workload draws 96.0 mW at the top and 11.5 mW in ``corr`` at 1.20 V and
25 °C (release 1.0).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Notes
   * - ``clk_core``
     - 143.22 MHz (6.982 ns), 20 MHz in scan shift
     - seven times the sample rate
   * - ``rhcp_clk``, ``lhcp_clk``
     - 20.46 MHz (48.875 ns)
     - forwarded by each front end, asynchronous to the core and to each
       other
   * - ``host_rx_clk``
     - up to 50 MHz (20 ns)
     - asynchronous
   * - ``host_tx_clk`` (output)
     - 35.805 MHz (27.928 ns)
     - ``clk_core`` / 4, same polarity

The two front-end clocks may come from different oscillators, but the
discriminator assumes equal nominal rates, and a rate difference shows up as
LHCP slips counted in STATUS. The constraints allow 210 ps of uncertainty for
setup and 50 ps for hold on every clock, which must cover the board clock's
jitter. They assume 1 ns edges at every input pad, a 50% duty cycle and
10 pF on every output.

Reset and start-up
------------------

1. Hold ``rst_n`` low while the supplies ramp, and for at least 400 ns after
   they are in range with every clock running.
2. Release it away from a rising edge of ``rhcp_clk`` if sample numbering
   matters (for example in a test). Sample 0 is then the value at the third
   rising edge of ``rhcp_clk``.
3. Send THRESHOLD packets for the eight elevation bins and a COMMON packet.
   The reset values (thresholds 0, windows 8, minimum channels 4, SNR multiple
   2) are placeholders, not a calibration.
4. Read the block counter (STATUS, or the PPS report after the next 1PPS
   edge) and send one ASSIGN per channel with a start block in the future. The
   G1, G2, code phase and carrier fields hand over the receiver's tracking
   state at the first sample of that block.
5. A channel is judged after eight fresh epochs and 16 noise epochs. ``alarm``
   and ``irq`` stay low until the first decision.

After ``rst_n`` the outputs ``alarm``, ``irq``, ``bist_status`` and
``host_tx_frame`` are low. Channels are changed by DISABLE and a new ASSIGN.
An ASSIGN to a channel that is still enabled is rejected with a REJECT
report, so the host disables first. Elevations are updated with ELEVATION
packets at any time.

Pin timing
----------

The budgets below are those of ``constraints/chip_func.sdc``, which takes
them from the specification. Each is the delay from the clock edge at the
chip's pin, board included. Inputs are captured at the rising edge after the
one that launched them, and the host captures the report pins at the rising
edge of ``host_tx_clk`` after the one that launched them.

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference at the pin
     - Data may change from
     - Data stable by
   * - ``rhcp_i``, ``rhcp_q``
     - rising ``rhcp_clk``
     - 2 ns after
     - 22 ns after
   * - ``lhcp_i``, ``lhcp_q``
     - rising ``lhcp_clk``
     - 2 ns after
     - 22 ns after
   * - ``host_rx_d``, ``host_rx_frame``
     - rising ``host_rx_clk``
     - 1 ns after
     - 9 ns after
   * - ``host_tx_d``, ``host_tx_frame``, ``alarm``, ``irq``, ``bist_status``
     - rising ``host_tx_clk``
     - 0 ns after
     - 12 ns before the next rising edge (15.9 ns after)

The host therefore sees at least 12 ns of setup and 0 ns of hold on the
report pins, and must need no more, board skew between ``host_tx_clk`` and
its data included. ``rst_n``, ``pps``, ``spare_e`` and ``spare_n`` are
asynchronous and pass a two-stage synchronizer.

Modes and constraints
---------------------

Each use of the chip has its own mode and constraint file. The hand-off
(``make handoff``) carries each file resolved against the routed layout.

.. list-table::
   :header-rows: 1

   * - Use
     - ``test_mode``
     - ``scan_en``
     - ``clk_core``
     - Chip constraints
     - ``corr`` constraints
   * - application
     - 0
     - 0
     - 6.982 ns
     - ``chip_func.sdc``
     - ``corr_func.sdc``
   * - BIST
     - 0
     - 0
     - 6.982 ns
     - ``chip_bist.sdc``
     - ``corr_func.sdc``
   * - scan shift and capture
     - 1
     - 1 to shift, 0 to capture
     - 50 ns
     - ``chip_shift.sdc``
     - ``corr_shift.sdc``

BIST
----

A BIST_START packet (type 0x06, no payload) runs March C- on all nine
memories through their BIST ports. It needs only ``clk_core`` and
``host_rx_clk``. The run starts at the next frame boundary, or at once when
no frame runs, so the sample clocks may run or be stopped.

1. Send BIST_START after ``rst_n`` with the clocks running.
2. From the BIST_START's execution until the run ends, ASSIGN, DISABLE,
   SOFT_RESET, BIST_START and READ_SUMS are rejected and STATUS flag bit 2 is
   set. STATUS_REQUEST, ELEVATION, THRESHOLD and COMMON are executed.
3. The run takes 5,126 core cycles (35.8 µs). The BIST report (0x84) then
   raises ``irq``. It gives the result, the failing memories as a mask (bit
   assignment in :doc:`interface`, Report link) and the cycle count. In the
   gate-level bench it started 5,150 core cycles after the end of the
   packet.
4. ``bist_status`` is high after a passing run until the next run or reset,
   and low after a failing one. STATUS flag bit 1 shows the same.
5. At the frame boundary every channel is disabled (the STATUS enable mask
   reads 0 during the run) and ``alarm`` is frozen. The loop engine finishes,
   and the test engine drops the judgement in progress and every waiting
   request without a CHANNEL report. The decisions are cleared, and ``alarm``
   follows them, when the run ends. Every channel must then be reassigned.

The table gives the reports of the final netlists, in the gate-level BIST
benches on the layout of run ``signoff_chip_3``. The second run holds bit 45
of word 37 of ``u_acc_l0`` at 1 from the start (``make bist-sim-fault``).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Failing memories
     - BIST cycles
     - ``bist_status``
     - STATUS flags
   * - ``make bist-sim``
     - 0x01 (pass)
     - 0x000 (none)
     - 5,126
     - high
     - 0x02
   * - ``make bist-sim-fault``
     - 0x00 (fail)
     - 0x020 (``u_acc_l0``)
     - 5,126
     - low
     - 0x00

Scan test
---------

With ``test_mode`` high, every clock domain runs on ``clk_core``, the reset
synchronizers follow ``rst_n`` directly and the clock gates are opened by
``scan_en``. Three chains run from ``scan_in[n]`` to ``scan_out[n]`` on the
north side. Each enters ``corr`` first, and the top's registers follow
``corr``'s ``scan_out`` behind a lockup latch, with a lockup latch wherever the
chain passes between clock domains.

Tester timing
~~~~~~~~~~~~~

The shift timing is that of ``constraints/chip_shift.sdc``, relative to the
rising edge of ``clk_core`` at its pin.

.. list-table::
   :header-rows: 1

   * - Pins
     - Timing
   * - ``clk_core``
     - 50 ns period (20 MHz), 50% duty cycle, for shift and capture
   * - ``test_mode``
     - high for the whole test
   * - ``scan_en``, ``scan_in``, sample and host receive inputs
     - driven from 5 ns to 15 ns after the edge
   * - ``scan_out``, ``host_tx_clk``, ``host_tx_d``, ``host_tx_frame``,
       ``alarm``, ``irq``, ``bist_status``
     - valid from 40 ns after the edge until the next edge, strobed in that
       window
   * - ``rst_n``, ``pps``, ``spare_e``, ``spare_n``
     - changed only while ``clk_core`` is stopped

In test mode ``host_tx_clk`` carries ``clk_core``, so its falling edge also
comes before the strobe window.

Procedure
~~~~~~~~~

1. With ``clk_core`` stopped low, set ``test_mode`` high and pulse ``rst_n``
   low for at least 400 ns. This clears every register but the five listed
   below.
2. Shift with ``scan_en`` high. A bit taken from ``scan_in[n]`` at rising
   edge ``k`` is strobed on ``scan_out[n]`` before edge ``k + L``, where
   ``L`` is the chain's length.
3. Capture with ``scan_en`` low for one or more cycles at the same period,
   then shift the response out while the next pattern is shifted in.

Five registers of the host receive framer (``u_host_rx/nibble_in[3:0]`` and
``u_host_rx/frame_in``) have no reset and keep their bits through ``rst_n``.
They sit on chain 0 at positions 1356 to 1358, 1430 and 1431 from ``scan_in``
in the layout of run ``signoff_chip_3``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Length
     - In ``corr``
     - At the top
     - Lockup latches
   * - 0
     - 2,608
     - 304
     - 2,304
     - 3
   * - 1
     - 2,608
     - 305
     - 2,303
     - 7
   * - 2
     - 2,609
     - 305
     - 2,304
     - 3

The lengths were measured by ``make scan-sim`` on the final netlists of run
``signoff_chip_3``, which shifts a 0011 flush, runs of ones and of zeros, a
random pattern and a pattern after ``rst_n`` through every chain. No chain
inverts its data. The positions and the latches follow the layout, so a
tester program must be generated from the netlist of the layout that it
tests.

Known limits of this release
----------------------------

Both levels of release 2.0 pass sign-off in the functional, shift and BIST
modes under the release bars (``runs/release_2_0_signoff``), as release 1.1
did (``runs/release_1_1``), and so do both parts of releases 3.0 and 3.1, with
every one of the project's own checks (``runs/release_3_0``,
``runs/release_3_1``). These limits remain:

* The loop gains are fixed shifts, so the loops' bandwidth follows the
  prompt amplitude, which grows fourfold from 38 to 50 dB-Hz. At the field
  epoch the carrier loop becomes unstable above about 52.5 dB-Hz. At 38 dB-Hz
  with a handed-over Doppler error above 10 Hz, a channel's first judgements
  can read not tracking while its noise power still holds the phase errors of
  the pull-in (15 of 1,860 judgements in the reference model's 60 runs; plan,
  Loop engine).
* At one chip a sample, the code rate of nearly every bench case, the
  cross-polar loop settles about 600 times more slowly than at the field
  epoch. Its LHCP noise power then still holds LHCP signal, and most bench
  judgements read a ratio of -128. The ``cn0`` run's spoofed channels in phase
  with RHCP, and the field-rate channels of the model's own tests, are what
  exercise the ratio and the elevation bins.
* The fast corner's hold ECO holds that corner's views alone, so a delay cell
  that it puts on a trunk shared with a scan hop can cost that hop slow-corner
  setup that the session does not see. Sign-off's slack check catches it
  (``runs/chip_grid_m5_1``).

* The proof that the carried loop stamp keeps every output of release 2.0
  with release 3.1's fixes takes the multipliers' products as free values
  tied where their operands agree, and assumes that the host link holds a packet until it is taken,
  as ``host_rx`` does, which that proof does not show. With ``corr`` as a
  plain black box the claim does not hold, so the proof keeps ``corr``'s
  timing logic and leaves its lanes and sums free.
* A ``pps`` edge that finds the PPS entry of the report queue occupied keeps
  its time tag in ``pps_tag`` until the entry frees, and a later edge
  overwrites it, so two PPS reports can wait at once and the later one
  carries the latest edge. It takes two ``pps`` edges within one report's
  time, and ``pps`` is a 1 Hz input.
* The bench's twelve runs take about 38 s at 18 channels and 50 s at 24
  channels, run one after another on one core, and up to 74 s when two
  sign-off runs share the machine. That is over the 40 s that sign-off's
  bench check asks the runs to stay within, which slows its gate-level and
  mutant checks (``runs/release_3_1``).
* The thinnest margins at sign-off are the hold slack of +0.059 ns (18
  channels) and +0.055 ns (24 channels), and the 18-channel chip's setup slack
  of +0.138 ns at the slow corner (+0.094 ns in flat timing).

* Four of the chip's 30 drawn mutants survive the bench. Each is argued in
  the testbench's README to change no pin: one by a proof on the loop engine
  alone, which takes the multipliers' products as free values, and three by
  written reasons with no proof or unit test behind them.
* The gate-level scan and BIST benches run without delays, so they check
  function only, and timing rests on static analysis. No capture pattern set
  is delivered with the chip.
* The bond diagram and the bond check assume the nominal 9 x 9 mm QFN-64
  outline with 0.5 mm lead pitch (see the pad list). The lead frame's own
  drawing must be checked against them before assembly.
* The chip's own Liberty view, for use as a block in a larger assembly, has
  no arc for ``host_tx_clk`` (see the hand-off views).
* Five mutants of ``corr`` change its outputs only in cycles that the chip
  never samples. The unit test of ``corr`` catches them, but sign-off's mutant
  check counts the chip's bench only.
* The alarm inhibit's delay is measured in the bench's ``cn0`` run alone, the
  only run that raises the alarm. The bench does not check STATUS flag bit 3
  for a request that meets a ``spare_e`` edge.
* The workload power is a bound on field power, not an estimate of it: the
  workload runs the code at up to one chip per sample, so its epochs come
  about 20 times more often than in the field, and the gated banks open more
  often than in service. The run also sends two floods of packets of 10,000
  core cycles each. The activity comes from a run without cell delays, so
  glitch power is left out.
* Three gated units, the two ingest ports and the test engine, are proved
  equal to release 1.1 from reset and not register by register, since some
  of their registers load on every cycle in release 1.1 and hold behind a
  gate in release 2.0 (``make prove-gating``). The whole core is not proved
  in one piece within the proof's time budget.
* No bench run depends on a COMMON packet's values, so a mutant that loses
  every COMMON write at the test engine's gate survives the bench. The proof
  against release 1.1 compares those registers, as it does the threshold
  registers whose lost write it is seen to fail on.
