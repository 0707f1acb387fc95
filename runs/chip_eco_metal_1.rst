Metal ECO of the alarm inhibit
==============================

Revision 1.1 holds the alarm pin low while the synchronized ``spare_e`` is
high, as a metal-only change of release 1.0. The stage ``10_metal``
(``flow/eco_metal.tcl``) ran on the routed chip of release 1.0 before fill,
``10_eco_shift`` of the release's build, with a trial description of the
change, written by hand before the change was derived from synthesis (the
derived change is in ``chip_eco_metal_2``):

.. code-block:: tcl

   register {u_core\/u_host_tx\/alarm_hold$_DFFE_PN0P_}
   cell inv0 sg13g2_inv_2
   cell nor0 sg13g2_nor2_2
   connect inv0 A {{u_core\/u_test\/alarm$_DFFE_PN0P_} Q}
   connect nor0 A {inv0 Y}
   connect nor0 B {{u_core\/u_spare_e_sync\/stage2$_DFF_PN0_} Q}
   connect _62517_ B1 {nor0 Y}

``_62517_`` is the AOI gate that, through an inverter, sets ``alarm_hold``'s
next state. Its B1 input read the test engine's alarm, and now reads it through
the NOR with the synchronizer.
Fill and the final stage then ran on the result, all at eight threads.

Routing
-------

An incremental detailed route keeps the wires already in the layout but may
move them to make way, whatever their wire type or dont_touch flag, and the
release's margins (SRAM lead, clock-path transition, hold) leave no room for
moved clock trunks. The ECO's nets were therefore routed in a session of
their own, from the changed layout's DEF, with every other net turned into a
special net made of its own wire shapes (47,640 nets, 821,755 shapes). The
routed wires were rebuilt in the stage's database and came back at the
lengths that the session routed. The session's router bridged one antenna
violation with metal and added no cell. The whole stage took 6.4 s.

Result
------

Both spares came from ``spare_test_8``, 57.6 um from the centroid of the
three pins that the change connects (along x plus along y).

.. list-table::
   :header-rows: 1

   * - role
     - instance
     - place (um)
   * - ``inv0``
     - ``spare_test_8_inv_2``
     - 1,741.92, 1,277.64
   * - ``nor0``
     - ``spare_test_8_nor2_2``
     - 1,746.72, 1,277.64

.. list-table::
   :header-rows: 1

   * - net
     - wire before (um)
     - after (um)
     - setup, hold slack after (ns)
   * - ``u_core\/u_test\/alarm``
     - 61.39
     - 435.25
     - +5.427, +0.956
   * - ``spare_test_8_tie``
     - 12.62
     - 12.79
     -
   * - ``eco_inv0`` (new)
     -
     - 4.96
     - +4.814, +1.273
   * - ``u_core\/u_spare_e_sync\/stage2``
     - 480.89
     - 651.46
     - +4.708, +1.322
   * - ``eco_nor0`` (new)
     -
     - 434.89
     - +4.704, +1.264

The slacks are those of the functional mode with the slow corner's cells on
the stage's nominal extraction. The centroid lies between the alarm register
and its AOI gate on one side and the synchronizer, about 1,050 um away, on the
other. The alarm's net therefore grew by 374 um, and ``eco_nor0`` runs 435 um
back to the AOI gate.

The stage's report closes with::

   nets rerouted 5, removed 0
   router violations 0
   antenna violations on the ECO nets 0

The comparison of the DEFs before and after the stage passes::

   PASS components: 48307 compared with the base
   PASS pins: 50 compared with the base
   PASS special nets: 50 compared with the base
   PASS other nets: 47640 outside the ECO compared with the base, connections and wires
   PASS ECO nets: 5 of 5 changed

The same comparison of the final DEF with release 1.0's final DEF passes too,
with all 137,488 components, the 89,181 fillers included, as in the release.
The final stage reported ``final: 0 route violations, 0 wiring faults, 0
rings, 0 antenna violations``, and its worst slacks at the slow corner (setup
+0.405 ns, hold +0.302 ns) are those of release 1.0's final stage.

Not run
-------

The description is the one used for development, and the revision's own may
differ in cells and pins. The GDS, the sign-off command, the equivalence
checks against the changed RTL and the project's layout checks (flat timing,
clock arrival and transition) were not run on this layout.
