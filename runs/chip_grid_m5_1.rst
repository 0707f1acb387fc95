Metal5 pairs in the core grid
=============================

Release 3.0's core grid joined the Metal1 rails straight to the TopMetal1
straps, and Metal5 carried supply only over the SRAMs. The plan asks for
Metal5 stripes in the core grid as well. These runs added them to both parts
on release 3.0's RTL, built at four threads, and compared each stage with the
same layout without them, which came out equal byte for byte to release 3.0's
(``chip/final.def`` against the SHA-256 of ``runs/release_3_0``).

Three placements of the pairs were tried:

* Lines centred on the rails stopped the grid builder (PDN-0179): the rails
  around each pair were left with no way up to the TopMetal1 straps.
* Pairs half a pitch higher put one on ``u_state0``'s pin edge. The 24-channel
  global route then went over its reserve on 4 gcell edges, against 2 without
  stripes.
* Pairs on the Metal5 track 1.68 um above a rail, between two rails, with the
  first 13.02 um above the core's south edge, keep at least 24 um from every
  SRAM pin edge on the side its wires come from. This one was kept.

Each line is 0.8 um wide, the two lines of a pair one row (3.78 um) apart,
and the pairs repeat at the TopMetal1 pitch of 75.6 um, 46 lines at 18
channels and 48 at 24. They are cut at the SRAMs' own Metal5 straps, the
band's obstructions and the north-east keep-out, and are joined to every
TopMetal1 strap and ring side of their net. The via counts from Via1 to Via4
are unchanged, and TopVia1 grew by 790 and 858 cuts.

.. list-table::
   :header-rows: 1

   * - figure
     - 18 ch without
     - 18 ch with
     - 24 ch without
     - 24 ch with
   * - Metal5 capacity at global route
     - 1,074,014
     - 1,052,639
     - 1,134,080
     - 1,110,974
   * - gcell edges over reserve at global route
     - 0
     - 0
     - 2
     - 3
   * - setup / hold after global-route repair (ns)
     - +0.257 / +0.100
     - +0.332 / +0.101
     - +0.329 / +0.101
     - +0.333 / +0.101
   * - router violations, first pass to final
     - 657 to 0
     - 732 to 0
     - 783 to 0
     - 795 to 0
   * - sign-off setup / hold (ns)
     - +0.217 / +0.057
     - +0.232 / +0.059
     - +0.105 / +0.037
     - -0.043 / +0.034
   * - sign-off IR drop
     - 0.341%
     - 0.269%
     - 0.326%
     - 0.233%

The 24-channel miss was one scan hop, ``u_bist_stage/stage[0][0]`` to
``u_host_rx/u_fifo/read_gray[4]/SCD``, in the functional and BIST modes at
the slow corner. The fast corner's hold ECO had put a delay cell of 0.67 ns
(slow corner) on the trunk that this hop shares with ``u_state0``'s
``A_BIST_DIN[17]``, whose hold it mended. That session holds the fast corner's
views alone and cannot see slow setup, so the flow's own report still showed
+0.214 ns. A guard that kept hold cells off nets with less than 0.8 ns of slow
setup slack left ``A_BIST_DIN[17]`` 0.081 ns short of hold, and was dropped.
The stripes only moved the routes: the fast hold ECO had 364 endpoints to
mend, against 286 before. Release 3.1's layout of the same flow on the new
RTL passes sign-off's slack at both parts (``runs/release_3_1``), so the
miss is not open, but the fast hold ECO can still cost slow setup on a shared
trunk.
