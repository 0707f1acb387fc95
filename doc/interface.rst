Interface
=========

This page gives what can be seen at the pins of ``dpsd_chip``: the ports, the
host link and its packets, the state and history words, and the outcome
wherever two requests can meet on one address or resource. Every multi-byte
field is sent most significant byte first, and every byte high nibble first.
Widths are in bits unless stated.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Clock
     - Function
   * - ``clk_core``
     - in
     - west
     - own
     - core clock, 143.22 MHz; scan shift clock (20 MHz) in test mode
   * - ``rst_n``
     - in
     - west
     - async
     - chip reset, low active, at least 400 ns
   * - ``pps``
     - in
     - west
     - async
     - 1PPS; its rising edge latches the block counter
   * - ``rhcp_clk``
     - in
     - west
     - own
     - RHCP forwarded sample clock, 20.46 MHz
   * - ``rhcp_i[3:0]``, ``rhcp_q[3:0]``
     - in
     - west
     - ``rhcp_clk``
     - RHCP sample codes, captured on the rising edge
   * - ``lhcp_clk``
     - in
     - east
     - own
     - LHCP forwarded sample clock, 20.46 MHz
   * - ``lhcp_i[3:0]``, ``lhcp_q[3:0]``
     - in
     - east
     - ``lhcp_clk``
     - LHCP sample codes, captured on the rising edge
   * - ``bist_status``
     - out
     - east
     - ``clk_div4``
     - high after a passing BIST run until the next run or reset
   * - ``spare_e``
     - in
     - east
     - async
     - alarm inhibit from revision 1.1: ``alarm`` is held low while it is
       high; reported in STATUS
   * - ``host_rx_clk``
     - in
     - south
     - own
     - host receive clock, up to 50 MHz
   * - ``host_rx_d[3:0]``, ``host_rx_frame``
     - in
     - south
     - ``host_rx_clk``
     - receive nibbles and frame, sampled on the rising edge
   * - ``host_tx_clk``
     - out
     - south
     - ``clk_div4``
     - forwarded ``clk_div4`` (35.805 MHz), same polarity
   * - ``host_tx_d[3:0]``, ``host_tx_frame``
     - out
     - south
     - ``clk_div4``
     - report nibbles and frame, launched on the rising edge of
       ``host_tx_clk``, sampled by the host on the next rising edge
   * - ``alarm``
     - out
     - north
     - ``clk_div4``
     - spoofing alarm, held low while ``spare_e`` is high (revision 1.1)
   * - ``irq``
     - out
     - north
     - ``clk_div4``
     - report interrupt
   * - ``test_mode``
     - in
     - north
     - static
     - 1: scan and test clocking; 0 in the application
   * - ``scan_en``
     - in
     - north
     - ``clk_core``
     - scan shift enable
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     - north
     - ``clk_core``
     - the three scan chains
   * - ``spare_n``
     - in
     - north
     - async
     - general-purpose input, reported in STATUS

The east and north sides each have one further site, nearest the north-east
corner, that holds an unconnected analog pad reserved for the next revision's
sensors. Its lead is not connected.

Timing at the pins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Min (ns)
     - Max (ns)
   * - ``rhcp_i``, ``rhcp_q``
     - rising ``rhcp_clk``
     - 2 (input delay)
     - 22 (input delay)
   * - ``lhcp_i``, ``lhcp_q``
     - rising ``lhcp_clk``
     - 2
     - 22
   * - ``host_rx_d``, ``host_rx_frame``
     - rising ``host_rx_clk``
     - 1
     - 9
   * - ``host_tx_d``, ``host_tx_frame``, ``alarm``, ``irq``, ``bist_status``
     - rising ``host_tx_clk``, 10 pF load
     - 0 (output delay)
     - 12 (output delay)

``pps``, ``spare_e`` and ``spare_n`` are asynchronous and pass a two-flop
synchronizer on ``clk_core``. From revision 1.1 ``alarm`` is low while the
synchronized ``spare_e`` is high. A ``spare_e`` edge reaches ``alarm`` at the
second or third rising edge of ``host_tx_clk`` after it, 5 to 9 ``clk_core``
cycles later, or 10 where the synchronizer resolves the edge late. While the
inhibit is on the pin stays low throughout, and ALARM reports, STATUS flag
bit 0 and ``irq`` follow the test engine as in release 1.0.

Host receive link
-----------------

The host holds ``host_rx_frame`` high for exactly the nibbles of one packet
and sends one nibble on each rising edge of ``host_rx_clk``. Between packets
``host_rx_frame`` stays low for at least two clocks. The first byte is the
packet type, and its payload length is fixed by the type. A packet with an
unknown type, or whose frame ends after more or fewer nibbles than its type
needs, is discarded and counts as a receive error. A frame that is already
high when the receive domain leaves reset is ignored until it ends, and a
packet may start on the first rising edge after that. A channel number of 18
or more (24 or more in the 24-channel part) is rejected with a REJECT report.

Packets are executed in order. A packet that waits for no earlier one is
executed in the core cycle that ends two host clocks and 4 to 5 core cycles
after the rising edge of ``host_rx_clk`` that samples its last nibble, or 6
core cycles where the receive FIFO's synchronizer resolves late. At 50 MHz
this is 9.7 to 11.7 core cycles after that edge, and a STATUS_REQUEST clears
``irq`` 13.7 to 18.7 core cycles after it.

The receive FIFO holds 32 entries: one for each byte and one for the end of
each packet, so a run of packets of ``n`` bytes fills it after
``floor(32 / (n + 1))`` packets. A packet that does not fit in the free
entries is discarded whole. Every later packet that ends before the FIFO has
room for that packet's end is discarded with it, and together they count as
one receive error. A later packet in progress when room returns loses its
first bytes and counts as a second error. The core empties the FIFO far
faster than the link fills it, so this happens only while ``clk_core`` is
stopped.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Payload bytes
     - Fields, in order
   * - 0x01
     - ASSIGN
     - 29
     - channel (1), start block (3), PRN (2, bits 9:0), G1 (2, bits 9:0), G2
       (2, bits 9:0), code chip (2, 0 to 1022), code fraction (4, bits 27:0),
       code rate (4, bits 28:0, at most 2^28), carrier phase (4), carrier
       rate (4, signed), elevation (1, degrees 0 to 90)
   * - 0x02
     - DISABLE
     - 1
     - channel
   * - 0x03
     - ELEVATION
     - 2
     - channel, elevation (degrees 0 to 90)
   * - 0x04
     - THRESHOLD
     - 2
     - bin (0 to 7), threshold (signed, 1/16 octave)
   * - 0x05
     - COMMON
     - 4
     - ratio window WR, phase window WP, minimum channels MC, SNR multiple M
       (bits 3:0)
   * - 0x06
     - BIST_START
     - 0
     -
   * - 0x07
     - SOFT_RESET
     - 1
     - bit 0 resets the RHCP ingest, bit 1 the LHCP ingest, and a byte with
       neither bit set has no effect
   * - 0x08
     - STATUS_REQUEST
     - 0
     - also clears ``irq``
   * - 0x09
     - READ_SUMS
     - 1
     - channel

G1 and G2 are the generator state whose output is the chip before the prompt
chip of the start block's first sample (see the code generator in
:doc:`plan`). The fields of an ASSIGN are written into the state words below.

Report link
-----------

``host_tx_frame`` is high for exactly the nibbles of one report, one nibble
a ``clk_div4`` cycle, and low for at least two cycles between reports. The
first byte is the report type.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Bytes after type
     - Fields, in order
   * - 0x81
     - STATUS
     - 22
     - block count (3), enable mask (4, bit = channel), flags (1), dropped
       samples (2), lost blocks (2), receive errors (1), rejects (1), sweep
       cycles (2), loop update cycles (2), loop wait cycles (2), BIST cycles
       (2)
   * - 0x82
     - CHANNEL
     - 7
     - channel (1), ratio ``lr`` (1, signed), phase ``ph`` (1), flags (1),
       block count (3)
   * - 0x83
     - ALARM
     - 4
     - alarm (1, bit 0), block count (3)
   * - 0x84
     - BIST
     - 5
     - result (1, bit 0 pass), failing macros (2, bits 8:0), BIST cycles (2)
   * - 0x85
     - REJECT
     - 2
     - packet type, channel (0 for packets without one)
   * - 0x86
     - PPS
     - 4
     - block count latched at the ``pps`` edge (3), cycles since that frame
       started (1, saturating at 255)
   * - 0x87
     - INGEST
     - 4
     - ports reset (1, bit 0 RHCP, bit 1 LHCP), block count (3)
   * - 0x88
     - SUMS
     - 41
     - channel (1), block count (3), epoch count (1), then twelve sums of 3
       bytes each: RHCP early I, early Q, prompt I, prompt Q, late I, late Q,
       and LHCP early I, early Q, prompt I, prompt Q, late I, late Q

STATUS flags: bit 0 ``alarm``, bit 1 ``bist_status``, bit 2 BIST running,
bit 3 ``spare_e``, bit 4 ``spare_n``, bit 5 LHCP paired, bit 6 READ_SUMS in
progress. CHANNEL flags: bit 0
judged, bit 1 spoofed, bit 2 common, bit 3 not tracking. Failing macros: bits
0 to 2 ``u_state0`` to ``u_state2``, 3 ``u_acc_r0``, 4 ``u_acc_r1``, 5
``u_acc_l0``, 6 ``u_acc_l1``, 7 ``u_hist_r``, 8 ``u_hist_l``. Counters
saturate at their largest value and clear only at reset. The sweep, loop
update and loop wait figures are the worst seen since reset.

Reports wait in a queue of one entry per kind and leave in this priority
order: BIST, ALARM, CHANNEL, PPS, REJECT, INGEST, STATUS, SUMS. The kinds that
the chip raises from its own bounded events rank above every kind that a host
packet can make due, so no flood of packets can hold back a CHANNEL report.
The test engine holds a CHANNEL report until it is taken, so no judgement is
lost.

An entry stays occupied until its report has left. A REJECT, INGEST or ALARM
report is placed in its entry only while the entry is free, and packet
execution never waits for a report. A packet rejected while the REJECT entry
is occupied is counted in the STATUS rejects count and sends no REJECT report
of its own. A SOFT_RESET that finds the INGEST entry occupied is executed all
the same and sends no INGEST report of its own. The test engine's alarm
changes only while the ALARM entry is free, so every change still has its
report. ``irq`` rises when an ALARM, BIST, REJECT or INGEST report starts and
falls when a STATUS_REQUEST is executed.

The block count of an ALARM, CHANNEL or INGEST report is the counter's value
when the report enters its queue entry.

Sums readout
------------

A READ_SUMS arms a capture of the channel's next full-epoch dump, that is the
next dump that goes to the loop engine (the discarded partial epoch after an
enable is skipped). The capture takes the closing sums of both ports, which
are the values of the dump: the old accumulator word plus the block's set A
sums, saturated to ±(2^19 - 1). The SUMS report then carries them with the
block count of the frame whose slot closed the epoch and the channel's epoch
count after the epoch (the count that addresses its history word). Each sum
is the 20-bit value sign-extended to 24 bits. A SUMS report does not raise
``irq``.

Only one READ_SUMS is in progress at a time, from the packet until its
report has left. A READ_SUMS is rejected with REJECT when its channel is 18
or more (24 in the 24-channel part), when the channel is not enabled (disabled, waiting for its start
block, or with a disable pending), when a READ_SUMS is already in progress,
or during a BIST run or while a BIST_START waits for its frame boundary.
While the capture is armed, a DISABLE of the armed channel, a SOFT_RESET of
RHCP or a BIST_START cancels it without a report when the packet is
executed. These and the rejects above are every way in which the armed
channel can lose its enable. Once the capture has been taken, its report is
always sent. STATUS flag bit 6 is set while a READ_SUMS
is in progress.

State words
-----------

Channel ``ch`` has its lower words at address ``ch`` and its upper words at
address ``32 + ch`` of ``u_state0``, ``u_state1`` and ``u_state2``.

.. list-table::
   :header-rows: 1

   * - Macro
     - Bits
     - Lower word field
     - Writer while enabled
   * - ``u_state0``
     - 31:0
     - carrier phase
     - ``corr``
   * - ``u_state0``
     - 63:32
     - carrier rate
     - loop engine
   * - ``u_state1``
     - 27:0
     - code fraction
     - ``corr``
   * - ``u_state1``
     - 37:28
     - code chip
     - ``corr``
   * - ``u_state1``
     - 47:38
     - G1
     - ``corr``
   * - ``u_state1``
     - 57:48
     - G2
     - ``corr``
   * - ``u_state2``
     - 28:0
     - code rate
     - loop engine
   * - ``u_state2``
     - 38:29
     - PRN
     - none
   * - ``u_state2``
     - 46:39
     - epoch count
     - ``corr``

.. list-table::
   :header-rows: 1

   * - Macro
     - Bits
     - Upper word field (loop engine)
   * - ``u_state0``
     - 31:0
     - carrier rate (copy used by the filter)
   * - ``u_state0``
     - 60:32
     - code rate (copy used by the filter)
   * - ``u_state1``
     - 19:0
     - ``ec_prev``
   * - ``u_state1``
     - 39:20
     - ``ed_prev``
   * - ``u_state1``
     - 55:40
     - cross-polar estimate ``φ``
   * - ``u_state1``
     - 63:56
     - noise count ``n``
   * - ``u_state2``
     - 31:0
     - ``NR``
   * - ``u_state2``
     - 63:32
     - ``NL``

Unlisted bits are written as 0. An ASSIGN writes every lower field from the
packet, with the epoch count 0, and the upper word with both rate copies from
the packet and every other field 0.

History words
-------------

Word ``ch·8 + (e mod 8)`` of ``u_hist_r`` holds the rounded RHCP prompt of
the epoch that brought the epoch count to ``e``, as ``{Q[15:0], I[15:0]}``.
``u_hist_l`` holds the LHCP prompt of the same epoch at the same address.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ASSIGN to a channel that is enabled, waiting for its start block, or
       waiting for a disable
     - rejected with REJECT; the channel is unchanged
   * - ASSIGN to a disabled channel whose loop update is still in flight
     - held until the update lands (at most 112 cycles); later packets wait
       behind it
   * - DISABLE and the channel's own slot in the same frame
     - the slot runs; the disable takes effect at the next frame boundary,
       and every later write-back or loop update for the channel is discarded
   * - DISABLE of a channel waiting for its start block
     - the pending start is cancelled at once
   * - DISABLE of a disabled channel
     - no effect, no report
   * - two ASSIGNs to one channel
     - the second is rejected
   * - ELEVATION, THRESHOLD or COMMON during tracking
     - applied at once; used from the next judgement on
   * - slot read of a channel whose loop update has not landed
     - the slot waits (counted in loop wait cycles); the new rates are used
       from that block
   * - ``corr`` write-back and loop update to the same lower word
     - disjoint bit masks; both land
   * - history write and test engine read of the same channel
     - cannot meet, because a judgement reads the history words in its first
       block, and every judgement of a frame starts long before the next
       epoch of that channel, at least 1,023 samples later, whatever the
       host sends
   * - BIST_START during tracking
     - taken at the next frame boundary (at once when no frame runs), where
       every channel is disabled and ``alarm`` is frozen. The loop engine
       finishes, and the test engine drops the judgement in progress and
       every waiting request without a CHANNEL report. The decisions are
       cleared, and ``alarm`` follows them, when the run ends.
   * - ASSIGN, DISABLE, SOFT_RESET, BIST_START or READ_SUMS from a
       BIST_START's execution until its run ends
     - rejected with REJECT, and STATUS flag bit 2 is set meanwhile
   * - STATUS_REQUEST, ELEVATION, THRESHOLD or COMMON in that time
     - executed
   * - SOFT_RESET of RHCP during tracking
     - every channel disabled at once, fresh counts cleared, INGEST report
       unless the INGEST entry is occupied
   * - SOFT_RESET of LHCP during tracking
     - channels keep tracking; LHCP samples count as zero until pairing
       resumes; the zero-filled samples are not counted in
       ``dropped_samples``
   * - READ_SUMS and the armed channel's epoch in the same frame
     - the packet arms the capture when it is executed; a dump that the loop
       engine takes in that cycle or before it is not captured
   * - DISABLE, SOFT_RESET of RHCP or BIST_START executed in the cycle of the
       armed channel's dump
     - the dump is captured, and its report is sent
   * - READ_SUMS after a DISABLE of the same channel, before the frame
       boundary
     - rejected with REJECT, because the disable is pending
   * - READ_SUMS while another is in progress
     - rejected with REJECT; the armed capture is unchanged
   * - DISABLE of the armed channel
     - the capture is cancelled without a report when the DISABLE is
       executed, even if the channel's slot still runs in that frame
   * - DISABLE, SOFT_RESET of RHCP or BIST after the capture was taken
     - the SUMS report is still sent
   * - two reports due at once
     - sent in the priority order above, none lost
