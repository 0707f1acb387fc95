MACTRA-PSD specification
========================

MACTRA-PSD is a dual-polarization GNSS spoofing discriminator. It correlates
the right-hand (RHCP) and left-hand (LHCP) circular ports of one antenna
against the GPS L1 C/A codes, tracks each channel with a carrier loop, a code
loop and a cross-polar phase loop, and tests the cross-polar power ratio and
phase of every channel for the common signature of a single transmitting
antenna. A genuine constellation arrives from many directions, so its channels
show ratios that follow elevation and phases that differ. A spoofer radiates
all its signals from one antenna, so they share one ratio and one phase.

The chip is built on IHP SG13G2 as a full chip in a QFN-64 package: a 64-pad
ring, nine SRAM macros, one hardened partition (``corr``) and about 31,000
standard cells, clocked at 143.22 MHz. Port and packet details are in
:doc:`interface`. The review of this plan is kept in :doc:`design_review`.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Top module
     - Contents
   * - ``chip``
     - ``dpsd_chip``
     - pad ring, ``dpsd_core`` (instance ``u_core``) with the nine SRAMs and
       every unit below except the array
   * - ``corr``
     - ``dpsd_corr``
     - the correlator array, instance ``u_core/u_corr``, hardened once

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - ``clk_rst``
     - ``u_clk_rst``
     - test clock muxes, ``clk_div4``, reset synchronizers, soft reset stretchers
   * - ``ingest``
     - ``u_ingest_r``, ``u_ingest_l``
     - sample capture, asynchronous FIFO, pairing and slips, block buffer
   * - ``sched``
     - ``u_sched``
     - frames, slots, channel lifecycle, state port arbitration
   * - ``chan_state``
     - ``u_chan_state``
     - ``u_state0`` to ``u_state2``, read registers, masked writes
   * - ``accum``
     - ``u_accum_r``, ``u_accum_l``
     - ``u_acc_*0``, ``u_acc_*1``, one-cycle update, dump, rounding
   * - ``history``
     - ``u_history``
     - ``u_hist_r``, ``u_hist_l``
   * - ``loop_eng``
     - ``u_loop``
     - discriminators and filters of the three loops, noise powers
   * - ``test_eng``
     - ``u_test``
     - per-channel ratio and phase test, common-mode test, ``alarm``
   * - ``host_rx``
     - ``u_host_rx``
     - receive framer, asynchronous FIFO, packet decode
   * - ``sums_read``
     - ``u_sums``
     - capture of one channel's epoch dump for the host (READ_SUMS)
   * - ``host_tx``
     - ``u_host_tx``
     - report queue, transmit serializer, ``irq``
   * - ``bist_ctrl``
     - ``u_bist``
     - March C- on all nine macros through their BIST ports
   * - ``pps_tag``
     - ``u_pps``
     - 1PPS synchronizer and block-counter time tag
   * - ``dpsd_corr``
     - ``u_corr``
     - ``corr_nco``, ``corr_code``, ``corr_lane`` (``LANES`` instances),
       ``corr_sum``

SRAMs, clock gates, synchronizers and clock muxes sit behind the wrappers
``sram_sp64x64``, ``sram_dp256x32``, ``icg``, ``sync2`` and ``clk_mux``.
Constants shared by several units are in the package ``dpsd_pkg``.

Sizing parameter
~~~~~~~~~~~~~~~~

``LANES`` sets the sample lanes (3 to 5). A channel block holds 7·LANES
samples of each port, processed in 7 cycles at LANES samples a cycle. The chip
has 6·LANES channels. A frame processes one block for every channel: its slots
take 42·LANES cycles. At 143.22 MHz and 20.46 Msps one sample lasts exactly 7
core cycles, so one block arrives every 49·LANES cycles and the frame tail
leaves 7·LANES cycles for dump transfers, configuration writes and clears.

.. list-table::
   :header-rows: 1

   * - LANES
     - Channels
     - Block samples
     - Slot cycles
     - Block period (cycles)
   * - 3
     - 18
     - 21
     - 126
     - 147
   * - 4
     - 24
     - 28
     - 168
     - 196
   * - 5
     - 30
     - 35
     - 210
     - 245

Every memory fits five lanes. The design is built with ``LANES`` = 3, the
lane count whose synthesized total comes nearest the 31,000-cell estimate:

.. list-table::
   :header-rows: 1

   * - LANES
     - ``chip`` standard cells
     - ``corr`` cells
     - Total
   * - 3
     - 35,554
     - 6,201
     - 41,755
   * - 4
     - 38,810
     - 7,400
     - 46,210

Both rows are first syntheses of the same RTL, with buffers, at the slow
corner and 6.982 ns (run ``synth-lanes`` in the run records). Five lanes would
add another correlator lane and six channels, so it lies further off. Even at
three lanes the design is about 35% over the estimate, mostly in the loop
engine, the test engine and the scheduler's per-channel registers. No function
is cut or padded to meet it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func, bist
     - shift
   * - ``clk_core``
     - pad ``clk_core``
     - 6.982 ns
     - 50 ns
   * - ``clk_rhcp``
     - pad ``rhcp_clk``
     - 48.875 ns, asynchronous
     - replaced by ``clk_core``
   * - ``clk_lhcp``
     - pad ``lhcp_clk``
     - 48.875 ns, asynchronous
     - replaced by ``clk_core``
   * - ``clk_hrx``
     - pad ``host_rx_clk``
     - 20 ns (at most 50 MHz), asynchronous
     - replaced by ``clk_core``
   * - ``clk_div4``
     - ``clk_core``/4 at the clock mux after the divider
     - 27.928 ns
     - replaced by ``clk_core``
   * - ``clk_htx``
     - pad ``host_tx_clk``, forwarded ``clk_div4``
     - 27.928 ns
     - not defined

Each sample port clocks its capture register and the write side of its FIFO
on its own forwarded clock, and the host receive framer runs on
``host_rx_clk``. Every other register is on ``clk_core`` or on ``clk_div4``,
which is derived from it by a two-bit counter and is timed against it, not
synchronized. The report serializer and the registers behind ``host_tx_d``,
``host_tx_frame``, ``alarm``, ``irq`` and ``bist_status`` are clocked by
``clk_div4``. ``host_tx_clk`` is ``clk_div4`` forwarded with the same
polarity, and the host samples on its rising edge.

Uncertainty is 210 ps for setup and 50 ps for hold on every clock in every
mode. Setup is signed off at slow_1p08V_125C and hold at slow_1p08V_125C and
fast_1p32V_m40C, both with 5% on-chip variation.

The flow repairs at the slow corner up to global route, where the chip's
cells on paths with more than 0.25 ns of setup slack are also made smaller.
Hold repair adds cells only at ends that miss its margin (0.1 ns at the chip,
0.25 ns in shift mode), not at ends that meet it narrowly. The routed chip
then gets three ECO stages, each on the extracted wires, routing only the
nets that it changed: setup to a margin of 0.05 ns and hold to 0.03 ns at the
slow corner, with the capacitance scaled by 1.12 as sign-off reads that
corner (``10_eco_slow``), then hold to 0.06 ns at the fast corner in the
functional and the shift constraints (``10_eco`` and ``10_eco_shift``),
which covers the fast corner's minimum wires. The kit characterizes the
SRAMs' fast view at 1.32 V and -55 °C only, and that view stands for them at
the fast corner.

Clock trees
~~~~~~~~~~~

``clk_core`` has one tree from the output of its pad to every register, SRAM
and block clock pin of the core clock. Each test clock mux drives a tree of
its own for the registers of its domain, and so does each clock gate (see
Clock gates). The mux's ``clk_core`` input, each gate's clock input and
every SRAM clock pin are taken off the leaves of the tree and given a buffer
of their own, tapped from the branch of the tree, and of the cell, that bring
their arrival nearest an aim at the slow corner:

* An SRAM clock pin aims 0.4 ns ahead of the mean arrival at the registers
  that ``clk_core`` alone clocks, the middle of the 0.3 to 0.5 ns lead that
  the SRAM read path needs (see Timing budgets).
* A test clock mux aims at the same mean for the registers behind it, with
  ``test_mode`` set. In shift mode every domain is then clocked by
  ``clk_core`` within the port registers' window of 1.5 ns (3% of the 50 ns
  shift period), where the mux input on a leaf of the core tree put the
  sample domains about 1.5 ns late. Every branch of the core tree is a
  candidate, because a domain whose registers spread far has a deep tree
  behind its mux and needs a branch near the root. The pad's own net is left
  out, since a long feed there would slow its edge.
* A clock gate aims its registers' mean at the mean of the registers of its
  clock that no gate drives, from the branches of the tree that reaches it
  within 800 µm. Where gates drive most of a domain, the mean of all its
  registers would aim the feeds at themselves.

The buffer stands where its branch passes nearest the pin, so that the branch
gains one input only and the long wire, if any, is the buffer's own. The
first search ranks the branches by the strongest buffer's delay; an SRAM
feed that it leaves more than 0.08 ns from its aim searches again over the
branches whose arrival, between the feed's fastest and slowest cell (an
``sg13g2_buf_16`` and an ``sg13g2_dlygate4sd3_1``), comes nearest the aim,
so that an early branch that a delay cell serves is found. After routing,
the lead ECO sizes every SRAM feed again on the routed wires at the slow
corner and, where no cell brings it within 0.08 ns, moves it to another
branch; a second round then sizes every feed again on its new routed wires
and moves none, since a moved feed is timed on its old wire until it is
routed.

The tree builder chooses its own spacing of tree cells. Bounded to 150 µm,
it made the core tree 38 and 48 levels deep on revision 3.0's final
placements, with 3.0 and 3.9 ns of latency; unbounded, the tree is 7 or 8
levels deep with about 1.3 ns.

Every clock path is limited to a transition of 0.35 ns at the slow corner
(``set_max_transition -clock_path`` in every mode's constraints). The SRAMs
accept 0.595 ns at their clock pins at that corner (0.476 ns typical). The
kit's buffers give about 1.54 times their typical output transition at the
slow corner, so the 150 ps that sign-off allows at clock pins at the typical
corner is about 0.23 ns there. The inner nets of the trees carry longer wires
than the leaves, and 0.35 ns keeps their buffers where delay grows slowly with
input transition, 40% below the SRAMs' limit. The leaves of ``corr`` aim at
83.6 ps, the pace of the kit's buffers at the slow corner, and those of the
chip at 0.15 ns, since the gated registers lie in small groups and leaves held
to 83.6 ps drove four of them each with 8-fold inverters. The pads' board
side (the clock input pads' pad pins at 1.0 ns board edges and the forwarded
``host_tx_clk`` into 10 pF) lies outside the trees and is not held to the
limit. A pad, a test clock mux or a clock gate at the root of a tree cannot be
resized, so where the loads on its own net see over 80% of the limit after
the tree is built, an ``sg13g2_buf_16`` beside it (at the core edge for a
pad) drives the net.

Clock gates
~~~~~~~~~~~

Every clock gate is an ``sg13g2_slgcp_1``, written in the RTL through ``icg``
or inferred by synthesis from the enable of a bank of at least eight
registers. The flow finds the gates by their Liberty cell, which is marked as
an integrated clock gate, whatever their instance names. The test enable
(``SCE``) is ``scan_en``, so shift opens every gate. Synthesis ties the test
enable of a gate that it infers, and the scan stage connects it to the scan
enable.

One gate's registers can lie far apart, across the ``corr`` band or over most
of the core, and a single subtree over them would be deep enough to either
delay the whole tree or skew them. Stage ``6_gates``
(``flow/clock_gates.tcl``) therefore parts each gate's sinks into regions
after placement:

* sinks on both sides of the band are parted at its middle, unless one side
  holds no register, as when a scan lockup latch behind the gate's last
  register is placed across the band. That side then stays with the other,
  so that no copy clocks latches alone;
* a region wider or taller than 300 µm (``CLOCK_GATE_SPAN``) is cut across
  its longer side at the widest gap in its middle half, as long as both parts
  keep eight sinks.

The gate keeps its largest region. Each other region gets a copy of the gate
(``NAME_copyN``) with the same clock and test enable, its own clock net
(``NAME_clockN``) and its own enable (``NAME_enableN``). The enable is a copy
of the last logic cell of the gate's enable where every input of that cell
can take one more load within the fanout limit of 8, and a buffer otherwise.
The gate, each copy and each copied enable stand at the mean place of their
region's sinks, or of its registers where the region still spans the band.
The stage lists every gate's regions in ``reports/clock_gates_split.txt``.

At the clock tree each gate and copy drives a tree of its own with at most
eight loads a cell. The builder does not balance such trees against the rest,
so the gate's registers first arrive later than the free ones by the latency
of its subtree. The clock input of the gate is then fed like a mux input (see
Clock trees), so that a small bank is fed from a branch near its registers
and a wide one from a branch nearer the root:

* Gates of at most 16 registers that lie within 150 µm of each other, on the
  same clock, share one feed, six at most. The block buffer's 84 entry gates
  otherwise all wanted the few branches that arrive early enough near them,
  and a branch takes at most two feeds and eight loads.
* The feed is a 4-fold buffer, and takes the next size where its wire brings
  its load near the clock-path limit.
* Six rounds move each feed to the branch that brings its registers' mean
  nearest the mean of the free registers, as it stands in that round.
* Once the branches are chosen, each gate's delay is trimmed alone: a gate
  more than 0.1 ns early gets a delay cell (``sg13g2_dlygate4sd1_1`` to
  ``sd3_1``) in front of its clock input, or a larger one, and a gate more
  than 0.1 ns late loses one. Eight rounds run after the feeds, and three
  after the SRAM and mux feeds. Repair leaves the feeds and delay cells
  alone.

A gate whose subtree is deeper than the path from its tree's root to the free
registers cannot be fed early enough, and its registers stay late by the
difference. The reports below show it as the registers' mean against that of
the free ones.

The gate samples its enable at its own clock input, which is earlier than its
registers by the subtree's latency, so the path from the register that
launches the enable to the gate has that much less than a period. The enable
budget is therefore taken from the measured latency: the clock tree and global
route stages write, for every gate, the arrival at its clock input, its
registers' least, mean and greatest arrival, the subtree's latency, the
registers' mean against the mean of their clock's registers behind no gate and
the worst setup slack at its enable pin at the slow corner
(``reports/cts_clock_gates.txt`` and ``reports/grt_clock_gates.txt``).

Clock gating
~~~~~~~~~~~~

Revision 2.0 gates the clock of every register bank that loads on a minority
of the workload's cycles. Releases 1.0 and 1.1 clocked every register on
every edge and held each value with a recirculating multiplexer, and drew
96.0 mW on the workload at the typical corner, of which 37.0 mW was
sequential and 16.1 mW the clock tree. The banks were chosen from release
1.1's sign-off power by unit, class and bank (run record
``power_budget_1_1``): a bank gets a gate where it has at least eight
registers and its estimated saving exceeds the gate's own cost. Gating adds no
function and changes no port, pad, outline or floorplan region.

Every gate is an instance of ``icg`` (``sg13g2_slgcp_1``) written in the RTL,
named ``u_gate_BANK`` in the unit that holds its registers, with its enable
``BANK_enable`` and its clock ``BANK_clock``. Synthesis infers none.

A register whose gate opens only on edges where it loads has no hold path. Its
last branch loads unconditionally, and the gate alone keeps its value between
loads. That is true of the registers below (1,930 bits). In shift mode the
scan flops take SCD, so their D input does not matter there.

.. list-table:: Gated registers without a hold multiplexer
   :header-rows: 1
   :widths: 40 40 20

   * - Gate (under ``u_core``)
     - Registers
     - Bits
   * - ``u_loop/u_gate_staged``
     - ``staged_*``
     - 155
   * - ``u_loop/u_gate_job``
     - ``job_nr``
     - 32
   * - ``u_loop/u_gate_rotation``
     - ``rotation``
     - 40
   * - ``u_loop/u_gate_noise``
     - ``noise_step``
     - 34
   * - ``u_loop/u_gate_result``
     - ``result_*``
     - 194
   * - ``u_test/u_gate_common_test``
     - ``ratio_window``, ``phase_window``, ``minimum_count``
     - 24
   * - ``u_test/u_gate_report``
     - ``rep_ch``, ``rep_lr``, ``rep_ph``, ``rep_flags``
     - 25
   * - ``u_test``: the window's bank gates (Test engine registers)
     - the window's banks
     - 350
   * - ``u_pps/u_gate_report``
     - ``rep_block``, ``rep_cycle``
     - 32
   * - ``u_ingest_r`` and ``u_ingest_l``: ``u_gate_data``
     - ``block_data`` of the entry
     - 336 a port
   * - ``u_ingest_r`` and ``u_ingest_l``: ``u_gate_block``
     - ``block_valid`` of the entry (the clear stays first)
     - 42 a port
   * - ``u_host_rx/u_fifo``: ``u_gate_word``
     - ``words`` of the entry
     - 288

Every other register behind a gate keeps its own load condition and
multiplexer, because its gate also opens on edges where it holds. Either the
gate serves registers that load on other conditions (the other ``job_*``
registers, ``cross_sum``, the report builder, the BIST run bank), or the
register is written by index or address inside its bank (the loop queue, the
configuration tables, the scheduler's per-channel tables), or its load
condition is narrower than the enable (a pair strobe that repeats the last
sample). The banks of the scheduler and the accumulators keep theirs as well.
Their enables also hold the gate open while ``rst_n`` is low, which no load
condition covers, and the proof against release 1.1 finds a difference at the
edge that releases the reset.

A gate's enable is the OR of every condition under which a register behind
it changes: input events in their arrival cycle (``dump_valid``, a PPS edge,
a write strobe), handshakes still held after the unit's own work ends,
synchronous clears (``port_reset``, channel clears) and the unit's busy
state. Each enable is launched by ungated registers through a few levels of
logic and is known from reset. The enables of the scheduler, the
accumulators and the host receive decode bank also hold their gates open
while the unit is in reset, so that their registers take the reset value in a
simulation whose reset never has a falling edge (a two-state start with
``rst_n`` already low).

Every gate's test enable is ``scan_en``, so shift mode opens every gate and
the chains pass through the gated banks. Capture and BIST run on the
functional enables. The BIST controller's gate is opened by the start
request, so BIST_START is taken exactly as before.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 24 8 36 32

   * - Gate (under ``u_core``)
     - Clock
     - Registers (bits)
     - Enable
   * - ``u_loop/u_gate_queue``
     - core
     - ``queue_*``, both slots (218)
     - ``dump_valid`` in its arrival cycle
   * - ``u_loop/u_gate_staged``
     - core
     - ``staged_*`` (155)
     - state read data arriving (``st_rvalid``)
   * - ``u_loop/u_gate_job``
     - core
     - ``job_*`` but ``job`` (198)
     - job steps 3 and 7
   * - ``u_loop/u_gate_cross``
     - core
     - ``cross_sum``, ``cross_q_high`` (48)
     - job steps 2 to 5
   * - ``u_loop/u_gate_rotation``
     - core
     - ``rotation`` (40)
     - job steps 4 and 6 to 9
   * - ``u_loop/u_gate_noise``
     - core
     - ``noise_step`` (34)
     - job steps 6 and 8
   * - ``u_loop/u_gate_result``
     - core
     - ``result_*`` (194)
     - job step 10
   * - ``u_test/u_gate_elevation``
     - core
     - ``elevation_bin`` (54)
     - an ELEVATION or ASSIGN packet executed
   * - ``u_test/u_gate_threshold``
     - core
     - ``threshold`` (64)
     - a THRESHOLD packet executed
   * - ``u_test/u_gate_common_test``
     - core
     - ``ratio_window``, ``phase_window``, ``minimum_count`` (24)
     - a COMMON packet executed
   * - ``u_test/u_gate_decision``
     - core
     - ``judged``, ``spoofed``, ``common`` (54)
     - a window committed, a channel clear, a clear of all channels
   * - ``u_test/u_gate_report``
     - core
     - ``rep_ch``, ``rep_lr``, ``rep_ph``, ``rep_flags`` (25)
     - a window committed
   * - ``u_test/u_gate_window``
     - core
     - ``hist_ren``, ``spoof_flag``, ``scan_step``, ``match_count`` (12)
     - a window judged, an aborted window returning to idle, sums still
       landing, the CORDIC running, a history word arriving
   * - ``u_test``: ``u_gate_word``, ``u_gate_address``, ``u_gate_noise``,
       ``u_gate_power_r``, ``u_gate_power_l``, ``u_gate_cross_i``,
       ``u_gate_cross_q``, ``u_gate_log_r``, ``u_gate_log_l``,
       ``u_gate_ratio``, ``u_gate_phase``, ``u_gate_cordic``
     - core
     - the window's banks (350, Test engine registers)
     - each bank's own loads
   * - ``u_sched/u_gate_start_block``
     - core
     - ``start_block``, ``start_late`` (450)
     - reset, the upper-word cycle of an assignment
   * - ``u_sched/u_gate_fresh_count``
     - core
     - ``fresh_count`` (72)
     - reset, a dump, an assignment, a packet, the BIST run
   * - ``u_sched/u_gate_write_back``
     - core
     - ``back_*`` (103)
     - reset, a slot result (``sum_valid``)
   * - ``u_sched/u_gate_statistics``
     - core
     - ``sweep_cycles``, ``loop_wait_cycles``, ``loop_update_cycles``,
       ``dropped_samples``, ``lost_blocks`` (80)
     - reset, the end of a sweep, a loop update done, a slot waiting for the
       loop, a slip, a lost block
   * - ``u_sched/u_gate_lifecycle``
     - core
     - ``enable``, ``slot_live`` (36)
     - reset, a packet, the BIST boundary, a start or disable pending, the
       slot-read cycle
   * - ``u_sched/u_gate_sum_flags``
     - core
     - ``acc_fresh``, ``epoch_seen`` (36)
     - reset, a slot result, a start pending
   * - ``u_sched/u_gate_frame``
     - core
     - ``block_count``, ``frame_lost``, ``feed_half``, ``frames_started``
       (27)
     - reset, a frame start
   * - ``u_sched/u_gate_report``
     - core
     - ``reject_type``, ``reject_ch``, ``ingest_ports``, ``rejects`` (26)
     - reset, a packet waiting (``cmd_valid``)
   * - ``u_accum_r`` and ``u_accum_l``: ``u_update/u_gate_block_sums``
     - core
     - ``set_a``, ``set_b`` (156 a port)
     - reset, a slot result
   * - ``u_accum_r`` and ``u_accum_l``: ``u_update/u_gate_dump``
     - core
     - ``dump`` (120 a port)
     - reset, an epoch dump (``dump_load``)
   * - ``u_ingest_r`` and ``u_ingest_l``: ``u_gate_data`` of each block
       buffer entry (42 a port)
     - core
     - ``block_data`` of the entry (8)
     - the entry's write (``pair_strobe`` at its half and index)
   * - ``u_ingest_r`` and ``u_ingest_l``: ``u_gate_block`` of each block
       buffer entry (42 a port)
     - core
     - ``block_valid`` of the entry (1)
     - the entry's write, or the port's reset
   * - ``u_ingest_r`` and ``u_ingest_l``: ``u_gate_fifo`` of each FIFO entry
       (8 a port)
     - port sample clock
     - ``fifo_data`` of the entry (8)
     - a captured sample at the write pointer
   * - ``u_ingest_l/u_gate_last``
     - core
     - ``last_sample`` (8)
     - every pair strobe
   * - ``u_host_rx/u_fifo``: ``u_gate_word`` of each FIFO word (32)
     - host receive clock
     - ``words`` of the entry (9)
     - a write at the write pointer: a byte, a frame end or an owed end
       entry that finds room
   * - ``u_host_rx/u_gate_decode``
     - core
     - ``entry``, ``byte_count``, ``cmd_payload`` above its first byte,
       ``rx_errors`` (246)
     - reset, an entry read from the FIFO or consumed
   * - ``u_host_tx/u_gate_report``
     - core
     - the report builder: ``status_fields``, the BIST, alarm, reject,
       ingest, PPS and channel report registers, ``kind`` (358)
     - a report of any kind taken, a STATUS request or one owed, a grant at
       a hand-over
   * - ``u_sums/u_gate_report``
     - core
     - ``rep_ch``, ``rep_block``, ``rep_epoch``, ``rep_sums`` (277)
     - a READ_SUMS arm, and every dump while armed
   * - ``u_pps/u_gate_report``
     - core
     - ``rep_block``, ``rep_cycle`` (32)
     - the synchronized PPS edge
   * - ``u_bist/u_gate_run``
     - core
     - ``fail``, ``pass``, ``cycles`` and both march sequencers' element,
       second and address (48)
     - the start request, and the controller running

That is 259 gates in the RTL. Release 2.0 had 164. Revision 3.0 adds one
gate for each block buffer entry's data beside its valid bit's (Loads without
hold multiplexers, below) and the twelve bank gates of the test engine's
judgement window, and the scheduler's stamp gate goes with the stamp array
(Update stamp and prompt pairs, below). Synthesis removes the reference
port's valid bits, which nothing reads, with their 42 gates. In the layout of
release 2.0, 5,076 of the top's 6,911 registers stand behind a gate or one of
its copies (run record ``chip_gates_4``). The rest stay on their free clocks:

* synchronizers, reset synchronizers, FIFO pointers and their Gray copies,
  and the ``clk_div4`` divider;
* ``host_tx``'s hand-over bank (``beat_seen``, ``alarm_hold``,
  ``bist_hold``, ``irq_clear``), which carries the alarm inhibit, and every
  pin register;
* every register that feeds an enable: the host command registers
  (``cmd_valid``, ``cmd_type`` and the first payload byte), the engines'
  step and state registers, the test engine's ``snr_multiple``, the
  scheduler's pending flags, slot sequencer and result pipeline;
* banks that load on most cycles: the test engine's rings, the free-running
  counters, ingest's lane registers, the loop engine's multiplier operands
  and pipelines, the test engine's products, and the registers that sample
  an SRAM's output on every cycle (``u_chan_state`` ``rdata``, the
  accumulators' ``word_i`` and ``word_q``, ``u_history``'s read and port
  registers), whose gate could not be shown to keep their function;
* every bank of fewer than eight registers, which keeps its multiplexer.

The gated RTL is proved equal to release 1.1's, unit by unit, with each gate
taken as an enable (``make prove-gating``, :doc:`layout_checks`).

In the layout a gate whose registers spread over more than 300 um, or lie on
both sides of ``corr``, is split into copies by region, each with its own
copy of the enable's last cell or a buffer. Each gate or copy drives a
buffer tree of its own, built as shallow as its registers allow, and its
clock input is fed from the branch of the core tree, and through the cell,
that bring its registers' mean arrival nearest that of the registers of
their clock that no gate drives (Clock trees).

Loads without hold multiplexers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block buffers of both ingest ports and the words of the host receive
FIFO load on every edge of their gated clocks, and each gate opens exactly on
the edges where its registers load, so the gate alone holds their value.
Release 2.0 opened these gates on wider conditions and kept a hold
multiplexer on every bit. Every output of ``ingest`` and ``host_rx`` is the
same in every cycle as in release 2.0, at both parts.

Each block buffer entry has two gates on the core clock (Clock gating,
above). ``u_gate_data`` clocks the entry's data on its write alone, and
``u_gate_block`` its valid bit on the write or the port's reset.

A port reset clears the valid bits and must leave the data. If the data shared
the valid bit's gate, a port reset would load the pair data into every entry,
and ``lane_sample`` would differ from release 2.0 after the reset (``corr``
masks those lanes, so the pins would not show it). A hold multiplexer on the
valid bit, on the free clock in place of its gate, takes more cells (table
below). The reference port writes an entry only on a pair strobe that reads
its FIFO, so its pair data is the FIFO word alone, and its last sample and
valid bits, which nothing reads, are removed by synthesis.

A receive FIFO word's gate ``u_gate_word`` opens on ``write`` at the write
pointer. ``write`` already waits for room (``room`` in ``host_rx``, from the
fill level against the synchronized read pointer), so a byte or end entry that
finds the FIFO full opens no gate. On a full FIFO the word at the write
pointer is the oldest unread one, and must not load. The FIFO has no
``write_request`` input any more.

The word gates' enable runs from the second stage of the read pointer's
synchronizers through the Gray decode, the fill level, ``room`` and the word
decode to the gate, within ``clk_hrx``. The constraints time it as a
clock-gating check at the 20 ns period, and none of their exceptions covers
it, since those of the receive FIFO run between ``clk_hrx`` and ``clk_core``.
On the synthesized chip of commit ``011f497`` (functional mode, slow corner,
ideal clocks) the worst of these paths meets setup by 15.244 ns and hold by
0.554 ns.

The chip level's cells at synthesis are sign-off's ``synth_cells`` after
``make build/chip/synth.v`` and ``make PART=24 build/24/chip/synth.v``, with
``corr``'s released views:

.. list-table::
   :header-rows: 1

   * - RTL
     - 18 channels
     - 24 channels
   * - release 2.0 (``78bf6f8``)
     - 36,906
     - 40,419
   * - block buffers (``9ada4fe``)
     - 35,324
     - 38,018
   * - block buffers with the valid bits held by a multiplexer on the free
       clock (``9ada4fe`` so changed)
     - 36,036
     - 38,194
   * - receive FIFO alone, on release 2.0
     - 36,589
     - 39,413
   * - both (``011f497``)
     - 34,960
     - 37,198
   * - both, with the decode gate of ``host_rx`` held open in reset
       (``9a6d062``)
     - 34,860
     - 37,239

Synthesis is timing-driven and misses the core clock at this stage, so a
change also moves the count in logic that it does not touch. The FIFO is the
same at both parts, and its change alone saves 317 cells at 18 channels and
1,006 at 24. Holding the decode gate open in reset adds one input to its
enable, and the totals moved by -100 and +41.

Each unit is proved equal to release 2.0's RTL with every gate taken as the
enable of its registers and ``scan_en`` held low.
``tests/proofs/ingest/run.py`` proves ``ingest`` at ``REFERENCE`` 1 and 0 and
at three and four lanes, from reset, since register by register it gives no
answer, as in the proof against release 1.1. ``tests/proofs/fifo/run.py``
proves ``host_rx`` register by register, and ``byte_fifo_async`` in a harness
that drives release 2.0's ``write_request`` as ``host_rx`` did, on every write
and on every entry refused for want of room. Each proof fails on a planted
fault of its unit in ``tests/faults``: data gates that a port reset also
opens, and word gates opened by ``write_request``, after which ``host_rx``'s
``cmd_type`` differs once the FIFO has been full.
``tests/proofs/test_ports.py`` runs both proofs and both faults.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Timed
   * - func
     - 0
     - 0
     - functional paths at 6.982 ns, BIST controller idle but timed
   * - shift
     - 1
     - free
     - every register on ``clk_core`` at 50 ns: shift and slow capture
   * - bist
     - 0
     - 0
     - BIST controller to the macros' BIST pins, read data to the comparators

``corr`` has the modes func and shift. With ``test_mode`` high every domain
clock is muxed to ``clk_core``, the reset synchronizers are bypassed (each
domain reset follows ``rst_n`` directly) and the clock gates are opened by
``scan_en``. The three scan chains shift at 20 MHz through the ``clk_core``
pad, their lengths within 2% of each other. Each chain enters ``corr`` at
its start, from its ``scan_in`` pad as the RTL connects it, and the top's
registers follow ``corr``'s ``scan_out`` behind a lockup latch, with a lockup
latch wherever the chain passes between clock domains.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through a ``sync2`` in each
domain (``clk_core``, ``clk_rhcp``, ``clk_lhcp``, ``clk_hrx``). ``clk_div4``
registers use the ``clk_core`` reset. Each ingest domain can also be reset
alone by a SOFT_RESET packet.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 400 ns with ``clk_core``, both sample clocks and ``host_rx_clk``
       running (eight sample periods)
     - every register, enables, fresh-epoch counts, configuration registers
       to their reset values, the receive FIFO, the report queue
   * - SOFT_RESET of RHCP ingest
     - 64 ``clk_core`` cycles (447 ns), generated on chip
     - RHCP capture register, FIFO and block buffer; every channel is
       disabled at once and its fresh-epoch count cleared; an INGEST report
       is sent unless one is still waiting in the report queue
   * - SOFT_RESET of LHCP ingest
     - 64 ``clk_core`` cycles, generated on chip
     - LHCP capture register, FIFO and its half of the block buffer; channels
       keep tracking with LHCP samples counted as zero until pairing resumes.
       A reset of LHCP alone sends no INGEST report. A SOFT_RESET of both
       ports sends one, with both bits set.

The soft reset is held for 64 core cycles, which covers nine sample periods:
two for the write-side synchronizer to see the assertion, two for the release,
and the FIFO's pointer synchronizers in both directions. While an ingest
domain is in reset its FIFO write side accepts no sample, and the core side
reads nothing from it. The receive framer accepts no nibble while
``clk_hrx`` is in reset, and the receive FIFO is read only when the core is out
of reset.

A reset of an RHCP ingest loses an unknown number of reference samples. No
counter in the chip knows how many, so every code replica would be off by that
amount. The chip therefore disables every channel when the RHCP ingest is
reset, and the host must reassign them. An LHCP reset keeps the time
reference, so the channels continue with LHCP counted as zero.

Data flow and number formats
----------------------------

Samples
~~~~~~~

Each port delivers a 4-bit I and a 4-bit Q code on the rising edge of its
forwarded clock at 20.46 Msps. A code ``c`` (0 to 15) stands for the odd level
``2c - 15`` (-15 to +15), so the quantizer has no zero and no bias. A sample
that is counted as zero (a port in reset, a lost block) contributes 0 to every
sum.

Ingest, pairing and blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ingest captures the nibbles in its own domain and writes them into an
8-entry asynchronous FIFO with Gray pointers and ``sync2`` synchronizers. The
core side reads one RHCP sample whenever one is available. RHCP is the time
reference: every RHCP sample read is paired with one LHCP sample.

The LHCP ingest keeps its FIFO occupancy, as seen by the core, near two
entries. For each RHCP sample:

* occupancy 0: the last LHCP sample is repeated, and the repeat counter
  increments;
* occupancy 1 to 4: one LHCP sample is read;
* occupancy 5 or more: two are read and the first is dropped, and the drop
  counter increments.

Sample numbering starts at reset. The capture register of a port loads on
every rising edge of its clock once the domain is out of reset, and writes
the FIFO on the next edge. The domain leaves reset at the second rising edge
after ``rst_n`` (or the soft reset) is released, so sample 0 is the value at
the third rising edge of ``rhcp_clk``, provided ``rst_n`` rises at least 5 ns
away from a rising edge. Block ``b`` holds RHCP samples ``7·LANES·b`` to
``7·LANES·b + 7·LANES - 1`` and is processed in the frame whose block count is
``b``.

The LHCP occupancy is evaluated in the cycle in which the RHCP sample is read.
Pairing starts with the first RHCP sample for which it is at least two, and
that sample is paired with the oldest LHCP sample in the FIFO. Both FIFOs have
the same synchronizer latency, so with the two sample clocks in phase, LHCP
sample ``k`` is paired with RHCP sample ``k + 1`` and RHCP sample 0 with a
zero. After a reset of either port the pairing restarts, and until the LHCP
occupancy first reaches two, LHCP samples are counted as zero. While RHCP is
held in reset, and until its first sample after the reset reaches the core,
the LHCP read side follows its write side, so that the LHCP FIFO neither fills
nor drops samples. The restart then pairs exactly as after ``rst_n``: with the
sample clocks in phase, the first RHCP sample is paired with a zero and LHCP
sample ``k`` with RHCP sample ``k + 1``, and nothing is counted. Dropped and
repeated samples and the samples of lost blocks are counted in
``dropped_samples`` of the STATUS report. Zero-filled samples are not, because
they lose no reference time, and STATUS flag bit 5 shows whether pairing runs.
With the sample clocks at equal nominal rates, no sample is dropped or
repeated.

Every Gray pointer that crosses to the other domain steps at most one count
a cycle, so each of its changes is a one-bit change. The LHCP read count can
advance by two in one cycle, and its Gray pointer follows it one count a
cycle, a cycle or two behind. The LHCP writer thus sees the core's reads about
two sample periods late. The core leaves at most three entries after a read,
and at most three samples are written before the writer sees that read, so
the writer sees at most six of the eight entries in normal operation and never
finds the FIFO full. A soft reset clears the port's write pointer at once,
while the core holds the port's occupancy at zero.

Pairs are written into a double block buffer of 7·LANES pairs. When the write
half is full it is handed to the scheduler as the next block, and the writer
continues in the other half. If the other half is still in use by a frame,
the block is lost: its samples are discarded, the lost-block counter
increments and the scheduler still runs a frame for it with both ports counted
as zero, so that every NCO and code generator advances by exactly one block
for every block of RHCP time.

Frames and slots
~~~~~~~~~~~~~~~~

A frame starts when a block is ready, or a lost block is pending, and the
previous frame has ended. A frame runs one slot of 7 cycles for each channel
in channel order (slot index equal to channel number), idle for a channel that
is not enabled. The slots of a frame therefore always span 42·LANES cycles,
unless a slot waits for a loop update (below). A free-running 24-bit block
counter counts frames, one for every block of RHCP time, including lost
blocks and the blocks that arrive during a BIST run. It is latched at each rising edge of ``pps`` and
reported in the PPS report.

Before channel ``k``'s slot, its lower state words are read from the three
state macros. In slot cycle ``j`` (0 to 6) ``corr`` takes samples ``LANES·j``
to ``LANES·j + LANES - 1`` of both ports. The sums and the updated state leave
``corr`` a fixed number of cycles (``CORR_LATENCY`` in ``dpsd_pkg``) after the
slot's first cycle. The accumulators then add the sums, and the updated
carrier phase, code phase, generator state and epoch count are written back to
the lower words.

The frame tail, after the last slot, carries configuration writes, channel
clears, disables and any dump transfer that the slots leave, and ends when the
next block is ready. While no frame is running (no RHCP samples arrive, or
between frames), every cycle counts as a frame boundary for BIST start,
disables and host writes, so configuration and BIST need only ``clk_core`` and
``host_rx_clk``.

State port arbitration
~~~~~~~~~~~~~~~~~~~~~~

The three state macros are addressed together as one 192-bit word with a bit
mask. Each access takes one cycle. In order of priority:

1. the slot read of the next channel's lower words, at a fixed cycle of each
   slot;
2. the write-back of a channel's lower words from ``corr``, at a fixed cycle;
3. loop engine reads of an upper word and writes of upper and lower words;
4. host assignment writes (two cycles: lower and upper words);
5. test engine reads of an upper word (noise powers).

In a 7-cycle slot the first two take two cycles and the loop engine at most
three, which leaves two for the host and the test engine even when every
channel reaches an epoch in the same frame.

Correlator
~~~~~~~~~~

The carrier of both ports is wiped off with the RHCP carrier NCO alone. The
LHCP wipeoff has no cross-polar correction, so the history keeps the raw
cross-polar phase for the test engine.

Carrier NCO
   32-bit phase ``p`` and 32-bit signed rate ``r``, in units of 2^-32 cycle
   and 2^-32 cycle per sample. Sample ``n`` of the block (0 to 7·LANES - 1)
   uses ``p + n·r`` (modulo 2^32), and the block writes back ``p + 7·LANES·r``.
   The top three bits ``k`` of the phase select the carrier table entry.

Carrier table
   Entry ``k`` is the carrier at angle ``2π(k + 0.5)/8``.

   ===  ===  ===  ===  ===  ===  ===  ===  ===
   k    0    1    2    3    4    5    6    7
   cos  2    1    -1   -2   -2   -1   1    2
   sin  1    2    2    1    -1   -2   -2   -1
   ===  ===  ===  ===  ===  ===  ===  ===  ===

Wipeoff
   With sample ``I + jQ``: ``I' = I·cos + Q·sin`` and ``Q' = Q·cos - I·sin``
   (multiplication by ``e^-jθ``). ``|I'|`` and ``|Q'|`` are at most 45.

Code generator
   G1 and G2 are 10-bit shift registers, stage 1 to 10 in bits 0 to 9. A step
   shifts every stage up by one and puts the feedback into stage 1: G1
   feedback is stage 3 xor stage 10, G2 feedback is stages 2, 3, 6, 8, 9 and
   10 xored. The chip value is G1 stage 10 xor G2 stage 10, and chip 0
   correlates as +1, chip 1 as -1. The PRN of a channel is the G2 state at
   code chip 0 (G1 is then all ones). The stored G1 and G2 are the generator
   state whose output is the chip before the prompt chip of the block's first
   sample.

Code NCO
   Code phase is a 10-bit chip index (0 to 1022) and a 28-bit fraction; the
   rate is a 29-bit unsigned value in units of 2^-28 chip per sample, at most
   2^28 (one chip per sample). Sample ``n`` has phase ``P + n·R``. Its prompt
   chip is ``floor(P_n)``, its early chip is ``floor(P_n + 0.5)`` and its late
   chip ``floor(P_n - 0.5)``, with chip indices taken modulo 1023.

Epoch
   An epoch is the first sample whose prompt chip index wraps from 1022 to 0.
   At most one falls in a block because the rate is at most one chip per
   sample. The sums of samples before it form set A, the sums from it on form
   set B. A block without an epoch puts every sample into set A. When the
   wrap falls exactly on a block boundary (the phase written back reaches
   chip 1023), the epoch belongs to the block that ends there, with an empty
   set B, because the next block starts from a stored chip index of 0 and
   cannot see the wrap. The 8-bit epoch count increments at each epoch.

Correlation
   Each lane multiplies ``I'`` and ``Q'`` by the early, prompt and late chip
   values. ``corr_sum`` adds the lanes and the 7 cycles of the slot into
   twelve sums a port (E, P, L for I and Q, sets A and B). A sum is a 13-bit
   signed value (at most 35·45 = 1,575 in magnitude at five lanes).

Accumulators
~~~~~~~~~~~~

Each port has two 64x64 macros. Word ``ch`` of ``u_acc_*0`` holds the early,
prompt and late I sums and word ``ch`` of ``u_acc_*1`` the Q sums, each a
20-bit two's-complement value (bits 19:0, 39:20 and 59:40; bits 63:60 are 0).
The update is one cycle: the word is read, its registered read data plus the
block's set A sums is saturated to ±(2^19 - 1), and the write-data select
chooses that sum or, at an epoch, the set B sums. The select and the adder
feed ``A_DIN`` of the same macro in the cycle after the read data is
registered.

At an epoch the closing sums (the old word plus set A, saturated) form the
dump, and the word restarts from set B. The first block after an enable does
not read the word: it writes set A (or set B at an epoch) directly, so the
macro is never read before it has been written.

The first epoch after an enable closes a partial epoch. Its dump is discarded:
it goes neither to the loop engine nor to the history, and the fresh-epoch
count does not move. Every later dump is a full epoch.

Rounding
   A 20-bit sum ``x`` becomes ``(x + 8) >> 4`` (arithmetic shift) and is then
   clamped to ±32,767. So +524,287 gives 32,767 (not -32,768), 524,279 gives
   32,767, 524,280 gives 32,767, and -524,287 gives -32,767.

History
~~~~~~~

Each port has one two-port 256x32 macro. At each dump, the rounded prompt
pair ``{Q[15:0], I[15:0]}`` of each port is written through port B to word
``ch·8 + (e mod 8)``, where ``e`` is the epoch count after the epoch. Port A
is read by the test engine. The fresh-epoch count of the channel (a
saturating count to 8 in flip-flops) increments at each history write.

Sums readout
~~~~~~~~~~~~

``sums_read`` holds one capture for the host: the twelve 20-bit closing sums
of both ports, the block count of the closing slot's frame and the epoch
count after the epoch. A READ_SUMS arms it for one channel, and the next
full-epoch dump of that channel is copied into it from the dump bus, in the
cycle that the loop engine takes the dump. ``host_tx`` then sends it as a
SUMS report at the lowest priority, and the capture is free again once the
report has left. The LHCP early and late sums have no other reader, so this
readout is what makes them, and the upper bits of the epoch count, visible
at the pins.

Loop engine
~~~~~~~~~~~

The loop engine takes one dump every 7 cycles, so that all channels can reach
an epoch in one frame. For each dump it reads the channel's upper state word,
computes the three loops and the noise powers, and writes the new rates into
the lower word and the filter state into the upper word. Both writes land
within 112 cycles of the channel's last accumulation. A loop-pending bit per
channel is set at the dump and cleared by the last write. The scheduler waits
before the slot read of a channel whose bit is set, and counts the wait cycles.
Results for a channel that is no longer enabled are discarded, and its
pending bit is still cleared.

Inputs, from the dump: RHCP early, prompt and late (``REI``, ``REQ``, ``RPI``,
``RPQ``, ``RLI``, ``RLQ``, 20-bit) and the rounded prompt pairs of both ports
(``ri``, ``rq``, ``li``, ``lq``, 16-bit), which the accumulators form from the
same dump (see Update stamp and prompt pairs). ``sat20`` clamps to
±(2^19 - 1). A gain ``2^s`` is a left shift for ``s`` ≥ 0 and an arithmetic
right shift by ``-s`` otherwise. The shifts are constants in ``dpsd_pkg``
(``CARR_KP``, ``CARR_KI``, ``CODE_KP``, ``CODE_KI``, ``XPOL_K``).

.. list-table::
   :header-rows: 1

   * - ``CARR_KP``
     - ``CARR_KI``
     - ``CODE_KP``
     - ``CODE_KI``
     - ``XPOL_K``
   * - 1
     - -2
     - -4
     - -9
     - -14

The gains are set for the field signal, whose 1 ms epoch holds ``N`` = 20,460
samples at 1/20 chip a sample. At a given C/N0 the prompt sum ``P`` grows as
the square root of ``N`` (about 12,400 at 45 dB-Hz), the discriminators grow
with ``P``, and a rate step moves the phase by ``N`` times itself over the next
epoch. A carrier phase error ``θ`` (radians) therefore steps the phase advance
of an epoch by ``a·θ`` through the proportional term and ``b·θ`` through the
integral term, with ``a = 2π·N·P·2^CARR_KP / 2^32`` and
``b = 2π·N·P·2^CARR_KI / 2^32``. The code loop has the same form, with the
early minus late slope of ``2P`` per chip, ``a = 2·N·P·2^CODE_KP / 2^28`` and
``b = 2·N·P·2^CODE_KI / 2^28``. Damping ``ζ = a / (2·√b)`` and noise bandwidth
``B_L = √b·(ζ + 1/(4ζ)) / (2·1 ms)`` are the usual continuous approximations.

.. list-table::
   :header-rows: 1

   * - C/N0
     - carrier ``a``, ``b``
     - carrier ``ζ``, ``B_L``
     - code ``a``, ``b``
     - code ``ζ``, ``B_L``
   * - 38 dB-Hz
     - 0.33, 0.041
     - 0.81, 114 Hz
     - 0.053, 0.0016
     - 0.65, 21 Hz
   * - 45 dB-Hz
     - 0.74, 0.093
     - 1.22, 217 Hz
     - 0.118, 0.0037
     - 0.97, 37 Hz
   * - 50 dB-Hz
     - 1.32, 0.165
     - 1.62, 361 Hz
     - 0.210, 0.0066
     - 1.30, 60 Hz

The carrier loop must pull in a Doppler error of 30 Hz (0.19 rad an epoch)
before the phase slips, which takes ``a`` of about 0.3 at 38 dB-Hz. ``a`` grows
fourfold over the range, and the loop becomes unstable where it passes about
1.7 (52.5 dB-Hz), so ``CARR_KP`` = 1 is the only shift that serves both ends.
The hand-over gives the code rate without error, so the code loop needs no
pull-in, and its narrower bandwidth holds the code jitter near 0.06 chip rms at
38 dB-Hz.

In the reference model at the field epoch, with the handed-over Doppler within
30 Hz, code phase within 0.2 chip and carrier phase within 10°, channels from
41 to 50 dB-Hz pass the test engine's tracking test (multiple 1) at every
judgement of 60 runs of 45 epochs, with the code error below 0.2 chip and the
carrier phase error 7° to 8° rms. At 38 dB-Hz, 15 of 1,860 judgements fail, in
6 of 60 runs, each with a Doppler error above 10 Hz and each miss among the
channel's first ten judgements, whose noise power still holds the phase errors
of the pull-in. With the Doppler error within 10 Hz, 3 of 1,860 fail.

The cross-polar step corrects ``g = 2π·127·R·L·2^XPOL_K / 2^16`` of a phase
error per epoch, where ``R`` and ``L`` are the rounded RHCP and LHCP prompt
amplitudes (``R`` is about 775 at 45 dB-Hz). ``g`` is 1.41 with both prompts at
50 dB-Hz, so the loop is stable (``g`` below 2) over the whole range. It
settles within 16 epochs while ``R·L`` exceeds about 2.7·10^5 (for example
RHCP at 45 dB-Hz and LHCP at 38 dB-Hz), and more slowly below.

At the fast code's epochs of 1,023 samples the carrier and code gains are
about 90 times smaller and the cross-polar gain 20 times, so a channel there
keeps nearly its handed-over rates over the few dozen epochs of a case.

Carrier loop (Costas PLL)
   ``ec = sat20(RPI >= 0 ? RPQ : -RPQ)``.
   ``carrier_rate += ((ec - ec_prev)·2^CARR_KP) + (ec·2^CARR_KI)``, modulo
   2^32. ``ec_prev = ec``.

Code loop (noncoherent early minus late)
   ``ed = sat20((|REI| + |REQ|) - (|RLI| + |RLQ|))``.
   ``code_rate += ((ed - ed_prev)·2^CODE_KP) + (ed·2^CODE_KI)``, clamped to
   0 to 2^28. ``ed_prev = ed``.

Cross-polar loop
   ``xi = li·ri + lq·rq`` and ``xq = lq·ri - li·rq`` (``L·R*``). The estimate
   ``φ`` is 16 bits in units of 2^-16 cycle. With ``c`` and ``s`` from the
   16-entry table ``round(127·cos(2π·m/16))``, ``round(127·sin(2π·m/16))`` at
   ``m = φ[15:12]``, ``ex = xq·c - xi·s`` and ``φ += sat16(ex·2^XPOL_K)``,
   modulo 2^16, where ``sat16`` clamps to ±32,767. The loop filters the phase
   of ``L·R*`` and does not steer the wipeoff.

Noise powers
   ``nr = rq²``. ``nl = sat16((lq·c - li·s) >> 7)²``, the LHCP prompt's arm
   in quadrature to the cross-polar estimate, with ``c`` and ``s`` taken from
   the estimate before this dump's update. With the noise count ``n``
   (saturating at 255) and ``t = min(8, floor(log2(n + 1)))``:
   ``NR += (nr - NR) >> t`` and ``NL += (nl - NL) >> t`` (arithmetic shift of
   the difference), then ``n += 1``. ``NR`` and ``NL`` are 32-bit per-arm
   noise powers in squared rounded-prompt units, so ``n = 0`` takes the first
   value and the average then widens to 256 epochs.

The assignment write initializes the upper word with the assigned carrier and
code rates and zero filter state, so a channel starts from the host's rates.
When the last write of a dump lands, the loop engine signals the test engine
with the channel number.

Update stamp and prompt pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler counts cycles in 8 bits and sends the count with every dump as
``dump_stamp``, one cycle after the accumulator write. The loop engine keeps
the stamp with the job, in the dump queue entry, the job word and the result
word, and returns it as ``done_stamp`` with the job's done. At a done that
passes to the test engine, the scheduler forms the update time as the count
minus ``done_stamp`` plus one, and ``loop_update_cycles`` keeps the largest.
Release 2.0 held one stamp per channel in the scheduler and read the done
channel's. Both give the same figure in every cycle, because a channel has one
job in flight at most. Its loop-pending bit is set with the dump and cleared
by the job's done, its next slot read waits for the bit, and the stamp is read
only at that done.

The engine takes ``ri``, ``rq``, ``li`` and ``lq`` from the accumulators'
rounded pairs (``prompt_r`` and ``prompt_l``, ``{Q, I}``), which are the
history's words. They round the accumulators' dump register, which the engine
reads in the cycle of the dump, so the values are those that release 2.0's
engine rounded itself. The raw ``RPI`` and ``RPQ`` still form ``ec``.

Both changes are proved against the RTL of release 2.0 (commit ``78bf6f8``),
the stamp by a miter of the scheduler and the loop engine at three and four
lanes (``tests/proofs/stamp``), the rounding for every 20-bit sum
(``tests/proofs/rounding``).

Test engine
~~~~~~~~~~~

A channel is judged when its loop update has landed, its fresh-epoch count is
8 and its noise count ``n`` has reached ``NOISE_SETTLE`` (16). Requests queue
as one bit per channel and are served in channel order. For a judgement the
test engine reads the channel's upper state word (``NR``, ``NL``) and its
eight history words of each port, and forms, over the eight epochs,

* ``PR = Σ(ri² + rq²)``, ``PL = Σ(li² + lq²)``,
* ``XI = Σ(li·ri + lq·rq)``, ``XQ = Σ(lq·ri - li·rq)``,
* ``SR = PR - 16·NR`` and ``SL = PL - 16·NL`` (signal powers over 8 epochs,
  two arms each).

Tracking check
   The channel is judged only if ``SR > M·16·NR``, with ``M`` the SNR
   multiple of the COMMON packet (reset value 2). Otherwise it is reported as
   not tracking (with ``lr`` and ``ph`` sent as 0), its previous decision is withdrawn and it takes no part in
   the common-mode test. This keeps a channel that has lost its satellite, or
   whose RHCP is zero, from being judged on noise.

Ratio
   ``lr = L2(max(SL, 1)) - L2(SR)``, clamped to -128 to 127, in units of 1/16
   octave (0.188 dB). ``L2(x) = 16·b + f``, with ``b`` the position of the
   leading one of ``x`` and ``f`` the four bits below it (zeros fill in below
   bit 0 when ``b`` is less than 4).

Phase
   ``ph`` is the angle of ``XI + jXQ`` in units of 1/256 cycle, by a 12-step
   CORDIC. Let ``k = max(0, bits(max(|XI|, |XQ|)) - 15)`` and ``x = XI >> k``,
   ``y = XQ >> k``. If ``x < 0``, then ``x, y = -x, -y`` and ``z = 32768``,
   else ``z = 0``. For ``i`` = 0 to 11: if ``y > 0`` then ``x, y = x + (y >>
   i), y - (x >> i)`` and ``z += a_i``, else ``x, y = x - (y >> i), y + (x >>
   i)`` and ``z -= a_i``, with ``a`` = 8192, 4836, 2555, 1297, 651, 326, 163,
   81, 41, 20, 10, 5 (units 2^-16 cycle). ``ph = ((z + 128) >> 8) mod 256``.

Channel test
   The elevation bin is ``floor(elevation/12)`` (0 to 7 for 0 to 90 degrees).
   The channel is flagged as spoofed if ``lr > T[bin]``, with ``T`` the eight
   thresholds of the THRESHOLD packets (reset value 0).

Common-mode test
   Each judged channel keeps ``lr``, ``ph`` and its flags until its next
   judgement, a failed tracking check, or a disable. After judging channel
   ``c``, the engine counts the judged channels ``j`` (``c`` included) with
   ``|lr_j - lr_c| ≤ WR`` and ``|ph_j - ph_c| ≤ WP`` (phase difference taken
   modulo 256 as a signed value). If the count is at least ``MC``, channel
   ``c`` is flagged as common. Elevation plays no part. Reset values: ``WR`` =
   8 (1.5 dB), ``WP`` = 8 (11 degrees), ``MC`` = 4.

Alarm
   ``alarm`` is high while any judged channel is flagged as spoofed or
   common. It is low until the first decision. Every change of ``alarm``
   sends an ALARM report and raises ``irq``. Each judgement sends a CHANNEL
   report, and each failed tracking check a CHANNEL report with the
   not-tracking flag.

Alarm inhibit (revision 1.1)
   While ``spare_e``, synchronized to ``clk_core``, is high, the ``alarm``
   pin is held low. A site in maintenance can so keep station equipment from
   acting on the alarm while the antenna is serviced. The inhibit acts on the
   pin alone. The test engine and its judgements, the ALARM report, STATUS
   flag bit 0 and ``irq`` behave as in release 1.0, and STATUS flag bit 3
   shows ``spare_e`` as before. When ``spare_e`` falls, the pin follows the
   test engine's alarm again.

   The engine's alarm is gated where ``u_host_tx`` takes it at the hand-over
   into ``clk_div4`` (the ``clk_core`` cycle after each ``clk_div4`` edge).
   The pin register on ``clk_div4`` still reads that hand-over register
   alone, and the new path runs from ``clk_core`` to ``clk_core``. A
   ``spare_e`` edge at the pin therefore reaches ``alarm`` at the second or
   third rising edge of ``clk_div4`` after it, which is 5 to 9 ``clk_core``
   cycles, or 10 where the synchronizer resolves an edge late. The pin never
   rises while the inhibit is on, and a change of the engine's alarm while it
   is on is not seen at the pin.

Test engine registers
~~~~~~~~~~~~~~~~~~~~~

In revision 3.0 each register bank of the test engine's window has a clock
gate of its own that opens only on the cycles where the bank loads, so the
bank needs no hold multiplexer. In release 2.0 the window's registers stood
behind ``u_gate_window``, which is open for the whole judgement, and every
register held its value through a multiplexer. The unit's outputs are those of
release 2.0 in every cycle at both parts. A judgement takes the same number of
cycles, and every report leaves in the same cycle.

.. list-table:: Banks of the test engine on gates of their own
   :header-rows: 1
   :widths: 30 40 30

   * - Gate (under ``u_core/u_test``)
     - Registers (bits)
     - Opened by
   * - ``u_gate_word``
     - ``word_ri``, ``word_rq``, ``word_li``, ``word_lq`` (64)
     - a history word arriving
   * - ``u_gate_address``
     - ``hist_addr`` (8)
     - the start of the window's sums, and each later history read
   * - ``u_gate_noise``
     - ``noise_r`` (32)
     - the start of the sums
   * - ``u_gate_power_r``
     - ``power_r`` (42)
     - the start of the sums, an RHCP square landing, a step of the tracking
       check where the SNR multiple has a bit, ``ABS_Q``
   * - ``u_gate_power_l``
     - ``power_l`` (38)
     - the start of the sums, an LHCP square landing, ``ABS_I``
   * - ``u_gate_cross_i``, ``u_gate_cross_q``
     - ``cross_i``, ``cross_q`` (36 each)
     - the start of the sums, a product of its own sum landing, each scaling
       step
   * - ``u_gate_log_r``, ``u_gate_log_l``
     - ``log_sr``, ``log_sl`` (10 each)
     - the first and the second step of the tracking check
   * - ``u_gate_ratio``
     - ``ratio``, ``tracking`` (9)
     - ``ABS_I``
   * - ``u_gate_phase``
     - ``phase`` (8)
     - ``ROTATE``
   * - ``u_gate_cordic``
     - ``cordic_x``, ``cordic_y``, ``cordic_z``, ``cordic_step`` (57)
     - the CORDIC's start, and the CORDIC running

Every enable is launched by ungated registers, so ``tick``, ``tick_track``
and ``scale``, which the address, logarithm and cross-sum gates decode, move
from the window gate to the free clock with their multiplexers, and so does
``snr_multiple``, which the gate of ``power_r`` decodes. ``u_gate_window``
keeps ``hist_ren``, ``spoof_flag``, ``scan_step`` and ``match_count``. These
load only in a window and in the idle cycle after an abort, but the gate keeps
release 2.0's enable, so that every register of the unit keeps the release's
next value in every state.

``tests/proofs/test_eng/prove.py`` proves the unit equal to ``test_eng`` of
release 2.0 (``rtl/`` of commit ``78bf6f8``) at three and at four lanes. It
pairs every register with the release's (1,022 at three lanes, 1,160 at four)
and shows that each takes the same next value and every output the same value,
with clock gates taken as enables and ``scan_en`` held at 0, so the outputs
are equal in every cycle from reset. The four-lane golden is the release's RTL
with ``LANES`` set to 4 in its package. ``tests/proofs/test_test_eng.py`` runs
the proof at both lane counts and sees it fail on
``tests/faults/test_eng_log_gate_early.patch``, which opens the gate of
``log_sl`` one step early. With the window gate's enable narrowed to the
window and the idle cycle after an abort, the registers no longer pair, and
the proof from reset found no answer within 600 s.

.. list-table:: Cells of the chip level at synthesis (sign-off's ``synth_cells``)
   :header-rows: 1

   * - Part
     - Release 2.0
     - Commit ``3ef990a``
   * - 18 channels
     - 36,906
     - 36,137
   * - 24 channels
     - 40,419
     - 38,868

The synthesis of the whole chip also moves with the logic of the other units,
so these figures show the test engine's share only roughly.

Sharing registers between the window's banks was tried as well, with the
CORDIC's x and y in the low bits of the cross sums and its angle in
``power_r``. Those registers no longer pair with the release's, and the proof
found no answer within 600 s, so the banks stay apart.

Channel lifecycle and field owners
----------------------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Written by
   * - enable, fresh-epoch count, start pending
     - flip-flops, reset by ``rst_n``, set by the host, cleared at reassignment
   * - carrier and code phase, G1 and G2 state, chip and epoch counts
     - ``corr`` while enabled, the host while disabled
   * - carrier and code rate, loop-filter state, cross-polar estimate, noise
     - the loop engine while enabled, the host while disabled
   * - PRN
     - the host
   * - elevation
     - the host, at any time (a register in the test engine)

An ASSIGN packet names the block number at which the channel starts. It is
accepted only for a channel that is disabled with no disable pending; one for
an enabled channel is rejected with a REJECT report, because its fields belong
to ``corr`` and the loop engine. If the channel's loop-pending bit is still set
the write is held until it clears, which takes at most 112 cycles. The
assignment writes the lower and upper state words, clears the fresh-epoch and
noise state, and arms the channel. The scheduler enables it at the frame whose
block number equals the start block, so the host can hand over code and
carrier phase to a fraction of a sample. A start block that lies in the past
(less than half the counter's range behind it), or equals the frame running
when the ASSIGN is executed, starts the channel at the next frame boundary
instead. Its first block does not read its accumulator words.

A DISABLE takes effect at the next frame boundary. The correlator and the
loop engine discard results for a channel that is not enabled, and a disable
clears the channel's decision in the test engine and drops the channel's
judgement, waiting or in progress, without a report when the disable takes
effect. ELEVATION, THRESHOLD and COMMON packets apply at once, whatever the
channels are doing.

Receive packets are executed in order. Only an ASSIGN can wait (for a
loop-pending bit, at most 112 cycles), so the 32-entry receive FIFO covers any
wait at the highest host clock rate.

BIST
----

``bist_ctrl`` runs March C- on all nine macros in parallel: ⇕(w0), ⇑(r0, w1),
⇑(r1, w0), ⇓(r0, w1), ⇓(r1, w0), ⇕(r0), with all-zero and all-one words. The
history macros are tested through port A, alongside the 64-word macros, and
then through port B. A 64-word macro takes 640 operations and a 256-word port
2,560, so with three cycles to start and three to drain the read pipeline a
run takes exactly 5,126 cycles, within the 10,000 allowed. Read data is compared after the functional
read register, so no gate sits between a read port and its first register.

A BIST_START packet is taken at a frame boundary. There every channel is
disabled, pending starts included, so the STATUS enable mask reads 0 during
the run, and the test engine and ``alarm`` are frozen. The loop engine
finishes its updates, and the test engine drops the judgement in progress and
every waiting request without a CHANNEL report. The run starts once both
engines are idle. The functional ``MEN`` of every macro is held low from one
cycle before ``BIST_EN`` changes to one cycle after, and ``BIST_EN`` covers
both ports of each history macro for the whole run. When the run ends, the
decisions and fresh-epoch counts are cleared, because the macros hold test
patterns, and ``alarm`` follows the cleared decisions.
``bist_status`` is high only after a passing run, and a BIST report gives the
result, the failing macros and the cycle count.

Loop update window
------------------

A channel's last accumulation (its accumulator write) comes
``CORR_LATENCY`` + 2 cycles after its slot starts. Its next slot read comes one
frame later, at least 49·LANES cycles on (147 at three lanes). The loop engine needs one
state read, the filter pipeline (with two-stage multipliers) and two writes,
each waiting at most one slot for the port. The 112-cycle bound is therefore
met with every channel at an epoch in one frame, at any lane count, and the
loop-pending bit covers back-to-back frames and stalls.

Throughput figures
------------------

The chip counts what the throughput goals need and reports it in the STATUS
packet:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``sweep_cycles``
     - worst cycles from the first to the last lane cycle of a frame, idle
       slots included, so 42·LANES once a frame has run, more where a slot
       waited for a loop update, and 0 before
   * - ``loop_update_cycles``
     - worst cycles from a channel's last accumulation to its last state write
   * - ``dropped_samples``
     - samples dropped or repeated by the pairing, and samples of lost blocks
   * - ``bist_cycles``
     - cycles of the last March C- run, or, while a run lasts, its cycles so
       far

Verification
------------

The reference model reads ``LANES`` and the loop constants from ``dpsd_pkg``
and generates the cases that the testbench plays, one set for each part, so
that every expected report is made at the part's own channel count and block
size. The testbench drives the chip at its pins only. It is built for a part
by the defines that build the RTL (``DPSD_LANES`` and ``DPSD_PART24``), never
by a parameter override, and plays that part's cases.
Both parts run the same twelve runs. The workload run enables every channel
at the fast code, brings every channel to an epoch in one frame at least
once, and reports the throughput figures above, which sign-off holds to the
part's limits. The correlator array is tested where it stands in the chip.
The build of each part's bench is given in Testbench, section Parts.

Floorplan
---------

The core is square. Its side is derived from the area at 53% utilization,
where utilization counts the standard cells of both levels with scan, clock
tree, repair and hold buffers but without fill, decap or taps, plus the SRAMs,
over the whole core including the keep-out:

   side = sqrt((cells + hold buffers + macros) / 0.53)

The first estimate, with 620,000 µm² of cells, 21,000 µm² of hold buffers and
546,000 µm² of macros, gave 1,500 µm. The outline was set at RTL freeze from
the synthesized netlist of that commit: 722,062 µm² of cells of both levels,
with allowances measured on the first routed pass for scan (113,582 µm²),
repair (8.3% of the cells), the clock tree (3.2 µm² a flop) and hold buffers
(21,000 µm²), gives a side of 1,675.3 µm. Around it lie 60 µm of margin, the
180 µm pads and the outer 140 µm of bond pads and seal ring.

.. list-table::
   :header-rows: 1

   * - Outline, fixed at RTL freeze
     - Size (µm)
   * - core
     - 1,675.68 × 1,678.32 (444 rows of 3.78 µm, 3,491 sites of 0.48 µm)
   * - die
     - 2,439 × 2,439
   * - core origin
     - (381.60, 381.78)

Revision 3.0 sets a smaller outline from its first routed layout (Revision
3.0: area recovery): core 1,659.84 × 1,663.20 µm, die 2,424 × 2,424 µm.

* ``corr`` is a horizontal band across the core (about 1,300 × 240 µm), RHCP
  entering at its west end and LHCP at its east end. State enters at its north
  edge and the sums leave at its south edge, RHCP in the west half and LHCP in
  the east half.
* The strips lie horizontal with their pin edges toward the band: the state
  strips north of it, the accumulator and history strips south of it. Every
  64-word strip stands flush with the west core edge, so that the east part
  of the core, 891 µm wide, is free of macros from the south stack to the
  north stack. It holds most of the logic, and every wire that passes a
  stack runs through it.
* The strip next to the band faces a register region between it and the
  band. Each other strip faces a corridor between its pin edge and the back
  of its neighbour, which opens into the east part at the strips' east end.
  A corridor carries only its own strip's wires, about 160 (accumulators) to
  180 (state) signal nets. At 83 µm it has about 198 tracks on Metal3 and 198
  on Metal5, of which the global route keeps back part for pin access. Each
  pin edge keeps one cell row free. The next 19 µm of a corridor take the
  strip's tie cells, hold buffers and read registers, and the rest is kept
  free of logic in global placement, so that only repair buffers land there.
* ``u_hist_r`` stands flush with the west edge under the last accumulator
  strip, facing its corridor, and ``u_hist_l`` flush with the east edge,
  facing the east part. The south pads' signals pass between them.
* The band stands 40 µm in from the west edge, for the wires to its RHCP
  sample pins, and leaves 326 µm at its east end, which joins the east part
  south and north of it. It stands on the row grid, which is also the top's
  Metal3 and Metal5 track grid, so that the top's wires meet its side pins on
  their own tracks.

.. list-table::
   :header-rows: 1

   * - Item (from the south edge of the 1,678 µm core)
     - Height (µm)
     - y (µm)
   * - ``u_hist_r`` (west) and ``u_hist_l`` (east), with the corridor
     - 137 + 83
     - 0 to 220
   * - ``u_acc_l1``, ``u_acc_l0``, ``u_acc_r1`` (west), each with its corridor
     - 3 × (64 + 83)
     - 220 to 663
   * - ``u_acc_r0`` (west) and the register region
     - 64 + 135
     - 663 to 862
   * - ``corr`` band with halos of 23 µm
     - 276
     - 862 to 1,138
   * - register region and ``u_state0`` (west)
     - 121 + 64
     - 1,138 to 1,323
   * - ``u_state1``, ``u_state2`` (west), each with its corridor
     - 2 × (83 + 64)
     - 1,323 to 1,618
   * - free to the north edge
     - 60
     - 1,618 to 1,678

* The north-east keep-out is 1/5 of the core width by 1/5 of its height in the
  corner, with no cells and no routing below TopMetal1. It holds the next
  revision's process monitor and temperature sensor.
* The ingest logic sits at each end of the band near its port's pads, the test
  engine and host link in the south bays, and BIST pipeline registers in each
  stack.
* About 300 top-level nets cross the band (the 160-bit dump, host
  configuration to the state logic, BIST and test control) on Metal4 over
  ``corr``, which routes on Metal1 to Metal3.
* Grid: Metal1 rails, Metal5 horizontal stripes, TopMetal1 and TopMetal2
  stripes and the ring. Metal5 straps cross each SRAM's Metal4 supply pins.
  ``corr`` has Metal1 rails, sparse Metal4 stripes and Metal5 supply pins,
  crossed by the top's TopMetal1 stripes. Static IR drop is shared 2% to
  ``chip`` and 1% to ``corr``.

Core grid
~~~~~~~~~

The Metal1 rails of the rows are joined to the TopMetal1 straps above them by
stacks of vias. The straps stand in VDD and VSS pairs, 3 µm wide, at a pitch of
75.6 µm, and join the TopMetal2 pairs and the ring. Metal5 lines run across the
core in VDD and VSS pairs at the same pitch of 75.6 µm (20 rows), with the two
lines of a pair one row apart. Each line is 0.8 µm wide and joins every
TopMetal1 strap of its net that crosses it.

A line reaches the rails only through the straps, so it carries at most the
current of the cells in its 75.6 µm band between two straps of its net, half of
it to each strap. At the IR check's current density (0.22 W over the
18-channel core and 0.26 W over the 24-channel core, at 1.2 V) that is about
0.2 mA, where the kit allows 2 mA per µm of Metal5 width, so the current sets
no width. The width is set by the vias and the tracks instead. One row of
TopVia1 cuts needs 0.62 µm of Metal5, and a line of up to 0.9 µm centred on a
Metal5 track blocks only that track and its two neighbours, because the next
track keeps its spacing for a wire and a Via4 pad. A pair thus takes 6 of the
180 Metal5 tracks of a pitch (3.3%). The global route counts the lines as
blockage, so the Metal5 layer adjustment stays at 0.05.

Each line lies on the fourth Metal5 track above a rail, between two rails.
With the lines centred on rails, pdngen could not join the rails around each
pair to the straps. The first pair stands three rows and four tracks (13.02
µm) above the core's south edge, which keeps every pair at least 24 µm from
each SRAM pin edge on the side of its wires. Lines end where they would meet
an SRAM's own Metal5 straps or the band's obstructions, and at the keep-out,
whose Metal5 obstruction cuts them. Over the band, two pairs pass between its
Metal5 pins, at least 2.1 µm from them, and join the TopMetal1 straps there as
its pins do.

Spare cells
-----------

The chip carries groups of spare logic cells, so that a late logic fix can be
made in the metal layers alone. The flow places them in the stage
``5_spares`` (``flow/spare_cells.tcl``), after the scan chains are stitched
and before placement. ``corr`` takes none, because its layout is signed off
at its own level.

Each group is a row of four gates beside one ``sg13g2_tielo`` that ties all
their inputs. A tie drives at most eight inputs, the kit's fanout limit, which
sets the size of a group. The two kinds alternate within a region.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells (``sg13g2_``)
     - Tied inputs
     - Area with the tie (µm²)
   * - A
     - ``inv_2``, ``nand2_2``, ``nor2_2``, ``a21oi_1``
     - 8
     - 45.36
   * - B
     - ``inv_1``, ``inv_2``, ``o21ai_1``, ``mux2_1``
     - 8
     - 47.17

The outputs are left unconnected. Every spare cell and tie is placed firm and
marked dont_touch, and so is each tie net, so that placement, repair, the
clock tree and the hold ECO neither move, resize nor remove them, and tie
repair leaves each group on its own tie. An instance is named
``spare_REGION_N_CELL``, where REGION is the module and N counts the groups of
that region (``spare_loop_3_nand2_2``, with its tie ``spare_loop_3_tielo``
and the net ``spare_loop_3_tie``).

No spare flip-flops are placed. A spare register needs a driven clock pin.
Placed on a clock net under dont_touch, it stops the clock tree builder, and
with its clock pin tied it is an unclocked register, which the sign-off clock
and structure checks reject. A fix that needs a new register therefore needs
a base-layer change.

Placement of the groups
~~~~~~~~~~~~~~~~~~~~~~~

The stage reads the globally placed and stitched database. The number of
groups is 1% of the area of the level's standard cells divided by the mean
area of a group, rounded. Synthesis flattens the netlist, and only registers
and kept cells carry their module's name (``u_core/u_loop/...``). Each of them
belongs to its module's region, and every other standard cell joins the
region of the nearest named cell. The groups are shared among the regions in
proportion to their cell counts, by largest remainder.

A region's cells are cut into as many parts of equal count as the region has
groups, each cut across the longer side. A group is placed at the cell
nearest its part's centroid that lies at least 10 µm in x and 5 µm in y from
every macro, halo and placement blockage, because the global placement also
leaves cells over macros. The detailed placer then legalizes the groups, and
the other cells go back to their global places, since the placement stage
places them again around the spares. The stage writes each group's cells
and place to ``reports/spare_cells.txt`` of the level's build folder.

The table gives the regions of the chip, the mean place of their groups and
the span of the groups' places, from the core origin.

.. list-table::
   :header-rows: 1

   * - Region (``u_core/``)
     - Cells
     - Groups
     - Mean place x, y (µm)
     - Span x (µm)
     - Span y (µm)
   * - ``u_loop``
     - 7,906
     - 33
     - 810, 738
     - 23 to 1,161
     - 37 to 1,402
   * - ``u_test``
     - 6,659
     - 27
     - 1,353, 1,056
     - 1,070 to 1,551
     - 181 to 1,325
   * - ``u_sched``
     - 6,566
     - 27
     - 1,317, 732
     - 444 to 1,646
     - 433 to 1,216
   * - ``u_accum_r``
     - 2,763
     - 11
     - 524, 761
     - 222 to 817
     - 636 to 808
   * - ``u_host_rx``
     - 2,688
     - 11
     - 1,129, 606
     - 234 to 1,508
     - 231 to 1,332
   * - ``u_ingest_l``
     - 2,310
     - 10
     - 1,099, 1,536
     - 884 to 1,297
     - 1,425 to 1,625
   * - ``u_accum_l``
     - 2,066
     - 9
     - 751, 536
     - 461 to 902
     - 302 to 835
   * - ``u_host_tx``
     - 2,002
     - 8
     - 1,165, 584
     - 1,031 to 1,299
     - 498 to 662
   * - ``u_ingest_r``
     - 1,919
     - 8
     - 875, 1,572
     - 356 to 1,186
     - 1,422 to 1,643
   * - ``u_sums``
     - 1,357
     - 6
     - 990, 575
     - 883 to 1,188
     - 445 to 690
   * - ``u_chan_state``
     - 488
     - 2
     - 332, 1,196
     - 141 to 522
     - 1,143 to 1,248
   * - ``u_history``
     - 433
     - 2
     - 881, 150
     - 556 to 1,206
     - 149 to 151
   * - ``u_bist``
     - 361
     - 1
     - 750, 442
     -
     -
   * - ``u_clk_rst``
     - 335
     - 1
     - 1,361, 1,032
     -
     -
   * - ``u_pps``
     - 147
     - 1
     - 1,262, 498
     -
     -
   * - ``u_spare_e_sync``, ``u_spare_n_sync``
     - 2 each
     - 0
     -
     -
     -

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The figures are from the stage of commit ``9fbb14f``, run with placement and
the clock tree on the stitched database of the layout of run
``signoff_chip_2`` (``make build/chip/7_cts.odb``). The figures without
spares are that layout's own.

The chip has 157 groups (83 of kind A, 74 of kind B): 628 spare cells and 157
ties, of which 157 ``inv_2``, 74 ``inv_1``, 83 each of ``nand2_2``,
``nor2_2`` and ``a21oi_1``, and 74 each of ``o21ai_1`` and ``mux2_1``. They
take 7,255.8 µm², which is 1.00% of the 725,524 µm² of standard cells at the
stage's input and 0.26% of the core. Legalization moved no spare cell more
than 12.6 µm. Every spare cell kept its place, master and tie through
placement and the clock tree.

.. list-table::
   :header-rows: 1

   * - Utilization
     - Without spares
     - With spares
   * - design area at the clock tree, ``corr`` counted as a block
     - 1,637,919 µm², 58.2%
     - 1,645,012 µm², 58.5%
   * - both levels' cells and the SRAMs at the clock tree, as in the floorplan
     - 51.8%
     - 52.1%
   * - the same on the final layout
     - 52.2% (``signoff_chip_2``)
     - 52.6% (``signoff_chip_3``)

The routed chip with spares stays 0.4 points under the limit of 53%; the
spares and the changes made with them (feeds, ECOs) together add 0.4 points.

At the clock tree the worst setup slack went from +0.477 to +0.595 ns and
the worst hold slack from +0.096 to +0.106 ns (slow corner). The spare cells
need no entry in the sign-off configuration. On the placed chip with spares,
the sign-off command's early checks passed as they did without them (sdc,
constrained and exceptions, 74,230 timed endpoints both times) and its
structure check passed. Its equiv and rtl checks found only the items on
``corr``'s scan inputs and the undecided registers that are already open, and
none of their points names a spare cell.

Using a spare in a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change is made on the routed chip before fill (``10_eco_shift``)
by the stage ``10_metal`` (``flow/eco_metal.tcl``), whose output takes the
place of ``10_eco_shift`` for fill, the final checks and the views. The change
is given as a text file in ``eco/`` (``ECO_CHANGE``, by default the one
change file there) of one Tcl list a line, in which ``#`` starts a comment
line, and the stage runs only when there is one. It is derived from the
synthesis of the RTL as patched by ``eco/*.patch`` by
``scripts/eco_derive.py``, against the released chip finished without the
change in ``build/chip_base`` (``make base``). Revision 1.1's change, made
this way on release 1.0, is rebuilt from its own commit (:doc:`handoff`,
Revision 1.1).

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``register NAME``
     - The register whose next state the change alters. It must exist, and
       is named in the report.
   * - ``cell ROLE MASTER``
     - One spare cell of the master, called ROLE in the other lines.
   * - ``connect INST PIN {SOURCE PIN}``
     - The input INST/PIN, of a role or of an instance of the layout, leaves
       its net for the net that SOURCE/PIN drives. The output of a role
       drives a new net, ``eco_ROLE``.

Instances are named as in the layout, where the flat netlist keeps the
hierarchy as escaped slashes, in braces so that ``$`` and ``\`` stay as they
are (``{u_core\/u_test\/alarm$_DFFE_PN0P_}``). Plain slashes are accepted as
well. Flip-flops keep their names from synthesis through the scan swap.

All roles are taken from one spare group: the nearest, among the groups that
still have a free cell of every master that the change needs, to the centroid
of the layout's pins that the change connects. A cell is free while its output
is open and each input is on its group's tie. Distance is measured along x
plus along y to the mean place of the group's cells. Only when no group has
every master does each role take the nearest free cell of its own master.

The inputs that the change uses leave the tie net. Inputs left on the tie
read 0. Where the function needs a 1 there, the input is joined to a used
input instead (a NAND2 serves as an inverter with its input on both pins). A
net that loses its last load is removed, and the tie stays placed even when
all its loads have left. No cell is added, moved, resized or removed: a master
that the libraries lack, no free spare, a pin that does not exist, an output
given as an input, an unknown name or a role that drives nothing stops the
stage before anything changes.

Only the ECO's nets are routed: the new nets, the nets that gained or lost a
pin and the tie nets that lost pins. The router moves the wires of other nets
to make way whatever their wire type or dont_touch flag, so these nets are
routed in a session of their own, which reads the changed layout as DEF and
holds every other net as special wiring made of its own wire, shape for
shape. The routed wires are then rebuilt in the stage's database, and each
net's length must come back as routed. Every other net keeps its wiring
exactly, the clock trees and the SRAM clock feeds included, and so do the
special nets.

The stage checks the whole layout with the router's check and each ECO net
for antenna violations, and fails when either finds one. Its report
(``reports/eco_metal.txt``) gives the spares taken with their groups and
places, each ECO net's wire length, setup and hold slack at the slow corner,
the nets rerouted and their count, and both violation counts. The stage also
writes DEFs of its input and output and the list of the ECO's nets
(``reports/eco_metal_nets.txt``), which ``scripts/check_eco_wiring.py``
compares. Components (masters, places, orientations and status), pins and
special nets must be identical, every other net must have the same
connections and wires, and every listed net must differ. The check fails on a
missing file and on a DEF section that is cut short or miscounted.

Metal fill is made again. The sign-off command's frozen check, with the layout
before the change as its start and ``base_layers`` kept, confirms that the
base layers stayed as they were, and the equivalence checks compare the
result with the changed RTL.

The 24-channel part
-------------------

The 24-channel part is the same design at ``LANES`` = 4, pin-compatible with
revision 2.0. It has two levels of its own, built from the same RTL with the
defines below, so that the views of both parts can sit in one library. At
synthesis ``chip24`` has 40,419 standard cells and ``corr24`` 7,400, against
the estimates of about 40,200 and 7,400, which stand (release run of the
part, run record ``release_2_0_24``).

.. list-table::
   :header-rows: 1

   * - Level
     - Top module
     - Contents
   * - ``chip24``
     - ``dpsd_chip24``
     - ``dpsd_chip``'s contents at four lanes, with ``u_corr`` an instance of
       ``dpsd_corr24``
   * - ``corr24``
     - ``dpsd_corr24``
     - ``dpsd_corr`` at four lanes

.. list-table::
   :header-rows: 1

   * - Define
     - 18-channel part
     - 24-channel part
   * - ``DPSD_LANES``
     - not set (3)
     - 4
   * - ``DPSD_PART24``
     - not set (tops ``dpsd_chip`` and ``dpsd_corr``)
     - 1 (tops ``dpsd_chip24`` and ``dpsd_corr24``)

The two tops' module names are written out in full in each branch of an
``ifdef``, because sign-off recognizes a module by the name in its header: a
name given by a macro there hid the module from its design and mutant checks.

``make PART=24 TARGET`` builds any target of the flow for this part, in
``build/24/corr`` and ``build/24/chip`` through the same stages, and ``make
signoff-24`` builds both levels and runs the sign-off command and the
project's checks on them, as ``make signoff`` does for the 18-channel part.
The levels are signed off by their own configurations, whose limits are those
of the released levels. ``corr24``'s views are named after its module
(``dpsd_corr24.lef``, ``dpsd_corr24_slow.lib`` and so on). The part has no
metal-only change stage, since it has no released layout.

Schedule and loads of the 24-channel part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At four lanes a block holds 28 samples of each port and lasts 196 core
cycles. A frame runs 24 slots of 7 cycles, 168 cycles in all, which leaves a
tail of 28 cycles for configuration writes, clears, disables and the dump
transfers that the slots leave, against 21 at three lanes. The sweep takes 6
core cycles a sample at both lane counts (168/28 and 126/21).

.. list-table::
   :header-rows: 1

   * - Figure
     - 18 channels
     - 24 channels
   * - block samples
     - 21
     - 28
   * - block period (cycles)
     - 147
     - 196
   * - slots (cycles)
     - 126
     - 168
   * - frame tail (cycles)
     - 21
     - 28

Every load that follows the channel count grows by a third, with the same
spacing between its events, so no unit needs a faster path:

* The loop engine takes at most one dump a slot, 7 cycles apart, at either
  part, and a frame can bring 24 dumps instead of 18. The loop update bound
  of 112 cycles (Loop update window) does not depend on the channel count.
* The history takes one write a dump through port B of each macro, at most
  24 a frame, while port A serves the test engine.
* The test engine judges a channel once it has 8 fresh epochs. With every
  channel at an epoch in the same frame, 24 judgements of about 124 cycles
  each queue up, 2,976 cycles in all, well inside the 1 ms epoch (143,220
  cycles).
* The host link carries up to 24 CHANNEL reports a round of judgements
  instead of 18. A CHANNEL report takes 16 nibbles and two idle cycles of
  ``clk_div4``, 72 core cycles, shorter than a judgement, and the test engine
  holds each report until it is taken, so none is lost.
* The scheduler's frame tail grows from 21 to 28 cycles, with the same
  writes to place in it.

Memory word maps at 24 channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The nine macros are those of the 18-channel part, and the word maps keep
their rules (:doc:`interface`, State words and History words):

.. list-table::
   :header-rows: 1

   * - Macro
     - Words used at 24 channels
     - Map
   * - ``u_state0`` to ``u_state2`` (64 words)
     - 48 of 64
     - lower words at ``ch`` (0 to 23), upper words at ``32 + ch`` (32 to
       55)
   * - ``u_acc_r0``, ``u_acc_r1``, ``u_acc_l0``, ``u_acc_l1`` (64 words)
     - 24 of 64
     - word ``ch``
   * - ``u_hist_r``, ``u_hist_l`` (256 words)
     - 192 of 256
     - word ``ch·8 + (e mod 8)``

A channel number of 24 or more is rejected with a REJECT report, in place of
18 or more. The enable mask of the STATUS report has a bit for each of the 24
channels.

Floorplan of the 24-channel part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan is that of revision 2.0 on a larger core: the SRAM strips flush
with the west edge in the same layout table, the band 40 µm in from the west
edge, the keep-out one fifth of the core's width and height in the north-east
corner with the nearest north and east pads reserved, and the pads of
``flow/pads.csv`` spread evenly over each side in the same order.

The band keeps the 57 rows of the 18-channel part and is lengthened instead,
because the fourth lane's samples enter at each port's end. Its cells and
scan twins take 130,209 µm² (114,808 and 15,401 for 1,061 flops), against
110,700 µm² at three lanes, so at the same rows and density of 0.40 the band
grows from 1,300 to 1,530 µm of core. Its die is 1,539.84 x 230.58 µm. The
band then leaves 158.9 µm at its east end (326.4 µm in the 18-channel part),
and more of the wires between the state strips and the south part pass its
west end: the global route of the first routed layout exceeded the reserve
of its layer adjustments by 14 tracks on 12 gcell edges in the margin beside
``u_state0``'s pin edge, each with free tracks, and the detailed route was
clean.

The core was first sized by the floorplan's estimate, with the allowances of
the 18-channel part:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (µm²)
   * - synthesized cells, ``corr24`` included (114,808)
     - 791,469
   * - scan twins
     - 125,354
   * - repair, 8.3% of the synthesized cells
     - 65,692
   * - clock tree, 3.2 µm² a flop
     - 27,635
   * - hold buffers
     - 21,000
   * - SRAMs
     - 545,957

At 53% that gives a side of 1,725.0 µm: a core of 1,725.12 x 1,727.46 µm and
a die of 2,488 µm. On that core the first routed layout has 1,050,643 µm² of
cells in both levels, 1.9% more than the estimate, and takes 53.6%. The
outline was then fixed from that layout: 1,596,600 µm² of cells and SRAMs at
53%, with 0.3% for the cells' growth, need a side of 1,738.5 µm. The core and
die are rounded up to whole sites and rows and to whole microns, as in the
estimate.

.. list-table::
   :header-rows: 1

   * - Outline of the 24-channel part
     - Size (µm)
   * - core
     - 1,738.56 x 1,738.80 (460 rows of 3.78 µm, 3,622 sites of 0.48 µm)
   * - die
     - 2,499 x 2,499 (6,245,001 µm²)
   * - core origin
     - (381.60, 381.78)
   * - keep-out
     - 347.71 x 347.76 in the north-east corner of the core

Revision 3.0 sets the part's outline again from its first routed layout
(Revision 3.0: area recovery): core 1,714.56 x 1,716.12 µm, die 2,477 x 2,477
µm, keep-out 342.91 x 343.22 µm.

The layout table uses 1,618.1 µm of the core's height, as in the 18-channel
part, and leaves 120.7 µm free at the north edge. On the fixed outline the
final layout takes 52.3% (1,036,090 µm² of cells and the SRAMs), since repair
took 14,500 µm² less on the larger core (run ``flow24_1``).

Power grid and clock tree of the 24-channel part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the 18-channel part's but for the TopMetal2 pairs, which stand at
25.2 µm instead of 75.6 µm. The four VDD pads lie near the south-west and
north-west corners, in the middle of the south side and low on the east side,
and the north-east of the larger core is farthest from all of them. On the
first routed layout the project's IR session found 2.09% on VDD there against
the chip's share of 2.0%, about half of it in the ring. Rebuilding that
layout's grid gave 1.93% with the pairs at 37.8 µm, 1.87% with both ring
layers 20 µm wide and 1.63% with the pairs at 25.2 µm (run ``flow24_2``).
Closer TopMetal2 pairs add only TopMetal1 to TopMetal2 vias, where a wider
TopMetal1 ring or wider TopMetal1 straps would also widen the via stacks that
cross the signal layers.

The chip's tree cells are sized a second time once the gate, mux and SRAM
feeds hang on the branches, with the same rule of 80% of the clock-path limit
at the slow corner. The feed cells keep the sizes that they were chosen with.
On the first layout a 2-fold buffer whose branch took two SRAM feeds and two
gate feeds after the sizing came to 0.362 ns once routed. The 18-channel part
keeps its release layout and sizes its tree once.

Revision 3.0: area recovery
---------------------------

Releases 2.0 and 2.0-24 synthesized to 36,906 and 40,419 cells at the chip
level, far over the plan's 31,000 at both levels. Revision 3.0 takes cells out
of the top for the same function at both parts, and gives each part a smaller
outline at 53%. Nothing seen at the pins changes: ports, pads, packets, report
contents and report cycles, register and word maps, the loop update, the
judgement's cycle count, BIST, modes, clocks, the keep-out and the pad order.

Each recovery was sized from the count of cells, area and registers by unit
(run record ``area_2_0``) and keeps every output of its unit equal in every
cycle to release 2.0's at three and four lanes, which a proof against release
2.0's RTL shows (``make prove-recovery``).

.. list-table:: Recoveries, with the change of each unit's cells at synthesis
   :header-rows: 1

   * - Recovery
     - Unit
     - 18 channels
     - 24 channels
   * - block buffer data clocked on the entry's write alone, without hold
       multiplexers, the valid bit keeping its gate on ``port_reset`` or the
       write (Loads without hold multiplexers)
     - ``u_ingest_r``, ``u_ingest_l``
     - -1,592
     - -2,191
   * - receive FIFO words gated on ``write`` and loaded without hold
       multiplexers (Loads without hold multiplexers)
     - ``u_host_rx``
     - -736
     - -810
   * - ``dump_stamp`` carried with the loop job, and the loop engine's second
       rounding of the prompt pair gone (Update stamp and prompt pairs)
     - ``u_sched``, ``u_loop``
     - -587
     - -1,300
   * - bank gates in place of the judgement window's hold multiplexers (Test
       engine registers)
     - ``u_test``
     - -517
     - -799

The figures are from the synthesis that keeps every module (run record
``release_3_0``), whose totals lie within 1% of the flat netlist's. Other
units move by up to a few hundred cells either way between runs of the same
RTL, since synthesis draws the cells anew where the netlist changes. The
rounding saves no cell alone: synthesis already shared the two roundings of
the same register bits. The SRAMs' unused inputs share a tie for each run of
up to eight on one macro edge (Placement), so 1,063 ties become 143, which
counts as placed area only.

At the chip level the 18-channel part synthesizes to 32,940 cells (goal 35,500)
and the 24-channel part to 36,008. The outline of each part was set from its
first routed layout with the frozen RTL on release 2.0's outline: the square
core on the site and row grid at which the routed cells of both levels and
the SRAMs fill 53% (``scripts/check_floorplan.py --outline``).

.. list-table::
   :header-rows: 1

   * - Part
     - Cells and SRAMs of the first routed layout
     - Core
     - Die
   * - 18 channels
     - 913,596 and 545,957 µm²
     - 1,659.84 x 1,663.20 µm
     - 2,424 µm (2,439 at release 2.0)
   * - 24 channels
     - 1,011,515 and 545,957 µm²
     - 1,714.56 x 1,716.12 µm
     - 2,477 µm (2,499 at release 2.0-24)

The floorplan is release 2.0's on the smaller core. The stacks of strips keep
their 83 µm corridors and take 1,618 µm of the core's height, which leaves
45 µm at the north edge of the 18-channel core. The band stays 40 µm in from
the west edge and the keep-out is the north-east fifth of the new core in
each direction.

RTL freeze
----------

The RTL is frozen at commit ``a307d0c``, which added the sums readout and the
LHCP early and late sums. The outline in the table above is fixed with it.
From then on an RTL change needs a reason from a report, a review or a
failing test, and is recorded with it.

.. list-table::
   :header-rows: 1

   * - Change after freeze
     - Reason
   * - ``corr``'s ``scan_in`` pins are driven from the ``scan_in`` pads in
       ``dpsd_core`` instead of being tied low, so the chains enter ``corr``
       first and the flow no longer rewires a pin of the block
     - The equivalence and RTL checks of run signoff_chip_2 found these three
       block inputs changed after synthesis
   * - Revision 1.1: ``host_tx``'s hand-over of the engine's alarm is gated
       by the synchronized ``spare_e`` (Alarm inhibit, above)
     - A customer request after release 1.0, made as a metal-only change of
       release 1.0's layout. The RTL of release 1.0 stayed as it was, and the
       change was the patch ``eco/alarm_inhibit.patch``, which make applied
       to a copy (:doc:`handoff`, Revision 1.1). Revision 2.0 folds it into
       ``rtl/`` and ``tb/``.
   * - Revision 2.0: clock gates on 164 register banks (Clock gating, above)
     - Release 1.1's sign-off power of 96.0 mW on the workload, with no
       register clock-gated: ``icg`` was compiled but never instantiated, so
       the test rule for clock gates governed nothing, and every load enable
       was a recirculating multiplexer (run record ``power_budget_1_1``)
   * - Revision 3.0: the area recoveries (Revision 3.0: area recovery,
       above), and the BIST controller's and host receive decode bank's gates
       held open while ``rst_n`` is low
     - Releases 2.0 and 2.0-24 synthesized to 36,906 and 40,419 cells at the
       chip level (run record ``area_2_0``). A simulation that starts with the
       reset asserted left the decode bank's and the BIST controller's
       registers at random values, which sign-off's random-start bench run
       showed on the changed netlist

Timing budgets
--------------

At the slow corner and 6.982 ns:

* SRAM read to the first register: access 5.15 to 5.39 ns, 5.66 ns with
  on-chip variation, plus 0.21 ns uncertainty and about 0.15 ns setup, which
  leaves about 0.9 ns for skew and wire. The read register sits beside the
  pins, and the macro clocks arrive 0.3 to 0.5 ns ahead of the logic.
* Accumulator update in one cycle: the read register, a 20-bit saturating add
  and the write-data select into ``A_DIN`` (setup -0.4 to -0.9 ns), about 3 ns
  of logic at most.
* Hold into the macros is about 1.05 ns at the slow corner and 0.34 ns at the
  fast one. The early macro clock covers part of it and hold buffers the rest.
* Everything else is register to register with at most about 5.5 ns of logic.
  Multipliers in the loop and test engines are pipelined in two stages, and
  scan muxes add about 0.2 ns to each path.
