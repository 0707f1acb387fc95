Release 2.0
===========

Release 2.0 is commit ``78bf6f8``. It is revision 2.0 (commit ``98984b2``)
with checks added to the testbench, and nothing else changed in the RTL, the
constraints, the flow or the layout. From a clean clone with an empty
``build``, ``make signoff SIGNOFF_FLAGS=--release`` exited 0 after 2,566 s:

.. code-block:: text

   SIGNOFF PASS corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  mutants      2 of 2 items passed, 1227 s
   PASS  gatesim      24 of 24 items passed, 934 s
   check_floorplan: 7 passed, 0 failed, 0 open
   check_flat_timing: 24 passed, 0 failed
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
   9 passed in 88.90s (0:01:28)

``tb/pending`` is empty. The chip's mutant item, which revision 2.0 left open
at 80%, now reads:

.. code-block:: text

   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Mutants
-------

The check drew the same 30 and 20 sites as in revision 2.0's run. The
``lhcp_reset`` run now ends with ``lhcp_clk`` held low from a fresh reset and
with LHCP soft resets placed across block ends and just before a channel's
slot, and it requires every LHCP sum of the SUMS reports that follow to be 0.
Revision 2.0's bench never read a block buffer entry before its write after
an LHCP reset, so the mutants that set a valid bit there survived.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Revision 2.0
     - Release 2.0
   * - 0
     - ``loop_eng.sv:657``, rotation gate held open
     - survived
     - survived; proved to change no output of the loop engine
   * - 1
     - ``ingest.sv:249``, a port reset sets ``block_valid``
     - survived
     - caught by ``lhcp_reset``
   * - 5
     - ``corr_sum.sv:72``, bit 3 of the RHCP set B total
     - survived
     - survived; no pin can change (``tb/README.rst``)
   * - 14
     - ``host_rx.sv:212``, ``cmd_payload`` not reset
     - survived
     - survived; no pin can change
   * - 16
     - ``accum.sv:155``, bit 9 of the first block's early Q
     - survived
     - survived; no pin can change
   * - 22
     - ``icg.sv:8``, block buffer entry 7 of half 0 gated open
     - survived
     - caught by ``lhcp_reset``
   * - 93 (control)
     - ``ingest.sv:228``, the port reset left out of the entries' gate
       enable
     - survived
     - caught by ``lhcp_reset``

The messages on the mutants themselves, from their runs in the sign-off
mutant check:

.. code-block:: text

   22: lhcp_clk stopped: channel 2 block 58 epoch 2 sums ... -585 -195 -585 -195 -45 -15, expected channel 2 with every LHCP sum 0
   1:  LHCP resets with lhcp_clk stopped: channel 2 block 107 epoch 3 sums ... -45 -15 -45 -15 -45 -15, expected ...
   93: LHCP reset before the slot, odd block: channel 17 block 233 epoch 2 sums ... -5 5 5 -5 5 -5, expected ...

Mutant 0 is answered by a proof on the loop engine alone
(``tests/unit/engines/loop_rotation_check.sby``, task ``chip``, in commit
``acea6dd``, after this release's commit). It closes by k-induction, with the
multipliers' products taken as free values that agree wherever their operands
do. The reasons for 5, 14 and 16 are written arguments in ``tb/README.rst``,
with no proof or unit test behind them.

Bench changes
-------------

``git diff 98984b2 78bf6f8 -- tb/`` shows 129 lines added to
``tb/dpsd_tb.sv`` and none removed or changed. The twelve runs keep their
plusargs, and the workload run is untouched, so its power figure stands.

.. list-table::
   :header-rows: 1

   * - Addition
     - Purpose
   * - ``fast_assign``
     - an ASSIGN at one chip a sample, so that an epoch lasts 1,023 samples
   * - ``wait_sums``
     - the first SUMS report started after a given time, or a failure after
       the timeout
   * - ``check_lhcp_zero``
     - fails unless the report is the channel's and all six LHCP sums are 0
   * - ``lhcp_reset_across_block_end``
     - a SOFT_RESET of LHCP whose 64 cycles span a block end
   * - ``epoch_assign``, ``lhcp_reset_before_slot``
     - channel 17's epoch starting with a block of a chosen half, with
       ``lhcp_clk`` stopped and an LHCP reset before the frame reaches the
       channel
   * - ``take_lhcp_ingest``
     - every INGEST report of these resets names LHCP alone
   * - ``lhcp_stopped``
     - the sequence above after a fresh reset with ``lhcp_clk`` held low
   * - a ``"lhcp_reset"`` branch in the run dispatcher
     - runs the case as before, then ``lhcp_stopped``

In ``tb/README.rst`` the new checks stand beside the mutants they answer, and
the table of mutants that no run can catch was renumbered to the current
draw, which removed the rows of mutants no longer drawn. The row of
``tb/pending`` went with the figure it held. All twelve runs take 36.6 s in
the bench check (36.1 s in revision 2.0's run).

Against revision 2.0's record
-----------------------------

Every figure of the sign-off runs equals revision 2.0's (run record
``release_2_0``): power 63.95 mW on the workload at the typical corner
(clock tree 9.04 mW, sequential 12.13 mW), setup +0.224 ns and hold
+0.021 ns at the chip, IR 0.353%, coverage 97.9% of lines (97.8%) and 95.2%
of branches (95.1%), the coverage rising with the new checks. The 25 files of
``build/handoff/MANIFEST`` have the SHA-256 given in ``release_2_0``, each of
them equal, so the GDS, LEF, Liberty, netlists, parasitics and constraints of
both levels are revision 2.0's.

Not checked here: the gate-level runs have no delays, and the added checks
run on the RTL, the synthesized and the final netlists without delays only.
