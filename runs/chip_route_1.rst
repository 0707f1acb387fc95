Strips flush with the west edge, and the first routed chip
==========================================================

The staggered stacks of :doc:`grt_channel_1` left one 84 um channel through
every strip row, and the global route overflowed by 2,162 tracks where the
wires of the deeper strips turned out of it. This run stands every 64-word
strip flush with the west core edge instead. Each strip faces the register
region beside the band or a corridor of its own that opens into the east part
of the core, which is 866 um wide and free of macros from the history strips
to the north edge. The chip then routes in detail with no violation.

Floorplan
---------

The stacks keep their order and orientation, and the pin edges still face the
band. A corridor is 83 um (22 rows): one row of hard halo at the pin edge, five
rows for the strip's tie cells, hold buffers and read registers, and a soft
blockage over the rest, so that global placement puts no logic there and only
repair buffers land in it. The strips' own signal nets are 157 to 176 each
(the tie nets, 65 to 166 a strip, stay inside the cell rows), against about
198 tracks on Metal3 and as many on Metal5 in the corridor. The band stands
40 um in from the west edge and leaves 300 um at its east end.

Three faults of the new floorplan were met on the way and fixed:

* The two reserved analog pads have no port, so their pad and bond pad
  shapes, which overlap, were on no net, and the router counted 12 shorts
  between them. Each pair now has a special net of its own.
* The first global route after the move ended at 0 to 10 tracks of overflow
  from run to run, all on Metal2 beside the strips' east ends, where the
  corridors open and the passing wires hug the strips. The tightest area there
  read 118% of what detailed routing can fill. A 20 um soft blockage along the
  east end of each strip and its corridor keeps logic off those tracks.
* The view of ``corr`` turned the pins' own wires into obstructions, and the
  router reported its via on such a pin as a Metal2 spacing fault (1 pin with
  the stock growth of shapes, 10 with none). The view is now cut back by 0.3 um
  around each pin on the pin's layer (flow/clear_pin_obstructions.py): in a
  clean layout only the pin's own net lies that close to it.

Antennas: 226 diodes at the band's inputs and 437 at the gates its outputs
drive, 9 more from the repair after global route (with a ratio margin of 30%).
Without that margin, the first detailed route left 124 antenna faults on long
nets, whose cumulative ratio on Metal5 reached 232 against 200. The detailed
route stage now checks the routed wires and repairs them, for at most five
rounds. None was needed in this run.

The flow's last stages now write the database and the DEF before extraction,
which drops the router's patches.

A first run of the sign-off command's layout and timing checks on this route
found four more faults, fixed in the same flow:

* Each port had two terminals on TopMetal2, one from the bond pad and one on
  its pad cell. The router's checker stops on a port with two terminals, and
  the locked routing limit counts port terminals above Metal5 as signal
  wires. Each signal port now has one terminal, on Metal5 over its pad cell's
  pad pin, which stacks every metal there; supply ports keep the bond pads'.
* The SRAM clock buffers of the tree had the names of their nets, and the
  parasitics reader took ``macro_clock_0:10`` for a pin of the buffer, so
  nine nets had no parasitics. The buffers are now ``macro_clock_buffer_N``.
* In shift mode every domain runs on ``clk_core`` behind its test clock mux,
  so the ingest and host receive synchronizers' first stages, fed from the
  core domain, missed hold by up to 1.015 ns at the slow corner (14
  endpoints, 10.4 ns in all). The flow repaired hold in the functional mode
  only. A stage after the global route now repairs hold on the shift
  constraints with a margin of 0.15 ns: 39 buffers, -0.990 ns to +0.158 ns
  on estimated wires.
* The bond pad had no Liberty view or model, which the command asks of every
  macro. Both are written for it (signoff/views), with its one pin an input
  as its LEF view has it.

After these, the command's placement, macros, grid, routing rules, antenna,
parasitics, corners, electrical, clocks and slack checks pass in all three
modes at all three corners (``signoff run ... --only`` on this layout).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
   * - placement
     - +0.527
     - 0
     -
     -
   * - clock tree
     - +0.215
     - 0
     - +0.088
     -
   * - global route, after repair
     - +0.608
     - 0
     - +0.110
     - 0 (10,111 tracks in the first routes)
   * - antenna diodes, route again
     - +0.583
     - 0
     - +0.116
     - 0
   * - detailed route, extracted
     - +0.540
     - 0
     - +0.098
     - 0 violations, 0 antenna faults
   * - the same with shift-mode hold repair
     - +0.518
     - 0
     - +0.099
     - 0 violations, 0 antenna faults

Against the staggered floorplan at global route (:doc:`grt_channel_1`), with
the same views of ``corr``: overflow 2,162 tracks to 0, WNS -0.068 to +0.608 ns.

The routed chip, with the shift-mode hold buffers, has 43,935 standard cells
(37,473 without buffers and delay cells, 689 of them antenna diodes) of
746,041 um2. With ``corr``'s cells and
the SRAMs, utilization as the plan defines it is 52.3% of the 1,650 x 1,652 um
core, against 53% targeted. Hold here is the slow corner's with the flow's
wire models; the fast corner is judged at sign-off.

Not covered by this run: the GDS, DRC and LVS, IR drop and the whole
sign-off run. The
global route still fills its tightest area near the strips' east ends to
117%, so the margin there is small.
