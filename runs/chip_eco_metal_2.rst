Metal ECO of the alarm inhibit, derived from synthesis
======================================================

Revision 1.1 holds the alarm pin low while the synchronized ``spare_e`` is
high. The RTL change is ``eco/alarm_inhibit.patch``, which gates the engine's
alarm at ``u_host_tx``'s hand-over (``alarm_in`` becomes ``alarm_level &
~spare_e_sync``). Its synthesis (``build/eco/synth/synth.v``, 41 s) is the
reference from which ``scripts/eco_derive.py`` derives the change on release
1.0's routed netlist, and stage ``10_metal`` makes it on ``10_eco_shift``.
Every figure below is from the shared build at eight threads, and the sign-off
runs are ``chip11a`` (first change) and ``chip11b`` (final change), both
without the release bars.

Derivation
----------

Simulated on 1,024 random values of every register, port and macro output,
the reference and release 1.0's netlist differ at one of 9,708 register,
pad and macro inputs, the next state of ``u_core/u_host_tx/alarm_hold``. Its
fan-in has five inputs (the engine's alarm, the hand-over register itself,
``beat``, ``beat_seen`` and the synchronizer's second stage), so the
reference's function is taken exactly over all 32 values, and each rewiring
of the release's fan-in with one spare cell was tried against it.

The first derivation took the cheapest of 21 one-cell rewirings: a spare
NOR2 of the hand-over enable's inverter (``_32020_``, net ``_01271_``) and the
synchronizer, into input B2 of the hand-over gate ``_62517_``. The whole
change routed and passed every check of ``chip11a`` but one:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 74 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst _32020_/Y 9 (at most 8)

The inverter already drove eight inputs, the library's limit. The derivation
now leaves out sources at the fanout limit, moves only an input whose cell
feeds the changed register alone (a buffer ahead of ``_62517_`` also feeds
``host_tx``'s queue, which the second attempt would have changed), and may
leave a spare's input on its tie as a 0. Of the seven one-cell rewirings
left, it takes the one that leaves no cell without a load:

.. code-block:: tcl

   register {u_core/u_host_tx/alarm_hold$_DFFE_PN0P_}
   cell mux2_0 sg13g2_mux2_1
   connect mux2_0 A0 {{u_core/u_test/alarm$_DFFE_PN0P_} Q}
   # mux2_0 A1 stays on its tie and reads 0
   connect mux2_0 S {{u_core/u_spare_e_sync/stage2$_DFF_PN0_} Q}
   connect {_62517_} B1 {mux2_0 X}

The multiplexer passes the engine's alarm into B1 while the synchronized
``spare_e`` is low and its tied 0 while it is high, which is the RTL's
``alarm_level & ~spare_e_sync``. With it, the whole netlist matches the
reference at all 9,708 inputs on 1,024 fresh values.

Stage 10_metal
--------------

The change took ``spare_sched_11_mux2_1`` at (1,735.68, 1,179.36) um, the
nearest group with a free multiplexer, 50.4 um from the centre of the
change's pins. Only the change's four nets were routed, every other net
being held as special wiring, and the stage took 13 s.

.. list-table::
   :header-rows: 1

   * - net
     - wire (um)
     - setup / hold slack at the stage (ns)
     - change
   * - ``u_core/u_test/alarm``
     - 334.2
     - +5.435 / +0.951
     - gains the multiplexer's A0, loses ``_62517_/B1``
   * - ``u_core/u_spare_e_sync/stage2``
     - 762.4
     - +4.626 / +1.383
     - gains the multiplexer's S
   * - ``eco_mux2_0``
     - 326.9
     - +4.525 / +1.441
     - new, drives ``_62517_/B1``
   * - ``spare_sched_11_tie``
     - 14.2
     -
     - loses A0 and S

The router reported no violation and no antenna fault on these nets, and the
ECO wiring check found every component, pin, special net and all other nets
as in ``10_eco_shift``. The synchronizer stands 1,050 um from the hand-over
gate, near the east pads, so the two long nets are the price of the nearest
spare group. Their slack is over 4 ns for setup, and the hold slack over
0.9 ns needs no delay.

Sign-off and own checks
-----------------------

``chip11b`` ran every check of the chip on the result.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - revision 1.1 (``chip11b``)
   * - setup, slow corner
     - +0.272 ns
     - +0.272 ns
   * - hold, fast corner
     - +0.071 ns
     - +0.071 ns
   * - equiv against the synthesis
     - 6 of 6
     - 6 of 6 (6,911 registers)
   * - rtl against the RTL
     - 7 of 7
     - 7 of 7
   * - frozen
     -
     - 10 of 10; 0 cells added, removed, resized or moved, 4 nets rerouted
   * - bench, coverage, mutants
     - 12 runs; 97.8% / 95.8%; 27 of 30, 17 of 20
     - 12 runs; 97.8% / 95.8%; 27 of 30, 17 of 20
   * - electrical, routing, antenna, LVS
     - pass
     - pass
   * - power, IR drop
     - 96.0 mW, 0.574%
     - 96.0 mW, 0.574%

The project's checks of the finished layout passed on it (51 of 51): flat
timing on the corner parasitics (slow setup +0.210 ns, fast hold +0.099 ns, as
in release 1.0), SRAM lead 0.318 to 0.470 ns, the shift-mode window, the
clock-path transition at every corner and mode, TopMetal2 spacing, keep-out
and IR drop. Scan shift, BIST, the planted BIST fault, the bond check,
``corr``'s timing views against flat timing, the tests of the gate-level checks
and the base layer check (22 base layers equal to release 1.0's, fill
included) passed too. ``make check-base`` found release 1.0's rebuilt views
and ``corr``'s equal to the release's checksums.

The frozen check first listed every metal and via layer as held, and failed
on all of them from Metal1 to Metal5: the change's nets are rerouted whole,
so their old wires on Metal4 and Metal5 go too, even when the new ones are
kept to Metal2 and Metal3. The table now holds the masks from TopVia1 up.
