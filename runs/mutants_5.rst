Mutant survivors of revision 2.0
================================

Sign-off's mutant check draws the same 30 sites of the whole design on the
RTL of revision 2.0 as it did before the hold multiplexers behind 624 gated
registers were removed (commit ``dabbe19``). Before, it proved mutants 0 and
22 equivalent and caught 24 of the other 28 (86%). After, neither is
equivalent, the locked bench catches neither, and the figure is 24 of 30
(80%) against the limit of 85% (the chip's sign-off run on the layout of
commit ``6d9c3ff``).

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

* Mutant 0 holds ``job[9]`` at 1 in the enable of the loop engine's rotation
  gate, so ``rotation`` loads ``rotation_error`` in every cycle that is not a
  job step 4, 6, 7 or 8. ``rotation`` is read at step 5 (the LHCP arm of the
  multiplier operands) and at step 10 (``phi_step``), from the values that
  steps 4 and 9 write. The mutant's extra loads fall at step 5, at step 10,
  between jobs and at the next job's steps 0 to 3, and each is overwritten at
  step 6 or at the next job's step 4 before it is read, with jobs at least
  seven cycles apart. By that argument the mutant changes no output of the
  loop engine, but no proof of it finished: sign-off's own did not decide it.
  With the hold multiplexer in place the register itself did not change.
* Mutant 22 inverts the test enable of ``u_ingest_l``'s gate for block
  buffer entry 7 of half 0, which then stays open in the functional mode, so
  ``block_valid[0][7]`` loads on every cycle and an entry reads valid before
  it is written. The bench's runs never read that entry before its write.
  The ingest unit bench now reads both halves back just after reset and
  fails on the hand mutant ``chip_22`` with ``lhcp lane valid without a
  write: half 0 entry 7`` (``tests/unit/test_hand_mutants.py``).
* Mutants 1, 5, 14 and 16 survived on the same sites before the change as
  well.

The control-logic draw catches 16 of 20 (at least 70%). The bench is locked
for this revision, so the figure stands open in ``tb/pending`` with the runs
that it needs: one that checks the loop engine's rotation between jobs, and
one that reads a block buffer entry whose gate stays open before it is
written.

.. list-table::
   :header-rows: 1

   * - RTL
     - all modules, caught
     - proved equivalent
     - control logic, caught of 20
   * - revision 2.0 before commit ``dabbe19`` (CI at commit ``f6f5fb6``)
     - 24 of 28
     - 2
     - 16
   * - revision 2.0
     - 24 of 30
     - 0
     - 16
