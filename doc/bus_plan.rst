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

The figures below come from the routed top of commit 65bdbc6 (its
``final.odb``, after both ECO stages) and from the flat timing of both
levels' final netlists and SPEF on that database.

No link has a station, so every slice keeps the RTL's 5 cycles in the
credit loop and 11 in the paging read, against limits of 8 and 12. The
links to ``u_slice0`` need no repeater, and a wire to ``u_slice3`` passes
up to seven. Over the slices the links run mostly on M6, as planned, and
near the hub they drop to M3 and M4. The tightest stage is the paging
response from the far slices into the hub, +45.4 ps of setup from
``u_slice3`` and +72.4 ps from ``u_slice2`` at the slow corner, and the
tightest hold is on ``u_slice0``'s links, +36 to +64 ps at the fast corner
after the top's ECO repaired them for flat timing. A station on the
response link would give that stage a full cycle but bring the paging read
to 12, the limit.

.. bus plan tables begin

Written by ``flow/bus_plan.tcl`` from ``build/tsdf_top/final.odb`` of ``tsdf_top`` (routed wires, lengths along the wires) and flat timing runs func fast, func slow, shift fast, shift slow.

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
     - 65
     - 65
     - M6 49%, M4 35%, M3 8%
     - 553.7 (func slow)
     - 38.3 (func fast)
   * - u_slice0
     - ``pgreq``
     - 8 / 1
     - 1 / 1
     - 2 (pg_req_valid to pgreq_valid)
     - 0
     - 0 / 0
     - 34
     - 37
     - M4 48%, M6 21%, M3 17%
     - 579.7 (func slow)
     - 39.7 (func fast)
   * - u_slice0
     - ``pgwr``
     - 130 / 1
     - 1 / 1
     - 2 (pg_wr_valid to pgwr_valid)
     - 0
     - 1 / 0
     - 21
     - 24
     - M2 57%, M4 22%, M3 22%
     - 515.0 (func slow)
     - 48.1 (func fast)
   * - u_slice0
     - ``pgrd``
     - 1 / 164
     - 1 / 1
     - 2 (pgrd_valid to pg_rd_valid)
     - 0
     - 0 / 0
     - 50
     - 50
     - M4 55%, M6 26%, M3 12%
     - 440.8 (func slow)
     - 63.6 (func fast)
   * - u_slice0
     - ``evt``
     - 1 / 58
     - 1 / 1
     - 3 (evt_valid to ev_valid)
     - 0
     - 0 / 0
     - 24
     - 24
     - M4 59%, M3 33%, M5 5%
     - 479.7 (func slow)
     - 36.3 (func fast)
   * - u_slice1
     - ``step``
     - 61 / 1
     - 1 / 1
     - no port
     - 0
     - 4 / 2
     - 144
     - 373
     - M3 40%, M6 37%, M5 12%
     - 355.9 (func slow)
     - 77.1 (func fast)
   * - u_slice1
     - ``pgreq``
     - 8 / 1
     - 1 / 1
     - 2 (pg_req_valid to pgreq_valid)
     - 0
     - 3 / 2
     - 129
     - 312
     - M6 57%, M3 18%, M4 14%
     - 454.8 (func slow)
     - 81.3 (func fast)
   * - u_slice1
     - ``pgwr``
     - 130 / 1
     - 1 / 1
     - 2 (pg_wr_valid to pgwr_valid)
     - 0
     - 4 / 2
     - 124
     - 405
     - M6 43%, M3 37%, M5 12%
     - 361.0 (func slow)
     - 45.6 (func fast)
   * - u_slice1
     - ``pgrd``
     - 1 / 164
     - 1 / 1
     - 2 (pgrd_valid to pg_rd_valid)
     - 0
     - 3 / 2
     - 139
     - 241
     - M6 71%, M3 20%, M4 6%
     - 242.8 (func slow)
     - 95.2 (func fast)
   * - u_slice1
     - ``evt``
     - 1 / 58
     - 1 / 1
     - 3 (evt_valid to ev_valid)
     - 0
     - 2 / 2
     - 123
     - 284
     - M6 49%, M3 31%, M5 14%
     - 268.8 (func slow)
     - 57.7 (func fast)
   * - u_slice2
     - ``step``
     - 61 / 1
     - 1 / 1
     - no port
     - 0
     - 4 / 3
     - 144
     - 611
     - M6 54%, M3 28%, M5 9%
     - 293.5 (func slow)
     - 101.4 (func fast)
   * - u_slice2
     - ``pgreq``
     - 8 / 1
     - 1 / 1
     - 2 (pg_req_valid to pgreq_valid)
     - 0
     - 5 / 3
     - 143
     - 443
     - M6 66%, M4 14%, M3 13%
     - 286.9 (func slow)
     - 123.6 (func fast)
   * - u_slice2
     - ``pgwr``
     - 130 / 1
     - 1 / 1
     - 2 (pg_wr_valid to pgwr_valid)
     - 0
     - 5 / 3
     - 195
     - 554
     - M6 65%, M3 17%, M4 11%
     - 258.6 (func slow)
     - 74.2 (func fast)
   * - u_slice2
     - ``pgrd``
     - 1 / 164
     - 1 / 1
     - 2 (pgrd_valid to pg_rd_valid)
     - 0
     - 5 / 3
     - 177
     - 458
     - M6 75%, M4 14%, M3 8%
     - 72.4 (func slow)
     - 154.2 (func fast)
   * - u_slice2
     - ``evt``
     - 1 / 58
     - 1 / 1
     - 3 (evt_valid to ev_valid)
     - 0
     - 3 / 3
     - 194
     - 519
     - M6 67%, M3 14%, M4 8%
     - 184.4 (func slow)
     - 85.4 (func fast)
   * - u_slice3
     - ``step``
     - 61 / 1
     - 1 / 1
     - no port
     - 0
     - 6 / 4
     - 193
     - 811
     - M6 62%, M3 20%, M4 9%
     - 156.9 (func slow)
     - 143.9 (func fast)
   * - u_slice3
     - ``pgreq``
     - 8 / 1
     - 1 / 1
     - 2 (pg_req_valid to pgreq_valid)
     - 0
     - 7 / 4
     - 134
     - 576
     - M6 73%, M4 11%, M3 10%
     - 233.3 (func slow)
     - 131.0 (func fast)
   * - u_slice3
     - ``pgwr``
     - 130 / 1
     - 1 / 1
     - 2 (pg_wr_valid to pgwr_valid)
     - 0
     - 6 / 4
     - 177
     - 699
     - M6 73%, M3 14%, M4 8%
     - 140.2 (func slow)
     - 85.2 (func fast)
   * - u_slice3
     - ``pgrd``
     - 1 / 164
     - 1 / 1
     - 2 (pgrd_valid to pg_rd_valid)
     - 0
     - 7 / 4
     - 165
     - 583
     - M6 85%, M3 7%, M4 5%
     - 45.4 (func slow)
     - 160.4 (func fast)
   * - u_slice3
     - ``evt``
     - 1 / 58
     - 1 / 1
     - 3 (evt_valid to ev_valid)
     - 0
     - 6 / 4
     - 214
     - 655
     - M6 72%, M3 11%, M4 8%
     - 49.4 (func slow)
     - 195.9 (func fast)

.. bus plan tables end
