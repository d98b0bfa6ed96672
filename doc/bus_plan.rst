Bus plan
========

Every long bus of Mesarthim-TSDF runs between the hub at the west end of
the die and one of the four slices east of it. Each slice has five links,
all flop to flop with credits and never with a ready over the long wires.
They start in the hub's step router, paging hub and event merge, run east
over the slices and end on the slice's link pins, which sit on M4 on its
west edge in the middle band (y 110.1 to 172.9 um on the die). The paging
and event ports sit on the hub's own edges, so every long bus starts in
the hub.

.. list-table::
   :header-rows: 1
   :widths: 10 34 34 14 8

   * - Bus
     - Hub to slice
     - Slice to hub
     - Hub unit
     - Credits
   * - ``step``
     - ``step_valid``, ``step_data`` (61 wires)
     - ``step_credit``
     - step router
     - 8
   * - ``pgreq``
     - ``pgreq_valid``, ``pgreq_data`` (8 wires)
     - ``pgreq_credit``
     - paging hub
     - 2
   * - ``pgwr``
     - ``pgwr_valid``, ``pgwr_data``, ``pgwr_last`` (130 wires)
     - ``pgwr_credit``
     - paging hub
     - 4
   * - ``pgrd``
     - ``pgrd_credit``
     - ``pgrd_valid``, ``pgrd_data``, ``pgrd_last``, ``pgrd_status``,
       ``pgrd_retired`` (164 wires)
     - paging hub
     - 2
   * - ``evt``
     - ``evt_credit``
     - ``evt_valid``, ``evt_data`` (58 wires)
     - event merge
     - 2

Floorplan of the links
----------------------

The slices stand in R0 at x = 130.5, 255.3, 380.2 and 505.0 um, with the
11.664 um channels between them (see the specification, section
Floorplan). The channels are the only top placement area east of the hub,
so the links are repeated there. A wire to ``u_slice0`` goes straight from
its flop in the hub to the pin. A wire to slice k (k = 1 to 3) gets a
repeater (BUFx6f) at the hub's east edge, x = 126 um, and one in the middle
of each channel it reaches, at x = 249, 374 and 499 um, and slice k's pin
hangs on the repeater in its own channel. A wire from slice k runs the same
way back. No wire therefore crosses more than one slice without a
repeater.

Over the slices, which keep M1 to M5, M6 is the only top layer that runs
east to west, since M7 runs north to south and M8 and M9 carry power. The
slices' pin band is only 63 um high, far too narrow for the 1,300 nets that
cross ``u_slice0``, so the repeaters stand on lanes spread over 270 um in
the order of the pins, and a wire turns to its pin inside the pin's own
channel. Timing repair adds a few buffers between a unit's flop and the
first link repeater in the hub.

A station is an extra flop on a link, and it adds one cycle to every loop
that passes it. The plan has none. A station on the step link and one on
its credit return would cost the credit loop two cycles, and that loop has
three to spare. The paging read has one cycle to spare, so
it could take a station on the request link or on the response link, but
not on both.

How the figures are counted
---------------------------

``flow/bus_plan.tcl`` reads the top's database, whose slice instances carry
the pins of the slice's abstract, and walks every wire of every bus of
every slice:

* A wire to a slice is walked back from the pin through buffers and
  inverters to the flop of the hub unit that launches it. A wire from a
  slice is walked forward to every first cell of the hub unit that takes
  it. A flop outside the unit on the way is a station.
* Stages are the launch flop plus the stations on the way out, and the
  stations plus the capturing register on the way back.
* Repeaters are the buffers and inverters outside the hub unit, that is
  the link repeaters and the buffers of timing repair. The inverter behind
  each scan flop's QN output belongs to the unit and is not counted. The
  table gives the most on any one wire.
* The longest hop is the longest distance between two cells of one wire,
  the repeater spacing. The longest wire is the sum of its hops. Both are
  lengths along the routed wires on a routed database and Manhattan
  distances between pins otherwise.
* Layers give each layer's share of the bus's routed length, leaving out
  layers under 5%.

The latency of each loop has two parts. The top's part is counted on the
database, as the fewest flops on any path through the netlist: from the
slice's ``step_credit`` pin through the router's credit flop and its launch
flop to the ``step_valid`` pin, and from the ``pg_req_valid`` port to the
``pgreq_valid`` pin and from the ``pgrd_valid`` pin to the ``pg_rd_valid``
port through the paging hub. Clock gates, scan inputs, macros and the
slices end a path. The port stages of the paging and event buses in the
second table are counted the same way, between the bus's valid pin and
its top port. The slice's part is fixed by its RTL:

* 3 cycles in the credit loop: the port flop, the step queue and the
  credit flop.
* 7 cycles in a paging read with idle banks: the port flop, the request
  queue, the lookup stage where the request takes effect, the bank
  address flop, the macro, the read mux flop and the response flop.

The testbench confirms both. Its ``paging_idle`` run measures 11 cycles
from the accepted READ to the first row on ``pg_rd_``, which is these 7
and the hub's 2 + 2 stages in the RTL. Its ``one_slice`` run shows each
slice taking 998 steps per 1,000 cycles with eight credits, so the credit
loop is at most 8, and the RTL counts 5.

The worst stage slack comes from flat timing (``make flat-timing``): each
run, in one mode at one corner, writes the worst setup and hold slack of
the paths through each slice's pins of each bus, credit wires included.
The table keeps the worst over all runs and names the run.

``make bus-plan`` runs flat timing and then the script on the top's final
database, and writes the tables below. It fails when a loop exceeds its
limit (8 cycles for the credit loop, 12 for the paging read), when a wire
cannot be traced, when the wires of one bus pass different numbers of
stations, when a bus has more or fewer stations than the plan, and on
negative or missing stage slack. ``make bus-plan-fails`` puts a station on
every step wire of ``u_slice3`` in memory (``BREAK=station``) and passes
only when the script then fails.

Results
-------

The figures below are still from the top's clock tree database, before
routing. Stations, repeaters and the top's stages are those of that
database, the lengths are Manhattan distances, there are no layers, and
flat timing has not run, because the top's routed netlist and SPEF do not
exist yet.

On this database no link has a station, so every slice has the RTL's 5
cycles in the credit loop and 11 in the paging read. A Manhattan length
counts each hop's turn to and from its lane, so a wire to ``u_slice3``
reads up to about 720 um for some 450 um of distance east. A few ``pgwr``
launch flops are placed near the hub's west edge, and their wires are the
longest.

.. bus plan tables begin

Written by ``flow/bus_plan.tcl`` from ``build/tsdf_top/cts.odb`` of ``tsdf_top`` (no wires, lengths as Manhattan distances between pins) and no flat timing.

.. list-table:: Loop latency in cycles: top stages counted on the database plus the slice's own
   :header-rows: 1
   :widths: 14 43 43

   * - Slice
     - Step credit loop (limit 8)
     - Paging read, first row (limit 12)
   * - u_slice0
     - 2 + 3 = **5**
     - 2 + 7 + 2 = **11**
   * - u_slice1
     - 2 + 3 = **5**
     - 2 + 7 + 2 = **11**
   * - u_slice2
     - 2 + 3 = **5**
     - 2 + 7 + 2 = **11**
   * - u_slice3
     - 2 + 3 = **5**
     - 2 + 7 + 2 = **11**

.. list-table:: Buses per slice (out / back)
   :header-rows: 1
   :widths: 9 7 8 7 12 7 8 7 7 10 9 9

   * - Slice
     - Bus
     - Wires
     - Stages
     - Port stages
     - Stations
     - Repeaters
     - Longest hop (um)
     - Longest wire (um)
     - Layers
     - Setup slack (ps)
     - Hold slack (ps)
   * - u_slice0
     - ``step``
     - 61 / 1
     - 1 / 1
     - no port
     - 0
     - 0 / 0
     - 66
     - 66
     - no wires
     - not run
     - not run
   * - u_slice0
     - ``pgreq``
     - 8 / 1
     - 1 / 1
     - 2 (pg_req_valid to pgreq_valid)
     - 0
     - 0 / 0
     - 28
     - 29
     - no wires
     - not run
     - not run
   * - u_slice0
     - ``pgwr``
     - 130 / 1
     - 1 / 1
     - 2 (pg_wr_valid to pgwr_valid)
     - 0
     - 0 / 0
     - 20
     - 24
     - no wires
     - not run
     - not run
   * - u_slice0
     - ``pgrd``
     - 1 / 164
     - 1 / 1
     - 2 (pgrd_valid to pg_rd_valid)
     - 0
     - 0 / 0
     - 51
     - 51
     - no wires
     - not run
     - not run
   * - u_slice0
     - ``evt``
     - 1 / 58
     - 1 / 1
     - 3 (evt_valid to ev_valid)
     - 0
     - 0 / 0
     - 25
     - 25
     - no wires
     - not run
     - not run
   * - u_slice1
     - ``step``
     - 61 / 1
     - 1 / 1
     - no port
     - 0
     - 2 / 2
     - 123
     - 356
     - no wires
     - not run
     - not run
   * - u_slice1
     - ``pgreq``
     - 8 / 1
     - 1 / 1
     - 2 (pg_req_valid to pgreq_valid)
     - 0
     - 3 / 2
     - 127
     - 297
     - no wires
     - not run
     - not run
   * - u_slice1
     - ``pgwr``
     - 130 / 1
     - 1 / 1
     - 2 (pg_wr_valid to pgwr_valid)
     - 0
     - 4 / 2
     - 124
     - 410
     - no wires
     - not run
     - not run
   * - u_slice1
     - ``pgrd``
     - 1 / 164
     - 1 / 1
     - 2 (pgrd_valid to pg_rd_valid)
     - 0
     - 3 / 2
     - 124
     - 246
     - no wires
     - not run
     - not run
   * - u_slice1
     - ``evt``
     - 1 / 58
     - 1 / 1
     - 3 (evt_valid to ev_valid)
     - 0
     - 2 / 2
     - 123
     - 282
     - no wires
     - not run
     - not run
   * - u_slice2
     - ``step``
     - 61 / 1
     - 1 / 1
     - no port
     - 0
     - 4 / 3
     - 135
     - 589
     - no wires
     - not run
     - not run
   * - u_slice2
     - ``pgreq``
     - 8 / 1
     - 1 / 1
     - 2 (pg_req_valid to pgreq_valid)
     - 0
     - 5 / 3
     - 140
     - 440
     - no wires
     - not run
     - not run
   * - u_slice2
     - ``pgwr``
     - 130 / 1
     - 1 / 1
     - 2 (pg_wr_valid to pgwr_valid)
     - 0
     - 5 / 3
     - 125
     - 511
     - no wires
     - not run
     - not run
   * - u_slice2
     - ``pgrd``
     - 1 / 164
     - 1 / 1
     - 2 (pgrd_valid to pg_rd_valid)
     - 0
     - 5 / 3
     - 162
     - 454
     - no wires
     - not run
     - not run
   * - u_slice2
     - ``evt``
     - 1 / 58
     - 1 / 1
     - 3 (evt_valid to ev_valid)
     - 0
     - 3 / 3
     - 190
     - 515
     - no wires
     - not run
     - not run
   * - u_slice3
     - ``step``
     - 61 / 1
     - 1 / 1
     - no port
     - 0
     - 6 / 4
     - 194
     - 713
     - no wires
     - not run
     - not run
   * - u_slice3
     - ``pgreq``
     - 8 / 1
     - 1 / 1
     - 2 (pg_req_valid to pgreq_valid)
     - 0
     - 7 / 4
     - 161
     - 581
     - no wires
     - not run
     - not run
   * - u_slice3
     - ``pgwr``
     - 130 / 1
     - 1 / 1
     - 2 (pg_wr_valid to pgwr_valid)
     - 0
     - 6 / 4
     - 177
     - 723
     - no wires
     - not run
     - not run
   * - u_slice3
     - ``pgrd``
     - 1 / 164
     - 1 / 1
     - 2 (pgrd_valid to pg_rd_valid)
     - 0
     - 7 / 4
     - 165
     - 584
     - no wires
     - not run
     - not run
   * - u_slice3
     - ``evt``
     - 1 / 58
     - 1 / 1
     - 3 (evt_valid to ev_valid)
     - 0
     - 6 / 4
     - 196
     - 648
     - no wires
     - not run
     - not run

.. bus plan tables end
