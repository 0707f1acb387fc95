Mutant survivors
================

Run ``signoff_chip_2`` left seven survivors at the chip and ``signoff_corr_3``
five at ``corr``. Each was read against the RTL and the bench:

* Chip mutant 8 (``byte_fifo_async.sv:70``, a write pointer bit stuck in the
  receive FIFO's level) made the level read two entries high at some pointer
  positions. The bench's ten-packet fill used 30 entries, at the one position
  where that changes nothing. The ``config`` run now fills the FIFO to exactly
  32 entries with eight three-byte packets, each executed and counted, and
  the mutant fails that run.
* Chip mutants 5, 15, 91, 99 and 110 change no pin of the chip; the reasons
  are in the testbench notes.
* Chip mutant 31 (``loop_eng.sv:235``) needs a state in which a job's lower
  write still waits in the result word. A proof on the loop engine alone
  shows that this state is unreachable when slot reads, ``corr``'s results
  and dumps each come at most once in seven cycles, as the scheduler gives
  them, and reachable at three cycles. The loop engine's unit runs with a
  randomly blocked state port reach it, and fail with the mutant.
* ``corr``'s mutants 1, 5, 96, 107 and 108 change ``corr``'s outputs only in
  cycles that the chip never samples. The new unit test of ``corr`` checks
  every output in every cycle against a cycle reference and fails with each
  of them. Sign-off's mutant check counts the chip's bench only, so its
  figures for ``corr`` stay as they were.

.. list-table::
   :header-rows: 1

   * - level
     - all modules, caught of 30
     - control logic, caught of 20
     - run
   * - chip, before
     - 26
     - 17
     - ``signoff_chip_2``
   * - chip, after
     - 27
     - 17
     - ``signoff_chip_3``
   * - ``corr``
     - 28
     - 17
     - ``signoff_corr_3``, ``signoff_corr_4``

Both levels pass the bars (26 of 30 and 14 of 20). The six chip survivors and
five ``corr`` survivors remain in the draw, each with its reason, and no
design or draw was changed for them.
