Monitor corridor ECO
====================

Release 1.1 opens a routing corridor for the process and thermal monitor
from the keep-out's south edge to the die's south edge, x = 93.312 to
118.312 um, y = 0 to 58.320 um, as a metal-only change on the released
top. ``make corridor`` ran at commit 401894d on the top rebuilt from an
empty build folder at the release 1.0 flow inputs (``make slice-final
THREADS=14``, 5,748 s, and ``make top-final THREADS=12``, 11,005 s, on a
2.0 GHz machine about twice as slow as the one of release 1.0). The top's
``final.def`` and ``final.v`` have release 1.0's checksums (md5
9e9d8452... and c02c52d0...).

The stage
---------

``mk/corridor.mk`` runs three steps on a copy of ``build/tsdf_top/final.odb``
into ``build/tsdf_top_corridor/``, eight threads each:

1. ``flow/corridor_cut.tcl`` finds the signal nets with a wire, via or
   patch on M7 in the corridor, puts a routing blockage on M7 over it,
   destroys those nets' wires and writes checksums of every other net's
   wiring and of every instance.
2. ``flow/corridor_route.tcl`` reads the cut block again from its DEF,
   makes every other net a special net whose shapes are its own wiring,
   and routes the cut nets alone with the top's settings (CUGR on M2 to
   M7, clock nets on M6 and M7, the detailed router on its guides).
3. ``flow/corridor_eco.tcl`` encodes the new wires into the cut database,
   checks the design rules within 2 um of them with OpenROAD's rules
   check, and compares the rest with step 1's checksums. A fault of a new
   wire sends the place, grown by the layer's pitch, back to step 2 as a
   blockage of its copy, for another round.

The finish (fillers, netlist, DEF, extraction and timing), the stream and
the picture are the top's own scripts.

Result
------

Seven signal nets crossed the corridor on M7, five of them clock nets of
the step router's gated trees::

    net                                                      before     after (um)
    u_step_router/g_expander[1].head[38]                     14.433    14.406
    u_step_router/g_expander[1].incoming[22]                 13.690    13.227
    clknet_3_2_0_clk_regs                                   118.512   130.615
    clknet_0_u_step_router/g_expander[2].current_clk         62.284    63.696
    clknet_0_u_step_router/g_expander[1].current_clk         46.178    47.611
    clknet_0_u_step_router/g_expander[1].g_slot[1].entry_clk 54.652    55.731
    clknet_0_u_step_router/g_expander[1].g_slot[0].entry_clk 58.314    58.782

Round 1 left one corner-spacing fault on M3 at (81.738, 44.110) um between
the rerouted ``...g_slot[1].entry_clk`` and the held net
``scan_enable0_434``. Round 2 left that place and routed all seven with
no router marker and no fault of theirs. Step 3 then read::

    corridor: 47 design-rule faults in 60.815 24.095 115.069 74.959 um, 0 of them of a rerouted net or a blockage
    corridor: 0 signal nets on M7 in it after the route
    corridor: 0 other nets and instances differ from the start

The 47 faults are the released top's own: the same check on
``build/tsdf_top/final.odb`` in the same box reports the same 47 (30
Lef58EolKeepOut, 6 Lef58SpacingEndOfLine, 6 Metal Spacing, 5 Corner
Spacing), all between untouched nets. Sign-off's routing and DRC checks
passed release 1.0 with them; they were left alone.

Seconds of the stage: cut 99, route 229 and 219, splice and check 41 and
157 (745 in all), then finish 243, stream 54 and picture 48.

The ECO database's netlist, ``build/tsdf_top_corridor/final.v``, is byte
for byte the released top's (md5 c02c52d0...).

Timing
------

Worst slack before (release 1.0 top) and after (ECO database), functional
mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Run
   * - Setup, slow
     - +10.6 ps
     - +10.6 ps
     - finish stage; flat timing
   * - Hold, slow
     - +9.2 ps (finish), +9.7 ps (flat)
     - +9.3 ps (finish), +8.5 ps (flat)
     - finish stage; flat timing
   * - Setup, fast
     - +190.0 ps
     - +189.8 ps
     - finish stage; flat timing
   * - Hold, fast
     - +8.0 ps (finish), +7.8 ps (flat)
     - +2.1 ps (finish and flat)
     - finish stage; flat timing
   * - Scan shift hold, slow and fast
     - +21.0 and +8.6 ps (flat)
     - +21.0 and +2.1 ps (flat)
     - flat timing

"Before" flat figures are those of the release 1.0 run record; "after"
flat figures are ``make flat-timing`` on the ECO database at commit
51a55d7 (1,360 s, every mode and corner passed). The fast-corner hold
falls by 5.7 ps, on ``u_step_router/g_expander[1].current_offset[54]`` to
``step_offset[5]``: both registers hang on the rerouted trees of
``g_expander[1]``, whose trunks grew by 1.1 and 1.4 um and moved to
other M5 to M7 tracks, so the skew between launch and capture changed.
Hold still holds with the full 8 ps of uncertainty, so no cell was added
and the change stays metal-only.

Free tracks
-----------

``flow/keepout_access.tcl`` on both databases, south corridor:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before: free of 391/694/521/312, nets, length used
     - After
   * - M1
     - 0 of 694, 1,741 nets, 11.2%
     - unchanged
   * - M3
     - 88 of 694, 1,817 nets, 8.1%
     - unchanged
   * - M5
     - 251 of 521, 217 nets, 9.6%
     - 249 of 521, 216 nets, 9.8%
   * - M7
     - 357 of 391, 7 nets, 0.4%
     - 375 of 391, 0 nets, 0.1% (the grid's via landings)
   * - M9
     - 112 of 312, 0 nets, 61.7%
     - unchanged

Frozen figures
--------------

``signoff run signoff/tsdf_top_corridor.toml --only frozen,goals --out
build/so_frozen`` at commit 401894d: ``PASS frozen 13 of 13 items``
(416 s), with cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 7. The five ECO goals passed; the other
goals need checks that the partial run left out, so its verdict was FAIL,
as a partial run's must be. Nothing is listed under ``except``.

What failed on the way
----------------------

* The first run of the splice step checked every fault in the box and
  so took the 47 faults of the released top for new ones. It started a
  repair route of the whole top in place and was stopped; the step now
  counts only faults of a rerouted net or a blockage.
* In that first run the held copy's global router found no clock net
  (``GRT-0019 Found 0 clock nets``), because the copy had no constraints.
  It now reads the Liberty and the SDC through ``flow/setup.tcl`` and
  found 4,602.
* ``make keepout-access`` first failed on the ECO database: the new list
  of a net's shapes took the name of the script's array of master shapes.

Trials on the example block
---------------------------

Before the top was built, the method was tried on the flow platform's own
example block, gcd, routed by the platform's flow to its detailed route
(441 nets). A strip of 10% of the die's width from mid-height to the south
edge stood in for the corridor, on M4, where ten signal nets crossed it.
None of this is project data; it decided how the stage works.

* Routing the ten nets again in the routed database itself (routing
  blockage, wires destroyed, global and detailed route) left no DRC
  marker, but changed the wires of seven other nets. With the detailed
  router stopped after its first pass, one other net changed and 43
  markers stayed. That block already had four markers before any change,
  and a detailed route with nothing cut moved five nets to mend them.
* ``read_def -incremental`` updates placements only: a net whose wire
  was destroyed had none after it read a DEF that held the wire. The new
  wires are therefore copied step by step with the wire encoder.
* ``dbWireDecoder::getRect`` can't be called from Tcl (its offsets are
  output arguments), so a patch's offsets are read from the wire's own
  entries, as the keep-out access script already did.
* The first scripts deleted the SWIG path iterators and decoders that
  they made. That corrupted OpenROAD's heap: the runs ended in
  ``malloc_consolidate(): unaligned fastbin chunk detected`` or a
  segmentation fault after the router, and one hung for 15 minutes in
  its stack trace. These crashes were first taken for the router's. With
  the objects made once and never deleted, every step exits cleanly. The
  held copy made from the database instead of the DEF was not tried again
  after that fix: before it, the router stopped on the held nets' old
  guides (DRT-0218), and clearing them led to the crash above.
* Held nets made routing blockages instead of special wiring: the router
  did not converge (16 markers after five passes, stopped at 5 minutes).
* Held nets made special wiring: the ten nets routed with no marker and
  nothing else changed, but OpenROAD's rules check then found 11 faults
  around them, ten of them corner spacing against held nets' wires and
  one metal spacing between a held net and the new blockage. The router
  judges fewer rules against special wiring than against a net's own.
  Routing again in place after the splice mended all but one, a corner
  spacing fault between two untouched nets that the example block had
  before, and moved eight other nets.

The stage therefore splices the held copy's wires in, checks the rules
around them, and routes again in place only where the check finds a
fault.
