chip, scan chain order
======================

The chip's three chains each pass once through ``corr`` and are stitched by
location after a first placement. Two faults of the first order were found on
the placed chip and fixed in the stitching script.

Chains between two asynchronous domains
---------------------------------------

The first stitching took each chain's flops in location order, whatever their
clock. In functional mode the scan links then joined the sample, host receive
and core domains in any order. The constraints bound only crossings to and
from ``clk_core``, so a link from an LHCP or host receive flop into an RHCP
flop was timed as if the two clocks were one, and failed::

    u_core/u_clk_rst/u_rhcp_reset/u_sync/stage2$_DFF_PN0_/SCD (sg13g2_sdfrbpq_2) 3469.59 3470.34   -0.76 (VIOLATED)

Each chain now keeps the flops of one domain together. The core domain is cut
into pieces, and every other domain is entered from a piece of it and left back
into the next, with a lockup latch at each change. The failing path is gone,
and the clock groups of the sample and host domains report only their real
paths. The test engine was not yet in the RTL for this comparison, and a
placeholder stood in for it.

.. list-table::
   :header-rows: 1

   * - order
     - lockup latches
     - worst scan link (ns)
   * - by location only
     - 6 (at ``corr`` only)
     - -0.76
   * - by domain, through ``clk_core``
     - 18
     - met

Chains leaving a synchronizer
-----------------------------

The floorplan check found two chains that left the first stage of a ``sync2``
into a lockup latch, where a domain's segment ended. The first stage of a
synchronizer must feed only its second stage. The script now puts each first
stage's own second stage right behind it in the chain and ends no segment on a
first stage, so the chain link leaves the synchronizer from its second stage.

Result
------

.. list-table::
   :header-rows: 1

   * - chain
     - length
     - flops of the top
     - flops of ``corr``
     - lockup latches
   * - 0
     - 2,872
     - 2,529
     - 343
     - 8
   * - 1
     - 2,872
     - 2,528
     - 344
     - 6
   * - 2
     - 2,873
     - 2,529
     - 344
     - 4

The lengths differ by one flop. The shift itself has not been simulated on the
placed netlist yet.
