Flat timing on corner parasitics
================================

The project's flat timing read each level's nominal ``final.spef`` at every
corner, and the README quoted +0.250 ns with nominal wires. Sign-off times
the slow corner with the extraction's capacitance times 1.12 and the fast one
with 0.88, since the kit's rules hold the nominal corner only.

The flow now writes ``final_slow.spef``, ``final_typ.spef`` and
``final_fast.spef`` for each level, the nominal extraction with its
capacitance unit scaled by 1.12, 1 and 0.88. The flat session reads each
level's own file at its instance (``corr`` at ``u_core/u_corr``), in every
mode at each corner, checks that the files carry the corner's scale, and
lists the worst paths into and out of ``corr``. ``corr``'s Liberty views are
written from the same corner files, so the top's sign-off sees the block on
the parasitics that the flat run uses.

.. list-table::
   :header-rows: 1

   * - layout
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - ``signoff_chip_2``, nominal wires
     - +0.250
     - not listed
     - not listed
   * - ``signoff_chip_2``, corner parasitics
     - +0.030
     - +0.214 (shift)
     - +0.074 (shift)
   * - ``signoff_chip_3``, corner parasitics
     - +0.210
     - +0.320
     - +0.082 (shift)

On ``signoff_chip_3`` all 24 items pass (three modes, three corners, setup
and hold, and the parasitics checks). The worst paths across the boundary in
func at the slow corner have +1.865 ns into ``corr`` (``slot_start``) and
+1.122 ns out of it (``sum_ch`` into the SRAMs' enables). No path runs
through ``corr``, which has no combinational path from input to output.
