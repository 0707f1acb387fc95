Integration notes
=================

These notes are for the board and system designer who places MACTRA-PSD
beside a timing receiver. Ports, packets and registers are specified in
:doc:`interface` and the behaviour in :doc:`plan`.

Package and pads
----------------

The chip is packaged in a QFN-64 with 16 leads a side. Each side carries the
four supplies (``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``), so every side has its
own core and I/O supply pair. The pad list, with each pad's side, position
from the south-west corner and signal, is the table ``flow/pads.csv``, which
the floorplan script reads to build the ring. The bond diagram follows it one
to one: lead ``n`` of a side bonds to pad ``n`` of that side. The two sites
marked ``NC`` hold an unconnected analog pad reserved for the next revision's
sensors. They have no bond pad, and their leads must be left open.

All digital pads are the kit's 3.3 V I/O cells. Inputs have no pull-up or
pull-down, so ``test_mode``, ``scan_en`` and ``scan_in`` must be tied low on
the board in the application, and ``spare_e`` and ``spare_n`` must be driven
or tied. Outputs are 16 mA drivers specified into 10 pF.

Clocks
------

``clk_core`` must be 143.22 MHz (7 times the sample rate). The two front-end
clocks are 20.46 MHz and may come from different oscillators, but the
discriminator assumes equal nominal rates: a rate difference shows up as LHCP
slips, counted in STATUS. The host receive clock may run at any rate up to
50 MHz. ``host_tx_clk`` is ``clk_core``/4 (35.805 MHz), and the host samples
the report nibbles on its rising edge.

Reset and start-up
------------------

1. Hold ``rst_n`` low for at least 400 ns with every clock running.
2. Release it away from a rising edge of ``rhcp_clk`` if sample numbering
   matters (for example in a test); sample 0 is then the value at the third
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

Channels are changed by DISABLE and a new ASSIGN. An ASSIGN to a channel that
is still enabled is rejected with a REJECT report, so the host disables first.
Elevations are updated with ELEVATION packets at any time.

BIST
----

A BIST_START packet runs March C- on all nine memories in about 5,100 core
cycles. It needs only ``clk_core`` and ``host_rx_clk``. Every channel is
disabled afterwards and must be reassigned. ``bist_status`` is high after a
passing run, and the BIST report gives the failing memories and the cycle
count.

Scan test
---------

With ``test_mode`` high, every clock domain runs on ``clk_core`` and the reset
synchronizers follow ``rst_n`` directly. The three chains are shifted at up to
20 MHz through ``clk_core`` with ``scan_en`` high, entering at ``scan_in`` and
leaving at ``scan_out``. Chain lengths are within 2% of each other, and each
chain passes once through the correlator partition with a lockup latch at
both crossings.
