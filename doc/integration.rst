Mesarthim-TSDF integration notes
================================

Mesarthim-TSDF is delivered as one hard block, ``tsdf_top``, of 622.512 x
282.960 um in ASAP7. It holds the hub (ingress, staging SRAMs, step path,
paging hub and event merge) at its west end and four copies of the hardened
slice ``tsdf_slice`` east of it. The SoC sees one clock, one reset, the
point and event streams on the west edge, the paging port to the DMA on
the north edge, the scan ports, and the supplies on M9. These notes give
what the SoC team needs to place, wire, time and test the block. The port
behaviour is specified in the interface specification, and the design in
the specification. Figures come from the databases delivered in release
1.2, which are release 1.1's: the slice and the top built from an empty
build folder (equal to those of commits 923aab3 and 741e1ed), the monitor
corridor ECO on that top, which is the delivered ``tsdf_top``, and the
release run of ``make signoff`` at commit 42c2e5b that judged the slice
and the ECO. Figures
that name release 1.0 come from its run at commit f0b2f53 on the top
before the ECO.

Figures marked *(estimate)* rest on the slice's abstract rather than its
layout, or on the SRAM macros, which have typical views only and are timed
with a 10% derate at every corner.

Ports and budgets
-----------------

Every port is synchronous to the rising edge of ``clk``. The budgets below
are the part of the cycle that the SoC may use on its side, counted from
the mean clock arrival at the block's port registers, not from the ``clk``
pin. Every minimum delay is 0 ps, so a port may change right after the
edge.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Ports
     - Edge, layer
     - Functional, in / out (ps)
     - Scan shift, in / out (ps)
     - Driver and load
   * - ``pt_valid``, ``pt_ready``, ``pt_data``, ``ev_valid``, ``ev_ready``,
       ``ev_data``, ``rst_n``, ``scan_en``
     - west, M4
     - 350 / 350
     - 3,000 / 3,000
     - BUFx2 (RVT), 5 fF
   * - ``scan_in``, ``scan_out``
     - west, M4
     - hold only / constant low (see below)
     - 3,000 / 3,000
     - BUFx2 (RVT), 5 fF
   * - ``pg_req_*``, ``pg_wr_*``, ``pg_rd_*``
     - north, M5
     - 550 / 550
     - 3,000 / 3,000
     - BUFx2 (RVT), 10 fF
   * - ``clk``
     - west, M4
     - 1.0 GHz
     - 100 MHz
     - BUFx2 (RVT)

The 239 west pins lie between y = 124.3 and 158.6 um and the 307 north
pins between x = 13.7 and 116.5 um, all in the hub's part of the edge, and
no pin is on the south or east edge (``flow/keepout_access.tcl`` on the
final database).

In functional mode ``scan_en`` is low. Every chain leaves through an AND
with ``scan_en`` at its ``scan_out`` pin, so the outputs are constant low.
No scan flop selects its scan input, so ``scan_in`` has a setup false path
there (its hold check stays). The shift mode times every scan port at 100
MHz.

The block's port registers see the clock late. The mean clock arrival
over the top's registers is 520.2 ps after the ``clk`` pin at the slow
corner and 294.9 ps at the fast one, timed on the top's final database
with its own SPEF (bus plan, table of the clock trunk to each slice). The
SoC therefore either feeds ``clk`` early by that insertion delay, as the
top does for each slice, or times the block with its Liberty model, whose
arcs contain it. The Liberty model then asks for hold time on the inputs
of the same order, which the SoC meets only with an early clock or with
delay on its side.

Clock and reset
---------------

There is one clock and nothing asynchronous. The clock runs at 1.0 GHz in
functional mode and 100 MHz in scan shift, with 30 ps of setup and 8 ps of
hold uncertainty at every corner. Clock gates inside the block take
``scan_en`` as their test enable.

``rst_n`` is a synchronous, active-low reset of the whole block, since
there is only one clock domain. The sequence is given in the interface
specification, section Reset. Counted in rising edges of ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edge
     - Effect
   * - First edge at which ``rst_n`` is sampled low
     - ``pt_ready``, ``pg_req_ready``, ``pg_wr_ready``, ``ev_valid`` and
       ``pg_rd_valid`` are low from this edge on, so no beat moves. A
       one-cycle pulse is enough.
   * - First edge at which ``rst_n`` is sampled high, and the 16 after it
     - The internal reset is held, then released at every flop at the same
       depth. Each slice then clears its hash table in 128 cycles.
   * - 156 edges after ``rst_n`` is first sampled high (at most 200)
     - The input readies rise together (testbench run ``reset``). A beat
       that is valid in that first cycle moves in it.

A reset empties the map, returns the configuration to its reset values and
loses every packet, step, paging request, response and event in flight,
including a response already partly sent. The bank contents are not
cleared. After a reset the DMA must send every LOAD without a complete
response again, key beat first (interface specification, section Where
requests meet).

Paging port and the DMA
-----------------------

The DMA sends requests (QUERY, READ, EVICT, LOAD) on ``pg_req_``, the rows
of a LOAD on ``pg_wr_``, and takes every response on ``pg_rd_``, in request
order. Each response beat carries the slice's retired-step count, so that
software can place the request in the step stream. The operations and
their responses are given in the interface specification, section Paging.

The architecture fixes the first row of a READ with idle banks at no more
than 12 cycles, counted from the cycle in which ``pg_req_`` accepts the
READ to the first cycle with ``pg_rd_valid``, and the DMA's window of
outstanding requests is sized for it. The block gives 11:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Source
     - Cycles
     - Run
   * - Counted on the routed top: hub 2, slice 7, hub 2
     - 11
     - bus plan, every slice
   * - Testbench run ``paging_idle``, RTL and final netlist
     - 11
     - sign-off run of the top (bench, gatesim)

The paging hub accepts at most eleven requests whose responses have not
left ``pg_rd_``: one in its ``pg_req_`` port register, eight in its order
queue and two complete responses in the ``pg_rd_`` port registers. Each
slice holds at most three of them, two in its request queue and one in
service. Steps that are updating the slot being read, or a READ queued
behind another request, add the stalls listed in the specification,
section Slice pipeline.

Three rules bind the DMA:

* It must take ``pg_rd_`` beats without waiting for ``pg_req_`` or
  ``pg_wr_`` to accept anything. A response can wait on LOAD rows queued
  behind it, so a DMA that holds ``pg_rd_ready`` low until it has sent a
  later LOAD's rows can deadlock (interface specification, section
  Paging).
* The key beat and the 64 rows of a LOAD follow on ``pg_wr_`` in request
  order, and a LOAD's status beat leaves only after its last row.
* It must send the key beat and the 64 rows of every accepted LOAD
  without waiting for ``ev_``, ``pg_rd_`` or another request, because the
  slice's steps wait for that key beat.

Event stream
------------

``ev_`` carries FAIL events (a step that found no slot, with slice, reason,
frame and key) and one FRAME_DONE per frame, as given in the interface
specification, section Events on ev_data. The SoC may hold ``ev_ready`` low
for as long as it likes: steps and paging go on, failures beyond a slice's
small queue are dropped and counted in the next FRAME_DONE, and the
ingress holds ``pt_ready`` low on a FRAME_END once four frames are
outstanding. Events of one slice keep their order, and a frame's
FRAME_DONE follows the failures of every point of that frame.

Scan
----

Every flop is a scan flop, and all twenty chains start and end at west
pins. The chain lengths are those of the current databases
(``scan_chains.txt`` of each level).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Ports
     - Flops per chain
   * - 0 to 3, top
     - ``scan_in[0:3]``, ``scan_out[0:3]``
     - 2,825 to 2,826
   * - 4k+4 to 4k+7, slice k
     - ``scan_in[4k+4+j]``, ``scan_out[4k+4+j]``
     - 1,636 to 1,637

Shift with ``scan_en`` high at up to 100 MHz, with 3,000 ps of the period
on the tester's side of each port. Lockup latches stand where a chain
passes between the free clock and a gated branch, and the project's shift
simulation (``tests/scan``) flushes a pattern through every chain of both
levels.

The shift constraints hold the SE pin of every scan flop at 1 and leave
``scan_en`` itself free. ``scan_en`` is also the test enable of every clock
gate, and a gate whose test enable is held at 1 passes no rising edge in
the kit's Liberty. Holding the port instead leaves every register behind a
gate untimed, 4,538 of the 6,547 scan flops of a slice. The SoC's own
shift constraints must hold the same pins, as the hand-off's
``tsdf_top.shift.sdc`` does. With ``scan_en`` free, shift mode also times
``scan_en`` into the clock gates' test enables, within the same 3,000 ps
budget. ``flow/check_shift.tcl`` fails on a scan flop or scan port
without a setup or hold check in either level's final netlist.

Power and IR drop
-----------------

The supplies enter on M9, in straps 2 um wide that alternate VDD and VSS
and run north to south over the whole block, a pair every 6.25 um. The
block's static IR budget is 3% per rail, shared as 1% inside each slice
and 2% in the top, counted from one VDD and one VSS bump every 50 um on
these straps, in rows on the slices' middle line (y = 141.48 um) and every
50 um from it, VDD and VSS alternating along each row. The feed points are
in the top's sign-off configuration. The SoC must hold those bump points
at the full supply; any drop in its own grid on the way to them comes on
top of the block's 3% and belongs to the SoC's budget.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - IR drop in a slice, VDD / VSS, fed at the top's stacks
     - 0.237% / 0.319% (limit 1%) *(estimate)*
     - sign-off ir of the slice
   * - IR drop in the top, VDD / VSS
     - 0.798% / 1.008% (limit 2%) *(estimate)*
     - sign-off ir of the top
   * - IR drop of both levels together, VDD / VSS
     - 1.04% / 1.33% (limit 3%) *(estimate)*
     - the two rows above
   * - Power on the sustained workload, typical corner
     - 263.9 mW, each slice counted at the 58.36 mW of its own sign-off
       run *(estimate)*
     - sign-off power of the top

The drops and the power are estimates because the SRAMs' power comes from
their typical views.

Keep-out for the process and thermal monitor
--------------------------------------------

The keep-out stands at (93.312, 58.320) to (118.312, 83.320) um, in the
south half of the hub, for a process and thermal monitor that the SoC
places. It holds no cell and no metal of the block on M1 to M7 (checked on
the routed top by ``flow/check_routed.tcl``). Nine M8 straps and nine M9
straps of the supply mesh cross it, each 2 um wide, VDD and VSS
alternating. The block's LEF cuts the keep-out out of its obstructions on every layer
up to M7 and on the implant layers, and keeps only those straps on M8 and
M9, so that the SoC can place the monitor there and wire it inside the
keep-out. From release 1.1 the LEF also opens a routing corridor from the
keep-out to the die's south edge (subsection below), so that the
monitor's signals have a way out.

``make keepout-access`` counts the routing tracks of M1 to M9 that the
block leaves free over the keep-out, and along two corridors of the
keep-out's width that run straight from its edge to the die's edge. A
corridor to the south edge needs vertical tracks (M1, M3, M5, M7, M9) and
one to the west edge horizontal ones (M2, M4, M6, M8). A track is free
when no wire, via, supply shape, routing blockage, pin or cell shape of
the block overlaps a minimum-width wire on it along the whole region. The
script fails when it finds no keep-out or no wire, and when any M1 to M7
track over the keep-out carries a shape, and on a signal wire of the
block on M7 or M9 in the south corridor or a corridor without its M7
routing blockage. ``make keepout-access-fails`` moves the measured
keep-out 100 um north onto the routed hub (``BREAK=move``), reads a
missing database, and reads the release 1.0 top, whose seven nets cross
the corridor on M7, and passes only when the script fails on all three.

On the delivered top (table below) every M1 to M7 track over the keep-out
is free. On M8 and M9 only the tracks between the straps are free, 96 and
112 of 312. Toward the south edge M7 carries no signal wire of the block:
375 of its 391 tracks are free over the whole 58.3 um, and the other 16
hold the M7 landings of the grid's via stacks from M5 to M8. M9 keeps its
112 tracks between the straps, because the top routes no signal on M9.
M3 and M5 carry the hub's own wiring south of the keep-out (88 of 694 and
249 of 521 tracks free), and M1 holds the cells' pins and rails. Toward
the west edge no M2 or M4 track is free, because that strip crosses the
two staging macros and the rails. M6 keeps 170 of 390 tracks free beside
the hub's own M6 wires and the via stacks, and M8 the 96 tracks between
its straps; the LEF opens neither toward the west.

.. keep-out access table begin

Written by ``flow/keepout_access.tcl`` from ``build/tsdf_top_corridor/final.odb``. A track counts when a minimum-width wire on it lies wholly inside the region, and it is free when no wire, via, supply shape, routing blockage, port or cell or macro shape of the block overlaps that wire along the region. The signal nets of a corridor are those with a wire or via on the layer in it. Keep-out 93.312 58.320 118.312 83.320 um, south corridor 93.312 0.000 118.312 58.320 um, west corridor 0.000 58.320 93.312 83.320 um. M8 straps cross it at y = 57.980 to 59.980 (VDD), 60.980 to 62.980 (VSS), 63.980 to 65.980 (VDD), 66.980 to 68.980 (VSS), 69.980 to 71.980 (VDD), 72.980 to 74.980 (VSS), 75.980 to 77.980 (VDD), 78.980 to 80.980 (VSS), 81.980 to 83.980 (VDD) um, and M9 straps cross it at x = 91.660 to 93.660 (VDD), 94.785 to 96.785 (VSS), 97.910 to 99.910 (VDD), 101.035 to 103.035 (VSS), 104.160 to 106.160 (VDD), 107.285 to 109.285 (VSS), 110.410 to 112.410 (VDD), 113.535 to 115.535 (VSS), 116.660 to 118.660 (VDD) um. A routing blockage of the block reserves the south corridor on M7, and its tracks count as free. Signal pins: 239 on the west edge (y = 124.320 to 158.616 um), 307 on the north edge (x = 13.680 to 116.520 um), none on the east edge, none on the south edge.

.. list-table:: Free tracks of the block's layers over the keep-out and along the corridors to the die's edges
   :header-rows: 1
   :widths: 8 11 14 19 10 19 10

   * - Layer
     - Direction
     - Over the keep-out, free tracks
     - South corridor, free tracks and signal nets
     - South, length used
     - West corridor, free tracks and signal nets
     - West, length used
   * - M1
     - vertical
     - 694 of 694
     - 0 of 694, 1741 signal nets
     - 11.2%
     - n/a
     - n/a
   * - M2
     - horizontal
     - 647 of 647
     - n/a
     - n/a
     - 0 of 647, 3687 signal nets
     - 49.8%
   * - M3
     - vertical
     - 694 of 694
     - 88 of 694, 1817 signal nets
     - 8.1%
     - n/a
     - n/a
   * - M4
     - horizontal
     - 521 of 521
     - n/a
     - n/a
     - 0 of 521, 1674 signal nets
     - 44.4%
   * - M5
     - vertical
     - 521 of 521
     - 249 of 521, 216 signal nets
     - 9.8%
     - n/a
     - n/a
   * - M6
     - horizontal
     - 390 of 390
     - n/a
     - n/a
     - 170 of 390, 174 signal nets
     - 6.5%
   * - M7
     - vertical
     - 391 of 391
     - 375 of 391, 0 signal nets
     - 0.1%
     - n/a
     - n/a
   * - M8
     - horizontal
     - 96 of 312
     - n/a
     - n/a
     - 96 of 312, 0 signal nets
     - 66.5%
   * - M9
     - vertical
     - 112 of 312
     - 112 of 312, 0 signal nets
     - 61.7%
     - n/a
     - n/a

.. keep-out access table end

Routing corridor to the south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 gives the monitor a corridor of the keep-out's width from
its south edge straight to the die's south edge:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Value
   * - Region
     - x = 93.312 to 118.312 um, y = 0 to 58.320 um; it joins the
       keep-out along y = 58.320 um and meets the die's south edge
   * - Layers open to the SoC
     - M7 and M9, vertical tracks, straight north to south
   * - M7
     - 375 of 391 tracks free over the whole length; the other 16 hold
       the M7 landings of the grid's via stacks (VDD and VSS), which the
       LEF keeps as obstruction shapes. No signal wire of the block; a
       routing blockage of the block reserves the layer there
   * - M9
     - 112 of 312 tracks free, between the supply straps (2 um wide, VDD
       and VSS alternating, the same straps that cross the keep-out); the
       LEF keeps the straps as obstruction shapes. The top routes no
       signal on M9
   * - M1 to M6 and M8
     - obstructed in the LEF over the corridor: the hub's cells, rails
       and wiring lie under it (M3 and M5 carry its signals there), and
       M8 carries supply straps
   * - Block pins
     - none on the south edge, so the corridor meets no port

The SoC may route the monitor's signals on free M7 tracks from the
monitor straight south through the corridor, and on M9 between the
straps. A wire that leaves on M9 reaches that layer inside the keep-out,
where M8 is free between its straps; in the corridor itself M8 is
obstructed, so there is no via between M7 and M9 there, and nothing may
drop below M7. The SoC must not leave the corridor's x bounds, place a
cell or a via to a lower layer in it, or join the M7 landings or the M9
straps with a signal. Those shapes are the block's supply, and its
router must keep the layer's spacing to them as to any obstruction. One
VDD bump of the feed plan in the section Power and IR drop stands over
the corridor, fed at (105.16, 111.41 and 117.66; 35.48 to 47.48) um on
its M9 straps, and its pad and vias to the straps stay as planned; the
monitor's M9 wires pass between those straps.

The corridor is a metal-only change to release 1.0 (level
``tsdf_top_corridor``, ``flow/corridor_cut.tcl``,
``flow/corridor_route.tcl`` and ``flow/corridor_eco.tcl``, run record
"Monitor corridor ECO"). It moved the seven signal nets that crossed the
corridor on M7, two data nets and five clock nets of the step router, to
other tracks, and left every cell, placement, the clock tree's cells,
the pins, the outline and the supply grid as released; the netlist is
byte for byte release 1.0's. The hand-off LEF (``make handoff``) cuts the
corridor out of its M7 and M9 obstructions and keeps the real shapes
there: on M7, 304 rectangles of the via landings, 32 nm wide and 188 or
210 nm long, 0.1% of the corridor's area; on M9, the straps from y =
2.151 um to the keep-out. M1 to M6 and M8 stay obstructed over the whole
corridor (read from ``build/handoff/tsdf_top.lef`` of the release 1.1
hand-off). The block's timing views and SPEF do not contain the SoC's wires
in the corridor. Their coupling to the hub's M5 and M6 wiring below and
to the block's M7 wires beside the corridor is not in the block's
sign-off, so monitor signals there should be slow or static, and the
SoC's own extraction of the assembled chip judges it.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Signals
     - Supplies
   * - ``tsdf_slice``
     - M1 to M5
     - M1 and M2 rails, M5 straps (its supply pins)
   * - ``tsdf_top``
     - M1 to M7, M6 and M7 also over the slices
     - M1 and M2 rails and M5 straps in the hub and channels, M8 and M9
       mesh, M9 pins

The block's LEF therefore obstructs M1 to M9 over the extent of its
shapes, which leaves free only the keep-out, the monitor's corridor on M7
and M9 (section Keep-out for the process and thermal monitor) and strips
of about 2 um along the south and east edges. The slice links run east on M6 over the slices,
and the bus plan describes them.

Views
-----

``make handoff`` collects every view in ``build/handoff/`` and writes a
manifest there with each file's size, checksum, source and the sign-off
check that judged it. It takes the final databases and the sign-off runs
that read them, and refuses a source that differs from what sign-off read.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - View
     - Files
     - Covered by
   * - GDS
     - ``tsdf_top.gds`` (with the slice inside), ``tsdf_slice.gds``
     - sign-off DRC and LVS of each level; the top's levels check
   * - Netlists
     - ``tsdf_top.v``, ``tsdf_slice.v``
     - sign-off equivalence, RTL comparison and gate-level testbench runs
   * - SPEF, slow, typical and fast
     - ``tsdf_top_*.spef``, ``tsdf_slice_*.spef``
     - sign-off's own extraction, read by its parasitics, slack and
       electrical checks; the kit has one set of extraction rules, so the
       three corners hold the same parasitics
   * - Slice LEF and Liberty
     - ``tsdf_slice.lef``, ``tsdf_slice_{slow,typical,fast}.lib``
     - the top's sign-off timing in both modes and its macro checks;
       sign-off does not judge the Liberty against the slice's layout,
       which flat timing of both levels covers *(estimate where a figure
       rests on them)*
   * - Top LEF
     - ``tsdf_top.lef``
     - no sign-off check
   * - Top Liberty for the SoC
     - ``tsdf_top_{slow,typical,fast}.lib`` (functional),
       ``tsdf_top_shift_{slow,typical,fast}.lib`` (scan shift)
     - no sign-off check; ``flow/check_shift.tcl`` holds the shift files
       to setup and hold on every ``scan_in`` bit and a clocked arc on
       every ``scan_out`` bit *(estimate: they rest on the slice's Liberty
       and on typical-only SRAM views)*
   * - SDC per mode
     - ``tsdf_top.{func,shift}.sdc``, ``tsdf_slice.{func,shift}.sdc``
     - their sources passed sign-off's SDC, constrained and exceptions
       checks, and the shift sources ``flow/check_shift.tcl``; the
       stand-alone files only the read-back in a fresh sta session, with
       the same timing checks and worst slacks as the constraints they
       were written from

The slice's Liberty serves both modes, because the top's sign-off reads
one Liberty a corner for every mode. It holds the arcs of the functional
view and, under the condition ``scan_en``, those of a view written from
the shift constraints. With ``scan_en`` held at 0 it times exactly as the
functional view, and with ``scan_en`` free, as at the top in shift mode,
it times the arcs of both modes. The top's own flow reads the functional
view. The top's Liberty comes as one file a mode, each written from that
mode's constraints.

Sign-off judges DRC on 366 of the top's 1,827 windows and on 68 of the
slice's 336, which is its rule for this kit, and it found no judged marker
on either level in the release run of ``make signoff`` at commit 42c2e5b.
LVS passes on both levels in the same run.

The SPEF files are sign-off's own extraction, copied as they are. They
name the hierarchy divider as ``|`` and write names such as
``clknet_0_u_step_router/g_expander\[3\]\.link_clk`` with a plain slash,
which a plain ``read_spef`` takes as part of a flat name. OpenSTA on the
hand-off netlist and OpenROAD on the final database then annotate every
driver that has a load. Only when the divider is set to ``|`` before
reading, without renaming the database's nets, are about 2,500 clock nets
of the top lost, which is why the flow's own scripts rename them first
(``flow/signoff_parasitics.tcl``). ``make handoff`` reads each file back
plainly in sta with the functional constraints (``flow/handoff_spef.tcl``)
and fails on a loaded driver without parasitics or on a worst slack more
than 1 ps from sign-off's. The drivers left unannotated have no load: 48
unread bits of ``pt_data``, 52 unused SRAM outputs and one repair buffer
of the normalizer at the top, 18 SRAM outputs in the slice.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Setup, hand-off SPEF (ps)
     - Setup, sign-off (ps)
     - Hold, hand-off SPEF (ps)
     - Hold, sign-off (ps)
   * - top, slow
     - +10.58
     - +10.58
     - +9.74
     - +9.74
   * - top, typical
     - +140.09
     - +140.09
     - +8.81
     - +8.81
   * - top, fast
     - +189.62
     - +189.62
     - +2.08
     - +2.08
   * - slice, slow
     - +26.39
     - +26.39
     - +39.81
     - +39.81
   * - slice, typical
     - +135.53
     - +135.53
     - +27.20
     - +27.20
   * - slice, fast
     - +183.21
     - +183.21
     - +16.33
     - +16.33

Figures from ``make handoff`` after the release run at commit 42c2e5b:
every one equals sign-off's to the hundredth of a picosecond. The port
budgets count from the register nearest the mean clock arrival, and
sign-off's arrival procedures leave the blocks' clock pins out of that
mean, finding the blocks in the database. Plain sta has no database, so
the read-back leaves out the SRAMs' and the slice views' clock pins itself
(``flow/budget_registers.tcl``). Before it did, in the run at commit
02d8b1d, its mean counted them and its input ports were timed from
another register: the top's worst hold at the slow corner, on the input
``pg_req_slot[1]``, read 8.45 ps against sign-off's 9.74 ps, beyond the
check's 1 ps, and ``make handoff`` stopped before the manifest (run record
"Release 1.1 run", section The SPEF read-back's gap). The tolerance is
unchanged.

The stand-alone SDC files source nothing. The port budgets that the
project's constraints compute at run time are written out with the
register they count from as ``-reference_pin``, chosen at the slow corner.
At the other corners sign-off chooses again, so input paths timed with the
stand-alone files move by a few ps. Read with the final SPEF, the slice's
setup slack at the fast corner is 186.97 ps against sign-off's 183.21, and
the top's hold slack at the typical corner 10.24 ps against 8.38
(``flow/handoff_spef.tcl`` run once with the stand-alone files in place
of the project's constraints, on the release databases).

In the release run of ``make signoff`` at commit 42c2e5b the slice and the
delivered top passed ``signoff run --release``: SIGNOFF PASS with 29
checks on ``tsdf_slice`` and 31 on ``tsdf_top_corridor``. The release
notes give the runs and the limits that stay written down
(Mesarthim-TSDF release 1.2, section Open items).
