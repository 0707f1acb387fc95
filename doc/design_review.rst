Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row gives the failing case, its severity, the fix now in
:doc:`plan`, and the test or run that covers it. Bench runs are named by
their plusargs (``+test=NAME``).

Every entry names evidence that has passed on the final design, or says open
where none has. The bench runs pass in the bench checks of both levels on the
RTL as it now stands, with the scan inputs of ``corr`` driven from their pads
(the RTL freeze section of :doc:`plan`). The layout entries rest on the
routed layouts of release 1.1, judged by the sign-off command at both levels
and by the project's own checks in ``make signoff`` (run record
``runs/release_1_1``), and for release 2.0 on its layout of run record
``runs/chip_gates_4``, which passes every sign-off check at both levels
under the release bars (run record ``runs/release_2_0_signoff``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the cross-polar loop locked, LHCP was wiped with the RHCP carrier
       plus the loop's offset, so every LHCP prompt came out near 0° against
       RHCP and the common-phase test always passed.
     - high
     - LHCP is wiped with the RHCP carrier alone. The cross-polar loop only
       filters the phase of L·R*.
     - ``xpol``: two satellites with different cross-polar phases report the
       model's phases
   * - R2
     - At 45 dB-Hz with -25 dB leakage the eight-epoch prompt powers give
       -14.7 dB, because noise is equal on both ports, while a spoofer
       through -20 dB leakage gives -13.9 dB. The ratio measured C/N0.
     - high
     - The loop engine keeps a noise power per port and channel from the
       quadrature arms, and the test engine subtracts it before the ratio.
     - ``cn0``: genuine satellites at 38 and 50 dB-Hz pass, a spoofer at the
       same C/N0 raises ``alarm``
   * - R3
     - A disable and a new assignment could land between a slot's state read
       and its write-back, or before a loop update in flight, which then
       restored the old satellite's rates.
     - high
     - Field owners, disable at a frame boundary, results discarded for a
       disabled channel, ASSIGN held while the loop-pending bit is set, clear
       on enable.
     - ``reassign``: a tracking channel reassigned with a dump in flight
       locks to the new signal and reports no old history
   * - R4
     - Nothing wrote the macros before the first frame, so enables read X and
       ``alarm`` and ``irq`` were unknown after reset.
     - high
     - Enables and fresh-epoch counts in flip-flops reset by ``rst_n``, first
       block of a channel does not read its accumulator, judgement after
       eight fresh epochs.
     - the four-state check (``tb/run_xprop.sh``): no control output unknown
       after ``rst_n``, and unknown ones without it; every case run checks
       ``alarm`` and ``irq`` low until the first decision
   * - R5
     - A BIST start during tracking let dumps write history words under test
       and let the test engine read March patterns, the single-antenna
       signature.
     - high
     - BIST taken at a frame boundary, slots stopped, engines drained and
       frozen, ``MEN`` guarded around ``BIST_EN``, channels disabled
       afterwards.
     - ``bist``: BIST with every channel tracking passes and ``alarm`` does
       not rise
   * - R6
     - Metal5 runs east to west, so a ``corr`` band blocking Metal1 to Metal4
       left no vertical layer for the top's 300 crossing nets.
     - high
     - ``corr`` routes on Metal1 to Metal3 with sparse Metal4 stripes, and
       the top crosses on Metal4.
     - the release 1.0 run: the chip's global route without overflow, and
       its routing check (no open, short or rule violation); the
       ``corr-routing`` item of the floorplan check on ``corr``'s final DEF
       (signal nets on Metal1 to Metal3)
   * - R7
     - A soft reset of LHCP flushed a block with no frame for it, so every
       replica fell 28 samples behind and lost lock.
     - medium
     - RHCP is the time reference, slips are taken on LHCP, and every block
       runs a frame with a lost port's samples counted as zero.
     - ``lhcp_reset``: RHCP channels keep lock and LHCP recovers
   * - R8
     - (524,287 + 8) >> 4 = 32,768 is -32,768 in 16 bits.
     - medium
     - Clamp to ±32,767 after rounding.
     - ``tests/test_model.py`` and the ``accum`` unit test of
       ``tests/unit/datapath`` at +524,287, 524,279, 524,280 and -524,287
   * - R9
     - With back-to-back frames at three lanes, or with packed slots, a
       channel's next state read came before its loop update's 112-cycle
       limit.
     - medium
     - Fixed slots (slot index equal to channel number) and a loop-pending
       bit that stalls the state read until the update has landed.
     - ``workload`` reports ``loop_update_cycles`` at most 112 with every
       channel at an epoch in one frame; the assertion in ``sched`` that no
       state read comes with an update pending holds in every run of
       ``tb/run_bench.sh``
   * - R10
     - Assignments were applied in the tail of an arbitrary frame, so a
       channel's first block was uncertain by 28 samples.
     - medium
     - A free-running block counter, latched at 1PPS and reported, and a
       start block in the ASSIGN packet.
     - ``tracking``, case ``handover``: the prompt peak is within the model's
       tolerance from the first epoch
   * - R11
     - The north stack needed 667 µm above a band centred in a 1,480 µm core,
       which left 620 µm.
     - medium
     - The history strips move to the south edge, side by side, and the band
       sits at y 633 to 913 µm.
     - the macros check of the release 1.0 run (every macro inside the die
       and without overlap), and the ``macros`` and ``keep-out`` items of the
       floorplan check on the final DEFs
   * - R12
     - Sizing the core from synthesized cells and macros alone gave exactly
       53%, and hold cells, tree and repair then pushed it over.
     - medium
     - Utilization is measured on the final layout, and the outline is set at
       RTL freeze from the first routed pass with its growth.
     - the ``utilization`` item of the floorplan check on the final routed
       chip, 52.6% (release 1.0)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An elevation write to a tracking channel was held behind a later
       disable in the receive FIFO. With no ready pin the link blocked for
       good and the FIFO overflowed.
     - high
     - ELEVATION is a test-engine register written at once. ASSIGN to an
       enabled channel is rejected and reported. Only an ASSIGN to a disabled
       channel with a loop update in flight waits, at most 112 cycles, which
       the 32-entry FIFO covers.
     - ``config``: ELEVATION while tracking, then BIST_START and
       STATUS_REQUEST are executed; REJECT for ASSIGN to an enabled channel
   * - S2
     - Resetting the RHCP ingest lost an unknown number of reference samples,
       so every code replica was several chips off while the channels stayed
       enabled and were judged on invalid prompts.
     - high
     - An RHCP ingest reset disables every channel at once, clears its
       fresh-epoch count and sends an INGEST report. Zero-filled continuation
       is kept for LHCP resets and lost blocks.
     - ``rhcp_reset``
   * - S3
     - A channel whose satellite is blocked still dumps every epoch. After
       noise subtraction its ratio can reach +8 dB and raise ``alarm`` with
       no spoofer present.
     - high
     - A channel is judged only while its noise-corrected RHCP power exceeds
       the configured multiple of its noise power. Otherwise it is reported
       as not tracking and leaves the common-mode test.
     - ``tracking``, case ``lost_satellite``
   * - S4
     - After an assignment the long-run noise estimate had not settled, so a
       38 dB-Hz satellite with -15 dB leakage measured about -8 dB and could
       cross its threshold.
     - medium
     - The noise average uses an adaptive shift (a running mean that widens
       to 256 epochs), and a channel is judged only after 16 noise epochs as
       well as eight fresh epochs.
     - ``cn0``, ``workload``: no alarm from genuine satellites after
       assignment
   * - S5
     - With no RHCP clock no frame boundary ever came, so BIST start and
       disables never executed.
     - medium
     - While no frame runs, every cycle counts as a frame boundary for BIST
       start, disables and host writes.
     - ``bist``: BIST with both sample clocks stopped

Third review
------------

The floorplan was changed after the chip's global route overflowed at the
ends of the staggered strips (run ``grt_channel_1``): every 64-word strip now
stands flush with the west core edge and faces a corridor or register region
that opens into the free east part. At the same time the LHCP accumulators
were made to keep their early and late sums, and the READ_SUMS packet and
SUMS report were added to read one channel's epoch sums. Both changes were
reviewed as the first two were.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A READ_SUMS sent after a DISABLE of the same channel, but before the
       frame boundary, armed a capture on a channel that then lost its
       enable, and every later READ_SUMS was rejected as in progress.
     - medium
     - A READ_SUMS is rejected while its channel waits for a disable or a
       BIST_START waits for its boundary. A DISABLE of the armed channel, a
       SOFT_RESET of RHCP or a BIST_START cancels the capture when executed.
     - the ``sched`` unit test of ``tests/unit/datapath`` (cancel by each
       packet, rejects), the ``sums_read`` unit test of ``tests/unit/host``,
       and ``sums``
   * - T2
     - Behind a 2.4 µs SUMS report, rejected packets arriving every 120 ns
       waited for the one-entry REJECT queue, and the receive FIFO filled
       while ``clk_core`` ran.
     - medium
     - Packet execution never waits for a report. A reject that finds the
       REJECT report still waiting is only counted in STATUS.
     - the ``sched`` unit test of ``tests/unit/datapath``: a second reject
       behind a held report completes at once and is counted
   * - T3
     - The stack of strips, corridors, register regions and the band needs
       1,616 µm of core height whatever the cell area, while the plan's first
       estimate gave a 1,500 µm core.
     - medium
     - The core is sized from the synthesized cells and is 1,678 µm high,
       which the stack fits with 62 µm to spare. The floorplan section now gives
       the measured figures. A smaller netlist could not shrink the core
       below the stack's height.
     - the ``utilization`` item of the floorplan check on the final routed
       chip, 52.6% (release 1.0)
   * - T4
     - A capture armed on a channel that never reaches another epoch (code
       rate 0, or no RHCP clock) blocks READ_SUMS with no sign of why.
     - low
     - STATUS flag bit 6 shows a READ_SUMS in progress. A DISABLE of the
       channel releases it.
     - ``sums``
   * - T5
     - The outcome of a dump in the same cycle as the READ_SUMS, or as a
       cancelling packet, was not given.
     - low
     - A dump taken in the cycle of the READ_SUMS or before is not captured.
       A dump taken in the cycle of a cancelling packet is captured and
       reported. Rows added to the requests that meet.
     - the ``sums_read`` unit test of ``tests/unit/host``: a dump in the cycle
       of a cancelling DISABLE is captured and reported, and a dump of the
       channel in the cycle of the READ_SUMS or the cycle before it is not
       captured, while the channel's next dump is reported
   * - T6
     - The capture needs all twelve sums of both ports. Placed across the
       band from the accumulators, it would add about 112 nets over
       ``corr``.
     - low
     - The capture takes the dump bus beside the accumulators. The placer
       keeps it south of the band, and the crossing count stays within the
       free Metal4 tracks over ``corr``.
     - the release 1.0 run: the chip's global route without overflow, and
       its routing check
   * - T7
     - The grid's Metal1 rails and Metal5 stripes would cross the
       north-east keep-out.
     - low
     - Rows, and with them the rails, are cut at the keep-out, and its
       Metal5 obstruction cuts the core's Metal5 lines at its edge. Only
       TopMetal1 and TopMetal2 pass over it.
     - ``make check-keep-out`` on the final GDS and DEF, and the ``keep-out``
       item of the floorplan check
   * - T8
     - The SRAMs' fast view is characterized at 1.32 V and -55 °C, not at
       the fast corner's -40 °C.
     - low
     - The macros use that view at the fast corner, as the kit's nearest.
       Noted in the plan.
     - the slack checks of the release 1.0 run (chip hold +0.071 ns,
       ``corr`` hold +0.055 ns, both at the fast corner)

Revision 1.1 review
-------------------

The alarm inhibit of revision 1.1 (:doc:`plan`, Alarm inhibit) was worked
through the same way before its change was made on release 1.0's layout.
Bench runs here are those of the revision's bench, run by the chip's sign-off
bench check on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Gating the ``clk_div4`` pin register's input with the synchronized
       ``spare_e`` would change it in the ``clk_core`` cycle of a
       ``clk_div4`` edge one time in four, so silicon and a zero-delay bench
       could disagree by a ``clk_div4`` cycle.
     - high
     - The engine's alarm is gated where ``u_host_tx`` takes it at the
       hand-over, a ``clk_core`` register. The pin register reads the
       hand-over register alone, and the new path is timed from ``clk_core``
       to ``clk_core``.
     - equiv and rtl of the chip's sign-off run against the patched RTL;
       the slack check in every mode and corner
   * - E2
     - A board built for release 1.0 may tie ``spare_e`` high, since
       release 1.0 only reports it. On revision 1.1 such a board never sees
       the alarm pin rise.
     - high
     - Stated in :doc:`integration` (Package and pads) and :doc:`pads`: a
       board that holds ``spare_e`` high must change before it takes
       revision 1.1.
     - ``cn0``: with ``spare_e`` high from reset the pin stays low while the
       ALARM 1 report arrives, and STATUS shows bits 0 and 3 set
   * - E3
     - ``spare_e`` changing in the cycle in which the engine's alarm rises
       or falls could leave the pin at a level that neither input gives, or
       pulse it.
     - medium
     - Both inputs are registers on ``clk_core`` and the gated value is
       taken once per hand-over, so the pin takes the value of one hand-over
       and holds it for a ``clk_div4`` cycle.
     - ``cn0``: 40 edges of ``spare_e`` at random phases with the alarm high
       and across the alarm's rise and fall, each within 5 to 10 core cycles
   * - E4
     - The pin could pulse high while the inhibit is on, as a report or an
       alarm change passes.
     - high
     - The hand-over register is 0 throughout the inhibit, whatever the
       engine's alarm does.
     - the report monitor's check (and the bench's assertion) that the pin
       is low from the third ``clk_div4`` edge after ``spare_e`` rises, in
       every run
   * - E5
     - ``spare_e`` changing around ``rst_n``, or during a BIST run with the
       alarm frozen, could leave STATUS bit 3 or the pin wrong.
     - medium
     - The synchronizer resets with the core and ``spare_e`` is taken again
       two cycles after the reset ends. BIST freezes the engine's alarm, not
       the inhibit.
     - ``resets`` (both seeds): ``spare_e`` flips near each ``rst_n`` edge
       and each STATUS after release shows the new bit 3; ``cn0``: three
       ``spare_e`` pulses during BIST with the alarm frozen high, and
       ``bist`` with it frozen low
   * - E6
     - In shift mode the chains pass the hand-over register, and in capture
       mode it takes the gated value, so the change must keep the chains and
       be testable.
     - low
     - The change adds no register and rewires no scan connection. The
       spare multiplexer sits in the hand-over register's functional input,
       which capture reaches.
     - ``make scan-sim`` on the final netlists; the frozen check (clock tree
       and placement unchanged)
   * - E7
     - A spare cell far from the hand-over register, or a source at its
       fanout limit, would lengthen or overload the nets of the change.
     - low
     - The change is derived with the library's fanout limit of 8 and takes
       the nearest spare group with a free cell of its type, 50 um from the
       centre of its pins.
     - the electrical and slack checks of the chip's sign-off run; the
       change's report in ``build/chip/reports/eco_metal.txt``

Revision 2.0 review
-------------------

The clock gating of revision 2.0 (:doc:`plan`, Clock gating) was worked
through against the released RTL before any gate was written. The bench is
release 1.1's, unchanged, and runs here are its runs in the chip's sign-off
bench check on the gated RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The test engine's configuration registers (elevation bins,
       thresholds, common-test windows) under its window gate would load
       only while a window is judged. The workload's THRESHOLD, COMMON and
       ASSIGN packets arrive while the engine is idle, so every write would
       be lost and every decision would use the reset thresholds.
     - high
     - Each configuration bank has a gate of its own, opened by its packet's
       write strobe and outside the window gate (``u_gate_elevation``,
       ``u_gate_threshold``, ``u_gate_common_test``).
     - ``workload``, ``config`` and ``cn0``; ``make prove-gating`` on
       ``test_eng``, and its failure on a threshold gate that misses the
       THRESHOLD write (``tests/test_gating_proof.py``)
   * - G2
     - ``host_tx``'s hand-over bank loads on every hand-over, not only with
       a report pending. Under the report builder's gate a ``spare_e`` rise
       with no report queued would leave the alarm pin high, and
       ``bist_status`` would stay high through a second BIST.
     - high
     - The hand-over bank and the pin registers stay on the free clock.
     - ``cn0`` (inhibit latency, no pulse while inhibited) and ``bist``;
       ``make prove-gating`` on ``host_tx``
   * - G3
     - Enables built from "queued or busy" miss cycles in which a gated
       register must change: the loop engine writes its queue in the arrival
       cycle of ``dump_valid``, ``rep_valid`` waits for ``rep_ready`` long
       after the work, and ``port_reset`` clears the block buffer's valid
       bits outside a write. A lost dump would leave a channel's loop-pending
       bit set and the scheduler waiting forever.
     - high
     - Each enable is the OR of arrival-cycle events, held handshakes and
       synchronous clears, or the bank stays ungated. The gated RTL is proved
       equal to release 1.1's unit by unit with gates taken as enables.
     - ``make prove-gating`` (every gated unit), and the proof's failures on
       an enable that misses one load condition; ``lhcp_reset`` and
       ``rhcp_reset``; the four-state reset check
   * - G4
     - A single gate for a unit spread over 1,100 by 1,350 um would need 1.2
       to 1.8 ns of tree below it, which either raises the whole tree or
       skews its registers, and its enable loses the same.
     - high
     - Gates are written by bank and split by region in the layout, each
       copy with its own enable cell. Every gate drives a shallow tree of its
       own and is fed from the branch of the core tree that brings its
       registers to the mean of the ungated ones. Enable slack is read from
       the measured subtree latency.
     - the clock-arrival, clock-slew and flat-timing checks of ``make
       signoff`` (gate latencies and enable slack in
       ``reports/final_clock_gates.txt``), and sign-off's slack (gating
       checks included) and clocks checks
   * - G5
     - The 72 mW target had no shown margin: about 41 mW cannot be gated,
       the idle units alone give about 25 mW at best, and the busy units draw
       more than their share.
     - high
     - Bank gates in the busy units too (the scheduler's tables, the
       accumulator update registers, the block buffer entries), each group
       budgeted from release 1.1's sign-off run before any RTL was written.
     - run records ``power_budget_1_1`` and ``power_budget_2_0`` (power by unit
       and class before and after); sign-off's power goal

24-channel part review
----------------------

The plan of the 24-channel part (:doc:`plan`, The 24-channel part) was
reviewed against the requirements and against what release 2.0 had left.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A first draft of the 24-channel chip's limits set ``cells`` to twice
       the derivative's corrected estimate, 82,000 where the released chip
       has 42,000. Sign-off bars synthesized cells at 1.5 times the setting,
       so a top of twice the planned size would have passed.
     - high
     - ``cells`` is 42,000 for ``chip24`` and 20,000 for ``corr24``, twice
       the plan's four-lane estimates of 21,000 and 10,000, which is the
       setting of the released levels. The die area joins the chip's
       configuration as a goal once the outline is fixed.
     - sign-off's size and goals checks at both levels of the 24-channel
       part (run record ``release_2_0_24``)
   * - D2
     - The derivative reuses revision 2.0's gates and bench, whose chip
       failed sign-off on its mutant score alone, so ``chip24`` would fail
       the same check.
     - high
     - The derivative starts from release 2.0's bench, with the
       ``lhcp_reset`` checks that catch those survivors, placed by the part's
       block size and channel count. Its own survivors are answered in the
       testbench's README.
     - sign-off's mutant check at ``chip24`` and ``corr24``
   * - D3
     - Two parts in one repository double what ``make signoff`` rebuilds and
       could leave the README and the hand-off unclear about which part a
       figure or view belongs to.
     - medium
     - ``make signoff`` builds the 18-channel part as released, ``make
       signoff-24`` builds the derivative in ``build/24``, the README gives a
       column for each part with the run behind each figure, and each part's
       hand-off views sit in a folder of their own with a manifest.
     - the derivative's release run from a clean checkout, and ``make
       signoff`` at head with the 18-channel part's views equal to release
       2.0's

Revision 3.0 review
-------------------

The plan of revision 3.0 (:doc:`plan`, Revision 3.0: area recovery) was
reviewed against the released design, its RTL and its run records before any
RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The receive FIFO's word gates open on ``write_request``, while a word
       loads only on ``write``, which also needs room. Without the hold
       multiplexers, a byte that arrives while the FIFO is full overwrites
       the word at the write pointer, the oldest unread one.
     - high
     - The word gates take ``write`` itself, timed from the synchronized
       read pointer through the fill level on ``clk_hrx`` (20 ns), with no
       exception on that path.
     - the FIFO's and ``host_rx``'s proofs against release 2.0, which fail on
       a word gate on ``write_request``; the bench's full-FIFO check
   * - A2
     - A target at both levels counted the tie cells, which come after
       synthesis, and a shared start-block comparison that saves 100 to 200
       cells for a new hazard.
     - high
     - The shared comparison is not taken. The target is the chip level's own
       ``synth_cells`` at most 35,500, and the ties count as placed area.
     - sign-off's goals at the chip; run record ``area_2_0``
   * - A3
     - The gating proof against release 1.1 pairs registers one to one, so it
       fails a scheduler without ``dump_stamp`` and a loop engine that
       carries the stamp by construction.
     - high
     - ``sched`` and ``loop_eng`` are left out of that proof with their reason
       (``GATING_CHANGED``), and every changed unit is proved against release
       2.0 with its gates (``make prove-recovery``).
     - ``make prove-gating`` and ``make prove-recovery``, each proof seen to
       fail on a planted fault of its unit (``tests/proofs``)
   * - A4
     - The chip's bench caught 26 of 30 mutants against a bar of 25.5, so one
       new survivor in the changed RTL's draw fails the release bars, and the
       testbench is locked.
     - high
     - None within this revision. A miss stays in the testbench's pending list
       with its figure and survivors, each classed as made by a recovery or
       beyond the locked bench, and the revision lands not signed off.
     - sign-off's mutant check at both parts
   * - A5
     - With the block buffers' hold multiplexers removed, a port reset opens
       each entry's gate and loads ``last_sample`` where release 2.0 holds
       the old data, which changes the unit's outputs.
     - medium
     - Each entry's data has a gate of its own on the entry's write alone, and
       its valid bit keeps its gate on ``port_reset`` or the write.
     - ``ingest``'s proof against release 2.0 at three and four lanes, both
       ports, which fails when the data gate also opens on ``port_reset``; the
       bench's ``lhcp_reset`` and ``rhcp_reset`` runs
   * - A6
     - The bench only bounds ``loop_update_cycles``, a miter of ``sched`` alone
       no longer applies once its ports change, and plain k-induction on a
       changed encoding fails spuriously.
     - medium
     - The miter covers ``sched`` with ``loop_eng`` against release 2.0 in
       every cycle, with the invariants that tie the carried stamp to the
       release's array written in the proof.
     - ``tests/proofs/stamp`` at three and four lanes, which fails on a stamp
       taken one cycle late
   * - A7
     - One tie for up to eight SRAM inputs was tried before and split again by
       the tie fanout repair.
     - medium
     - The ties are shared after that repair, eight inputs in a row on one
       macro edge at most, on dont_touch nets. The saving counts as placed
       area.
     - sign-off's electrical, LVS and DRC checks on the tie nets
   * - A8
     - Letting the judgement stretch to within one block contradicts keeping
       every output cycle for cycle.
     - medium
     - The judgement's cycle count and every report cycle stay as in release
       2.0 at each part. The test engine's window banks get gates of their
       own in place of their hold multiplexers.
     - ``test_eng``'s proof against release 2.0 register by register at three
       and four lanes, which fails on a log gate opened one step early
   * - A9
     - Release 2.0-24's layout took 52.3%, so a die merely below 2,499 um
       shows nothing about the recovered area.
     - medium
     - Each part's die is the one at which 53% of its own routed cells and
       SRAMs fill a square core, set from its first routed layout.
     - ``scripts/check_floorplan.py --outline``, the floorplan check and the
       die-area goals of both parts

Revision 3.0 closure findings
-----------------------------

Four faults of the flow came to light while the 24-channel part of revision
3.0 was closed, after its first layout (commit ``97513a9``) had failed two of
the project's own checks. Each is fixed in the flow for both parts, and both
parts were laid out and signed off again (``runs/release_3_0``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The clock tree's SRAM feed search ranked the branches by the strongest
       buffer's delay alone, so a branch that arrives early and that a delay
       cell would serve was never tried; at 24 channels three feeds ended
       0.16 ns from their aims, and one SRAM led by 0.187 ns.
     - high
     - A feed left more than 0.08 ns from its aim searches again over the
       branches whose arrival between its fastest and slowest cell comes
       nearest the aim; the lead ECO ranks its branches the same way and
       runs a second round that sizes every feed on its routed wires and
       moves none.
     - ``make check-clock-arrival`` (SRAM lead) at both parts
   * - F2
     - Placement pulled the buffers of two ``corr24`` inputs 1.2 mm inside,
       so the top's driver met a long band wire across the edge, and the
       band's timing views differed from flat timing by up to 32.8 ps.
     - medium
     - An input whose buffers, or an output whose driver, lie more than
       200 µm inside gets a buffer beside its pin.
     - ``make check-block-arcs`` at both parts
   * - F3
     - The tree builder, held to 150 µm between cells, made the core tree
       38 and 48 levels deep (3.0 and 3.9 ns) on placements that differed
       from the first layout's only by synthesis's pick between two builds.
     - medium
     - The builder picks its own spacing; the trees are 7 and 8 levels deep.
     - the tree stage's log (``CTS-0102``) and sign-off's clock and power
       checks
   * - F4
     - The block-arc and IR sessions did not depend on ``corr``'s corner
       views, and run alone after a change to ``corr`` they read a stale
       typical view.
     - low
     - Each session depends on the view that it reads.
     - ``make -n check-block-arcs`` after a change to ``corr`` lists the views'
       steps

Release 3.1 review
------------------

A review of release 3.0's RTL and grid against the requirements and the plan
found the faults below. Each was mended where it arose, each has a check that
fails on release 3.0, and both parts were laid out and signed off again
(``runs/release_3_1``). Row L6 came to light while the new gains were tested.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - One satellite at 45 dB-Hz, 150 Hz and 1/20 chip a sample, handed over
       exactly, loses its code by over a chip within four epochs: the gains
       suited epochs of 1,023 samples, and the loop gain grows with the
       square of the epoch length.
     - high
     - Gains for the 1 ms epoch of 20,460 samples (:doc:`plan`, Loop
       engine).
     - ``tests/test_field_loops.py``; bench case ``field_code`` in
       ``+test=tracking``
   * - L2
     - A host that sends STATUS_REQUEST or rejected packets back to back holds
       every CHANNEL report back, and the test engine's one request bit per
       channel then merges two judgements.
     - high
     - The kinds that the chip raises rank above every kind that a packet
       makes due (:doc:`interface`, Report link).
     - the floods of ``+test=workload``; ``host_tx`` unit test
   * - L3
     - Two rejects behind a STATUS report send two REJECT reports, and 24
       SOFT_RESET packets back to back overflow the receive FIFO while
       ``clk_core`` runs: the scheduler kept a waiting copy of each report
       and held a reset until its INGEST report had left. A DISABLE left a
       second ALARM report waiting in the test engine the same way.
     - medium
     - REJECT, INGEST and ALARM reports go straight into a free queue entry
       or are not sent, and no packet waits for a report.
     - ``+test=config``; ``sched`` unit test
   * - L4
     - After a SOFT_RESET of RHCP, LHCP sample k pairs with RHCP sample
       k + 3 and ``dropped_samples`` grows by 2, because the LHCP FIFO
       filled while RHCP was held.
     - medium
     - The LHCP read side follows its write side until RHCP shows its first
       sample again (:doc:`plan`, Ingest).
     - ``+test=rhcp_reset``; ``ingest`` unit test
   * - L5
     - The LHCP read pointer stepped two counts in one cycle, so two bits of
       its Gray code crossed at once, against the crossing scheme's reason.
       The core grid had no Metal5 stripes, against the requirements.
     - medium
     - Each crossing pointer steps one count a cycle. Metal5 pairs join the
       core grid (row T7).
     - ``ingest`` and ``host_rx`` unit tests; sign-off's grid and ir checks
       (``runs/chip_grid_m5_1``)
   * - L6
     - With the new cross-polar gain the loop barely moves at one chip a
       sample, so most bench judgements read a ratio of -128, and two
       mutants of the elevation bins survived the bench.
     - medium
     - ``cn0_spoof`` judges spoofed channels in phase with RHCP against
       their own elevation bins. The limit stands in the integration notes.
     - ``+test=cn0``; sign-off's mutant check at both parts
