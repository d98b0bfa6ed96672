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
the specification. Figures come from the final databases of both levels,
built from an empty build folder at commit 923aab3, and from the sign-off
runs of commit 6bb258c that read them.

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
pins between x = 13.7 and 116.5 um, all in the hub's part of the edge.
In functional mode ``scan_en`` is low. Every chain leaves through an AND
with ``scan_en`` at its ``scan_out`` pin, so the outputs are constant low.
No scan flop selects its scan input, so ``scan_in`` has a setup false path
there (its hold check stays). The shift mode times every scan port at 100
MHz.

The block's port registers see the clock late: the mean arrival over the
top's registers is 441 ps after the ``clk`` pin at the slow corner, 321 ps
at the typical and 255 ps at the fast one, with every port register within
25 ps of that mean (sign-off run of the top, check clocks). The SoC
therefore either feeds ``clk`` early by that insertion delay, as the top
does for each slice, or times the block with its Liberty model, whose arcs
contain it. The Liberty model accordingly asks 290 to 350 ps of hold on
the inputs at the slow corner, which the SoC meets only with an early clock
or with delay on its side.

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
     - The input readies rise together. A beat that is valid in that first
       cycle moves in it.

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

The paging hub keeps up to eight accepted requests in order until their
responses are complete, and each slice holds two of them at a time. Beyond
that ``pg_req_ready`` stays low until a response finishes. Steps that are
updating the slot being read, or a READ queued behind another request, add
the stalls listed in the specification, section Slice pipeline.

Two rules bind the DMA:

* It must take ``pg_rd_`` beats without waiting for ``pg_req_`` or
  ``pg_wr_`` to accept anything. A response can wait on LOAD rows queued
  behind it, so a DMA that holds ``pg_rd_ready`` low until it has sent a
  later LOAD's rows can deadlock (interface specification, section
  Paging).
* The key beat and the 64 rows of a LOAD follow on ``pg_wr_`` in request
  order, and a LOAD's status beat leaves only after its last row.

Event stream
------------

``ev_`` carries FAIL events (a step that found no slot, with slice, reason,
frame and key) and one FRAME_DONE per frame, as given in the interface
specification, section Events on ev_data. The SoC may hold ``ev_ready`` low
for as long as it likes: steps and paging go on, failures beyond a slice's
small queue are dropped and counted in the next FRAME_DONE, and the
ingress holds ``pt_ready`` low on a FRAME_END once four frames are
outstanding. Events of one slice keep their order, and a frame's
FRAME_DONE follows all of its failures.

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
     - 2,811 to 2,812
   * - 4k+4 to 4k+7, slice k
     - ``scan_in[4k+4+j]``, ``scan_out[4k+4+j]``
     - 1,636 to 1,637

Shift with ``scan_en`` high at up to 100 MHz, with 3,000 ps of the period
on the tester's side of each port. Lockup latches stand where a chain
passes between the free clock and a gated branch, and the project's shift
simulation (``tests/scan``) flushes a pattern through every chain of both
levels.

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
south half of the hub. It holds no cell and no metal of the block on M1 to
M7 (checked on the routed top by ``flow/check_routed.tcl``). M8 straps
cross it at y = 58.3 to 59.0, 72.7 to 73.9 and 75.1 to 76.3 um, and M9
straps at x = 94.9 to 96.5 and 107.4 to 109.0 um. The block's LEF cuts the
keep-out out of its obstructions on every layer up to M7 and the implant
layers, and keeps only those real straps on M8 and M9, so that the SoC can
place and wire the monitor there.

Note that the LEF obstructs M1 to M9 all around it, so the monitor's own
wires can leave the keep-out only upwards through the gaps between those
straps. How the monitor connects to the SoC is not fixed by the
requirements and must be agreed.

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
shapes, which leaves free only the keep-out and strips of about 2 um along
the south and east edges. The slice links run east on M6 over the slices,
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
     - the top's sign-off timing and its macro checks; sign-off does not
       judge the Liberty against the slice's layout, which flat timing of
       both levels covers *(estimate where a figure rests on them)*
   * - Top LEF
     - ``tsdf_top.lef``
     - no sign-off check
   * - Top Liberty for the SoC
     - ``tsdf_top_{slow,typical,fast}.lib``
     - no sign-off check *(estimate: it rests on the slice's Liberty and
       on typical-only SRAM views)*
   * - SDC per mode
     - ``tsdf_top.{func,shift}.sdc``, ``tsdf_slice.{func,shift}.sdc``
     - their sources passed sign-off's SDC, constrained and exceptions
       checks; the stand-alone files only the read-back in a fresh sta
       session, with the same timing checks and worst slacks as the
       constraints they were written from

The stand-alone SDC files source nothing. The port budgets that the
project's constraints compute at run time are written out with the
register they count from as ``-reference_pin``, chosen at the slow corner.

The slice is signed off. The top is not: its sign-off run failed the
exception that has since moved to the flow's constraints, and the locked
aspect goal, which names figures that sign-off does not measure. The open
items, each with its figure, stand in the release notes (Mesarthim-TSDF
release 1.0, section Open items).
