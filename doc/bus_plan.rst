Bus plan
========

Every long bus of Mesarthim-TSDF runs between the hub at the west end of
the die and one of the four slices east of it. Each slice has five links,
all flop to flop with credits and never with a ready over the long wires,
and one clock trunk. The links start in the hub's step router, paging hub
and event merge, run east over the slices and end on the slice's link
pins, which sit on M4 on its west edge in the middle band (y 110.1 to
172.9 um on the die). The paging and event ports sit on the hub's own
edges, so every long bus starts in the hub.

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
   * - clock
     - ``clk``
     -
     - clock tree
     -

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
repeater. Timing repair adds buffers between a unit's flop and the first
link repeater in the hub (the "hub" column of the repeater table). The
tables count no buffer at all on the links to ``u_slice0``, the one slice
without link repeaters.

Over the slices, which keep M1 to M5, M6 is the only top layer that runs
east to west, since M7 runs north to south and M8 and M9 carry power. The
slices' pin band is only 63 um high, far too narrow for the links that
cross ``u_slice0``, so the repeaters stand on lanes spread over 270 um in
the order of the pins, and a wire turns to its pin inside the pin's own
channel, on M3 and M5.

The clock reaches the slices on a trunk of BUFx12f buffers, one in the hub
beside ``u_slice0`` and one in the middle of each channel. Each feeds the
next and a BUFx8 tap for its slice, with BUFx4 delay cells after the
tap. The trunk runs on M6 at the height of the slices' clock pins. It feeds
each slice early by the slice's own mean insertion delay, so that the
slice's port flops and the top's link flops see the same edge.

A station is an extra flop on a link, and it adds one cycle to every loop
that passes it. The plan has none. A station on the step link and one on
its credit return would cost the credit loop two cycles, and that loop has
three to spare. The paging read has one cycle to spare, so it could take a
station on the request link or on the response link, but not on both.

Sharing M6 and M7 with the power grid
-------------------------------------

The top's M8 straps run east to west over the slices, 2 um wide and 1 um
apart, VDD and VSS in turn, so each net has a strap every 6 um (the
specification, section Power). Wherever an M8 strap crosses a slice M5
strap of its net, a via stack goes down to M5. Along an M8 strap the stacks
therefore stand 2.976 um apart, the pitch of the slice's straps, and along
a slice strap 6 um apart. A slice is 274.32 um high, so about 90 M8 straps
cross it with stacks.

Over ``u_slice0`` to ``u_slice2``, which the links cross, a stack keeps
three rows of cuts, so it passes M6 as a pad of about 0.05 by 0.21 um and
M7 as one of 0.03 by 0.21 um. An M6 track that runs into a pad is lost
across the whole slice, because the next pad on that track is only 2.976
um further on. A pad takes four or five M6 tracks (0.21 um of pad plus a
wire's half width and spacing, 0.048 um, on either side, over the 0.064 um
pitch), so the stacks under the M8 straps take about 430 of a slice's
4,286 M6 tracks. Over ``u_slice3``, which no link crosses, a stack takes
eight rows, a pad 0.6 um high and about eleven tracks, nearly 1,000 in
all.

The middle stacks add to this. Every slice strap gets four stacks of eight
rows around the slices' middle line (y = 141.48 um), where the top's drop
run draws a slice's current. Their M6 pads are 0.6 um high and 0.7 um
apart, from y = 139.78 to 143.18 um, and take about 55 more M6 tracks, a
few of them already lost under an M8 strap. Beside each slice strap an M7
bar 0.6 um wide and 4.2 um high climbs from the pads to the M8 strap of
its net. The table of top tracks counts the result on the final database:
470 of the 4,286 M6 tracks (11%) are blocked over ``u_slice0`` to
``u_slice2`` and 1,002 (23%) over ``u_slice3``. On M7 the three-row pads
take two tracks at each of the 76 strap positions, 152 of 1,768, and each
middle bar about eleven more, so the table counts 969 to 988 M7 tracks
(55% to 56%) blocked somewhere over a slice. The 152 under the pads are
lost over the whole height, the rest only across the 5 um of the middle
band, which a north-south wire can cross on the 780 to 800 tracks between
the bars.

Eight rows everywhere would have taken about 1,000 M6 tracks over every
slice, as over ``u_slice3``, which is why the stacks keep three rows where
the links run.

M7 carries almost no top wire over the slices (42 um over ``u_slice0``,
none over the others), so the middle bars cost the links nothing. The
links change lanes and reach their pins in the channels, where the top has
every layer.

The close view below is taken at the middle of ``u_slice1``, where the
middle stacks stand.

Keep-out and channels
---------------------

The keep-out for the process and thermal monitor stands at (93.3, 58.3) to
(118.3, 83.3) um, in the south half of the hub, 12.2 um west of
``u_slice0`` and well south of the link pin band. It has a placement
blockage and routing blockages on M1 to M7. Most links leave the hub north
of it, since their units and the link band lie there. The few that pass it
within its width are counted in the tables, and the nearest wire runs
along its edge on M3, outside it (``flow/check_routed.tcl`` holds the
routed top to an empty keep-out).

Each channel is 11.664 um wide and 283 um high, about 3,300 um2. It holds
one repeater column for every link that goes further east, and the clock
trunk buffers of its slice. The channel west of ``u_slice1`` holds the
most, one repeater for each of the 1,306 nets to ``u_slice1`` to
``u_slice3`` (their 1,278 link wires, resets and scan ports), and its cells
take 6% of its area, so the channels have room for stations or wider
repeaters should a later floorplan need them.

.. image:: ../runs/img/top_buses.png
   :width: 700

The routed top with only the link and clock trunk nets drawn: M6 blue, M7
red, M5 purple, M4 orange, M3 green, M2 light blue, the clock trunk black,
repeaters dark grey, the slices light grey and the keep-out hatched red.
The dotted rows over the slices are the stack pads under the M8 straps,
and the dark row across their middle is the middle stacks' M7 bars.

.. image:: ../runs/img/top_buses_detail.png
   :width: 400

An 8 by 4 um close view at the middle of ``u_slice1``: the middle
stacks' M6 pads (dark blue) and M7 bars (dark red) at three slice straps,
and one M6 link (blue) passing north of them.

Both pictures are drawn by ``flow/bus_plan_picture.py`` from the wires that
``flow/bus_plan.tcl`` writes out of the final database (``make
bus-plan``).

Derivation of the main numbers
------------------------------

Wires per slice. Counting the bus table above, a slice takes 61 + 8 + 130 +
1 + 1 = 201 wires from the hub and returns 1 + 1 + 1 + 164 + 58 = 225, so
426 link wires in all. With ``clk``, ``rst_n``, ``scan_en`` and four scan
inputs and outputs, a slice has 437 pins on its west edge, which at three
M4 tracks (0.144 um) each fill the 63 um pin band.

Wires over each slice. Slice k is crossed by the links of every slice east
of it: 3 x 426 = 1,278 wires over ``u_slice0``, 852 over ``u_slice1``, 426
over ``u_slice2`` and none over ``u_slice3``, plus the clock trunk, the
slices' resets and their scan ports. The table of top tracks counts the
nets that cross each slice's centre line on M6, as links with the clock
trunk and others. On the final top that is exactly the sum plus one trunk
net over each of ``u_slice0`` to ``u_slice2`` (1,279, 853 and 427).

Track use. A slice is 274.32 um high, so M6 gives 274.32 / 0.064 = 4,286
tracks over it, of which the table of top tracks finds 470 blocked over
``u_slice0`` to ``u_slice2``. Over ``u_slice0`` the 1,307 nets that cross
it on M6 therefore use 1,307 / 3,816 = 34% of the free M6 tracks. Had the
links stayed in the slices' 63 um pin band, they would have had 981
tracks, about 840 of them clear of the stacks, for 1,278 wires. That is
why the repeaters stand on lanes spread over 271 um (y = 6 to 277 um),
4,234 tracks of which 3,764 are free.

Repeater spacing. The repeater columns stand 124.85 um apart, a slice
(113.184 um) plus a channel (11.664 um), and the first is at the hub's east
edge. A hop between columns is longer than that by the turn between lanes,
and the longest hops in the tables (up to 207 um) run from a unit's flop
deep in the hub to the first column, or from a slice's pin to its channel
column and on to the lane of the next. A 125 um run on M6 from a BUFx6f
keeps the slew within its limit at the slow corner (sign-off, check
electrical). The tightest stage, the paging write data to ``u_slice2``
through up to five repeaters, still leaves 18.1 ps of setup slack at the
slow corner (flat timing, table below).

Latency. The credit loop is the router's launch flop and its credit flop,
2 cycles counted in the top's netlist, plus the slice's port flop, queue
and credit flop, 3 cycles, so 5 against 8. A credit loop of L cycles would
hold a slice to 8 / L steps a cycle once L is over 8, and the testbench's
one-slice run shows each slice taking 998 steps per 1,000 cycles. The
paging read is the hub's port and launch flops (2), the slice's 7 cycles
(port flop, request queue, lookup, bank address flop, macro, read mux
flop, response flop) and the hub's return buffer and port flop (2), so 11
against 12, which the testbench's ``paging_idle`` run measures too.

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
  the link repeaters and the buffers of timing and hold repair. The
  inverter behind each scan flop's QN output belongs to the unit and is not
  counted. The table gives the most on any one wire, then every repeater
  of the bus by cell and by column: hub (repair buffers inside the hub),
  hub edge, and channel k west of slice k, each with its mean x.
* The longest hop is the longest routed net between two cells of one wire,
  the repeater spacing. The longest wire is the sum of its hops. Both are
  lengths along the routed wires on a routed database and Manhattan
  distances between pins otherwise.
* The layer table gives each layer's routed length summed over all wires
  of the bus, with its share, leaving out layers under 1%.
* The clock trunk is walked back from each slice's clock pin to the
  ``clk`` port. Its path length and layers count whole nets, so the
  trunk's branches to the other slices are in them too. Its arrival at the
  slice's clock pin is read with the flat run's SPEF of the top and the
  functional SDC, midway between early and late, against the mean arrival
  at the top's registers. The lead is their difference, and the lead error
  is the lead less the slice's own mean insertion delay, 233.3 ps slow
  and 145.2 ps fast. ``flow/slice_latency_top.tcl`` measures it on the
  slice's final database with its extracted wires, one corner a session,
  ahead of the top's clock tree stage (``slice_latency_slow.txt`` and
  ``slice_latency_fast.txt`` in the top's build folder). The tree aims
  at the slow figure and reports both in ``cts.log`` ("fed ... early
  for"). A negative error means the slice's clock comes that much later
  than planned.
* Tracks are the M6 and M7 tracks of the top's track grid within the
  slice. A track is blocked where a power shape on that layer lies within
  a wire's half width and spacing of it anywhere over the slice.
* The channels count every cell between two slices, fillers and taps
  aside, and their use is cell area over channel area.

The latency of each loop has two parts. The top's part is counted on the
database, as the fewest flops on any path through the netlist: from the
slice's ``step_credit`` pin through the router's credit flop and its launch
flop to the ``step_valid`` pin, and from the ``pg_req_valid`` port to the
``pgreq_valid`` pin and from the ``pgrd_valid`` pin to the ``pg_rd_valid``
port through the paging hub. Clock gates, scan inputs, macros and the
slices end a path. The port stages of the paging and event buses are
counted the same way, between the bus's valid pin and its top port. The
slice's part is fixed by its RTL, 3 cycles in the credit loop and 7 in the
paging read, as derived above.

The testbench's figures come from the top's sign-off run, from the bench on
the RTL and from the gate-level runs on the netlist that sign-off wrote
from the same database. The script refuses them when that run read another
database. The worst stage slack comes from flat timing (``make
flat-timing``): each run, in one mode at one corner, writes the worst setup
and hold slack of the paths through each slice's pins of each bus, credit
wires included. The table keeps the worst of the two modes at each corner.

``make bus-plan`` runs flat timing and then the script on the top's final
database, writes the tables below and draws the pictures (``make
bus-plan-tables`` skips flat timing and takes its last runs). It fails when
a loop exceeds its limit, when a wire cannot be traced, when the wires of
one bus pass different numbers of stations, when a bus has more or fewer
stations than the plan, on negative or missing stage slack, and on
testbench figures of another database. ``make bus-plan-fails`` puts a
station on every step wire of ``u_slice3`` in memory (``BREAK=station``)
and then offers the slice's sign-off run for the testbench's figures, and
passes only when the script fails on each.

Results
-------

The figures below come from the top built at commit 923aab3 (run record
"Both levels rebuilt from an empty build folder"): its ``final.odb``, the
flat timing of both levels' final netlists and SPEF on it, and the top's
sign-off run of commit 6bb258c on it, whose testbench figures they quote.
The final build of commit 741e1ed has the same DEF and netlist byte for
byte and the same flat timing to the tenth of a picosecond, and its
sign-off run read the same ``paging_read_cycles`` of 11
(``runs/signoff.csv``), so the tables hold for it.

The tables themselves are regenerated from the delivered top of release
1.1, the monitor corridor ECO on that database, with the flat runs and the
testbench runs of a release run (commit a08be06); regenerated again from
the release run at commit aa0cd02, whose flat timing counts its port
budgets from sign-off's register, they came out byte for byte the same,
since no bus stage starts or ends at a port. The ECO moved no link
wire: every routed length, repeater and loop count is as before. Five
rerouted clock nets of the step router moved the mean clock arrival over
the top's registers from 520.1 to 520.2 ps at the slow corner, and the
worst stage slacks by 0.3 ps at most (setup of ``u_slice3`` ``pgrd`` at
the slow corner, 162.2 to 161.9 ps). The prose keeps the figures of the 923aab3
top where they differ by no more than that.

No link has a station, so every slice keeps 5 cycles in the credit loop
and 11 in the paging read, against limits of 8 and 12, and the testbench
agrees on the RTL and on the final netlist. The links to ``u_slice0`` need
no repeater, and a wire to ``u_slice3`` passes up to seven. Over the slices
the links run on M6, as planned, and near the hub they drop to M3 and M4.
The tightest stage is the paging write data to ``u_slice2``, +18.1 ps of
setup at the slow corner, and the next are the step link to ``u_slice3``
(+125.8 ps) and the paging response from ``u_slice2`` and ``u_slice3``
(+137.4 and +146.4 ps). The tightest hold is on ``u_slice0``'s paging
response, +17.5 ps at the fast corner. A station on the write link would
give that stage a full cycle, but it would also add a cycle to every
paging write, and the stage meets timing without one.

The clock trunk leads each slice by up to 5.5 ps less than the slice's
insertion delay at the slow corner, and by 22 to 38 ps less at the fast
one, the far slices most. The trunk's arrivals here are timed on the
top's own SPEF in one session, and the mean of 294.9 ps at the fast
corner is 8 ps under the flat timing's 303.3 ps. The links' hold slack at
the far slices is over 100 ps, so the fast corner's shortfall costs them
nothing.

.. bus plan tables begin

Written by ``flow/bus_plan.tcl`` from ``build/tsdf_top_corridor/final.odb`` of ``tsdf_top`` (routed wires, lengths along the wires), flat timing runs func fast, func slow, shift fast, shift slow, and the testbench runs of the sign-off run in ``build/signoff/tsdf_top_corridor``.

.. list-table:: Loop latency in cycles: top stages counted on the database plus the slice's own, with the testbench beside them (final netlist / RTL)
   :header-rows: 1
   :widths: 12 20 24 20 24

   * - Slice
     - Step credit loop (limit 8)
     - One-slice run, steps per 1,000 cycles
     - Paging read, first row (limit 12)
     - ``paging_read_cycles``, worst slice
   * - u_slice0
     - 2 + 3 = **5**
     - 998 / 998
     - 2 + 7 + 2 = **11**
     - 11 / 11
   * - u_slice1
     - 2 + 3 = **5**
     - 998 / 998
     - 2 + 7 + 2 = **11**
     - 11 / 11
   * - u_slice2
     - 2 + 3 = **5**
     - 998 / 998
     - 2 + 7 + 2 = **11**
     - 11 / 11
   * - u_slice3
     - 2 + 3 = **5**
     - 998 / 998
     - 2 + 7 + 2 = **11**
     - 11 / 11

.. list-table:: Stations and repeaters per bus (out / back)
   :header-rows: 1
   :widths: 8 6 8 6 7 12 8 12 17 7 7

   * - Slice
     - Bus
     - Wires
     - Stations
     - Stages
     - Port stages
     - Repeaters on a wire
     - Repeater cells
     - Repeater columns, x (um)
     - Longest hop (um)
     - Longest wire (um)
   * - u_slice0
     - ``step``
     - 61 / 1
     - 0
     - 1 / 1
     - no port
     - 0 / 0
     - none
     - none
     - 60
     - 63
   * - u_slice0
     - ``pgreq``
     - 8 / 1
     - 0
     - 1 / 1
     - 2 (pg_req_valid to pgreq_valid)
     - 0 / 0
     - none
     - none
     - 36
     - 37
   * - u_slice0
     - ``pgwr``
     - 130 / 1
     - 0
     - 1 / 1
     - 2 (pg_wr_valid to pgwr_valid)
     - 0 / 0
     - none
     - none
     - 34
     - 38
   * - u_slice0
     - ``pgrd``
     - 1 / 164
     - 0
     - 1 / 1
     - 2 (pgrd_valid to pg_rd_valid)
     - 0 / 0
     - none
     - none
     - 55
     - 55
   * - u_slice0
     - ``evt``
     - 1 / 58
     - 0
     - 1 / 1
     - 3 (evt_valid to ev_valid)
     - 0 / 0
     - none
     - none
     - 37
     - 37
   * - u_slice1
     - ``step``
     - 61 / 1
     - 0
     - 1 / 1
     - no port
     - 3 / 2
     - 124 BUFx6f, 13 BUFx2
     - hub 13, hub edge 62 at 126, channel 1 62 at 249
     - 136
     - 355
   * - u_slice1
     - ``pgreq``
     - 8 / 1
     - 0
     - 1 / 1
     - 2 (pg_req_valid to pgreq_valid)
     - 3 / 2
     - 18 BUFx6f, 7 BUFx2
     - hub 6, hub edge 10 at 126, channel 1 9 at 249
     - 123
     - 226
   * - u_slice1
     - ``pgwr``
     - 130 / 1
     - 0
     - 1 / 1
     - 2 (pg_wr_valid to pgwr_valid)
     - 3 / 2
     - 262 BUFx6f, 1 BUFx2
     - hub 1, hub edge 131 at 126, channel 1 131 at 249
     - 128
     - 361
   * - u_slice1
     - ``pgrd``
     - 1 / 164
     - 0
     - 1 / 1
     - 2 (pgrd_valid to pg_rd_valid)
     - 3 / 2
     - 330 BUFx6f, 1 BUFx2
     - hub 1, hub edge 165 at 126, channel 1 165 at 249
     - 146
     - 246
   * - u_slice1
     - ``evt``
     - 1 / 58
     - 0
     - 1 / 1
     - 3 (evt_valid to ev_valid)
     - 2 / 2
     - 118 BUFx6f
     - hub edge 59 at 126, channel 1 59 at 249
     - 129
     - 317
   * - u_slice2
     - ``step``
     - 61 / 1
     - 0
     - 1 / 1
     - no port
     - 4 / 3
     - 186 BUFx6f, 61 BUFx2
     - hub 54, hub edge 69 at 126, channel 1 62 at 249, channel 2 62 at 374
     - 144
     - 538
   * - u_slice2
     - ``pgreq``
     - 8 / 1
     - 0
     - 1 / 1
     - 2 (pg_req_valid to pgreq_valid)
     - 5 / 3
     - 27 BUFx6f, 8 BUFx2, 7 BUFx3
     - hub 12, hub edge 12 at 126, channel 1 9 at 249, channel 2 9 at 374
     - 125
     - 385
   * - u_slice2
     - ``pgwr``
     - 130 / 1
     - 0
     - 1 / 1
     - 2 (pg_wr_valid to pgwr_valid)
     - 5 / 3
     - 453 BUFx6f, 36 BUFx12, 4 BUFx2, 2 HB1xp67
     - hub 102, hub edge 131 at 126, channel 1 131 at 249, channel 2 131 at 374
     - 135
     - 527
   * - u_slice2
     - ``pgrd``
     - 1 / 164
     - 0
     - 1 / 1
     - 2 (pgrd_valid to pg_rd_valid)
     - 4 / 3
     - 495 BUFx6f, 1 BUFx2
     - hub 1, hub edge 165 at 126, channel 1 165 at 249, channel 2 165 at 374
     - 168
     - 447
   * - u_slice2
     - ``evt``
     - 1 / 58
     - 0
     - 1 / 1
     - 3 (evt_valid to ev_valid)
     - 3 / 3
     - 177 BUFx6f
     - hub edge 59 at 126, channel 1 59 at 249, channel 2 59 at 374
     - 196
     - 516
   * - u_slice3
     - ``step``
     - 61 / 1
     - 0
     - 1 / 1
     - no port
     - 7 / 4
     - 248 BUFx6f, 106 BUFx3, 14 BUFx2
     - hub 109, hub edge 73 at 127, channel 1 62 at 249, channel 2 62 at 374, channel 3 62 at 499
     - 142
     - 719
   * - u_slice3
     - ``pgreq``
     - 8 / 1
     - 0
     - 1 / 1
     - 2 (pg_req_valid to pgreq_valid)
     - 7 / 4
     - 36 BUFx6f, 18 BUFx3, 5 BUFx5
     - hub 18, hub edge 14 at 126, channel 1 9 at 249, channel 2 9 at 374, channel 3 9 at 499
     - 161
     - 580
   * - u_slice3
     - ``pgwr``
     - 130 / 1
     - 0
     - 1 / 1
     - 2 (pg_wr_valid to pgwr_valid)
     - 7 / 4
     - 570 BUFx6f, 29 BUFx12, 13 BUFx2, 2 HB1xp67, 2 BUFx3
     - hub 91, hub edge 132 at 126, channel 1 131 at 249, channel 2 131 at 374, channel 3 131 at 499
     - 178
     - 650
   * - u_slice3
     - ``pgrd``
     - 1 / 164
     - 0
     - 1 / 1
     - 2 (pgrd_valid to pg_rd_valid)
     - 7 / 4
     - 660 BUFx6f, 2 BUFx3, 1 BUFx5
     - hub 2, hub edge 166 at 126, channel 1 165 at 249, channel 2 165 at 374, channel 3 165 at 499
     - 171
     - 579
   * - u_slice3
     - ``evt``
     - 1 / 58
     - 0
     - 1 / 1
     - 3 (evt_valid to ev_valid)
     - 6 / 4
     - 236 BUFx6f, 1 BUFx2, 1 BUFx3
     - hub 1, hub edge 60 at 126, channel 1 59 at 249, channel 2 59 at 374, channel 3 59 at 499
     - 207
     - 649

.. list-table:: Routed length per layer, all wires of the bus (um)
   :header-rows: 1
   :widths: 12 10 78

   * - Slice
     - Bus
     - Layers
   * - u_slice0
     - ``step``
     - M4 1003 (30%), M6 805 (24%), M3 796 (24%), M5 500 (15%), M7 157 (5%), M2 38 (1%)
   * - u_slice0
     - ``pgreq``
     - M6 120 (45%), M4 66 (25%), M3 34 (13%), M5 25 (9%), M7 14 (5%), M2 8 (3%)
   * - u_slice0
     - ``pgwr``
     - M4 1294 (73%), M3 300 (17%), M2 84 (5%), M6 78 (4%), M5 18 (1%)
   * - u_slice0
     - ``pgrd``
     - M4 2005 (56%), M6 880 (25%), M3 458 (13%), M5 139 (4%), M7 54 (2%), M2 51 (1%)
   * - u_slice0
     - ``evt``
     - M4 545 (62%), M3 197 (22%), M6 103 (12%), M2 17 (2%), M5 12 (1%)
   * - u_slice1
     - ``step``
     - M3 8007 (42%), M6 7682 (40%), M5 2148 (11%), M4 1020 (5%)
   * - u_slice1
     - ``pgreq``
     - M6 1124 (57%), M3 552 (28%), M5 163 (8%), M4 112 (6%), M2 15 (1%)
   * - u_slice1
     - ``pgwr``
     - M6 16295 (44%), M3 12427 (33%), M5 5510 (15%), M4 1680 (5%), M7 1202 (3%)
   * - u_slice1
     - ``pgrd``
     - M6 21528 (69%), M3 5308 (17%), M4 2691 (9%), M5 1285 (4%), M2 173 (1%)
   * - u_slice1
     - ``evt``
     - M6 7561 (47%), M3 4903 (31%), M5 1971 (12%), M4 1336 (8%), M7 211 (1%)
   * - u_slice2
     - ``step``
     - M6 15556 (57%), M3 7402 (27%), M5 2435 (9%), M4 1423 (5%), M7 395 (1%)
   * - u_slice2
     - ``pgreq``
     - M6 2371 (71%), M3 471 (14%), M5 247 (7%), M4 179 (5%), M7 37 (1%), M2 20 (1%)
   * - u_slice2
     - ``pgwr``
     - M6 38066 (62%), M3 10372 (17%), M4 8075 (13%), M5 3691 (6%), M2 623 (1%), M7 417 (1%)
   * - u_slice2
     - ``pgrd``
     - M6 47756 (77%), M4 6626 (11%), M3 5562 (9%), M5 1596 (3%), M7 461 (1%)
   * - u_slice2
     - ``evt``
     - M6 16576 (66%), M3 4400 (18%), M5 2089 (8%), M4 1118 (4%), M7 677 (3%)
   * - u_slice3
     - ``step``
     - M6 25143 (66%), M3 6809 (18%), M4 3412 (9%), M5 2550 (7%), M7 258 (1%)
   * - u_slice3
     - ``pgreq``
     - M6 3645 (77%), M3 523 (11%), M4 288 (6%), M5 252 (5%), M2 24 (1%)
   * - u_slice3
     - ``pgwr``
     - M6 52031 (70%), M3 10309 (14%), M4 7556 (10%), M5 3811 (5%), M2 438 (1%)
   * - u_slice3
     - ``pgrd``
     - M6 66312 (85%), M3 5440 (7%), M4 4114 (5%), M5 1527 (2%)
   * - u_slice3
     - ``evt``
     - M6 27435 (76%), M3 3675 (10%), M5 2898 (8%), M4 1294 (4%), M7 836 (2%)

.. list-table:: Worst stage slack from flat timing (ps), functional mode unless named
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Slice
     - Bus
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - u_slice0
     - ``step``
     - 505.3
     - 737.5
     - 78.7
     - 44.9
   * - u_slice0
     - ``pgreq``
     - 538.4
     - 757.5
     - 85.8
     - 47.1
   * - u_slice0
     - ``pgwr``
     - 532.0
     - 754.0
     - 66.6
     - 34.6
   * - u_slice0
     - ``pgrd``
     - 520.2
     - 708.6
     - 28.6
     - 17.5
   * - u_slice0
     - ``evt``
     - 561.8
     - 734.4
     - 38.6
     - 24.2
   * - u_slice1
     - ``step``
     - 296.4
     - 578.0
     - 220.6
     - 124.7
   * - u_slice1
     - ``pgreq``
     - 398.9
     - 662.3
     - 195.0
     - 123.5
   * - u_slice1
     - ``pgwr``
     - 330.9
     - 589.3
     - 231.6
     - 105.0
   * - u_slice1
     - ``pgrd``
     - 359.6
     - 617.5
     - 131.1
     - 87.1
   * - u_slice1
     - ``evt``
     - 390.9
     - 605.0
     - 188.9
     - 128.9
   * - u_slice2
     - ``step``
     - 260.1
     - 543.0
     - 314.6
     - 156.8
   * - u_slice2
     - ``pgreq``
     - 291.5
     - 596.9
     - 287.1
     - 165.6
   * - u_slice2
     - ``pgwr``
     - 18.1
     - 465.6
     - 312.2
     - 161.1
   * - u_slice2
     - ``pgrd``
     - 137.4
     - 459.7
     - 207.9
     - 142.2
   * - u_slice2
     - ``evt``
     - 290.9
     - 517.5
     - 239.4
     - 162.7
   * - u_slice3
     - ``step``
     - 125.8
     - 490.1
     - 377.0
     - 181.6
   * - u_slice3
     - ``pgreq``
     - 229.7
     - 567.8
     - 387.1
     - 193.1
   * - u_slice3
     - ``pgwr``
     - 171.6
     - 455.0
     - 306.6
     - 145.1
   * - u_slice3
     - ``pgrd``
     - 146.4
     - 432.6
     - 307.4
     - 207.4
   * - u_slice3
     - ``evt``
     - 161.9
     - 429.9
     - 395.4
     - 220.9

.. list-table:: Clock trunk to each slice: cells on the path, and arrival at the slice's clock pin / mean of the top's registers / lead (ps), with the lead less the slice's own insertion delay
   :header-rows: 1
   :widths: 9 13 17 7 18 12 6 12 6

   * - Slice
     - Cells
     - Columns, x (um)
     - Path (um)
     - Layers (um)
     - Slow
     - Lead error
     - Fast
     - Lead error
   * - u_slice0
     - 6 BUFx4, 2 BUFx12f, 1 BUFx8
     - hub 1, hub edge 8 at 127
     - 259
     - M6 246 (95%), M2 4 (1%), M4 3 (1%), M3 3 (1%), M7 2 (1%)
     - 292.4 / 520.2 / 227.8
     - -5.5
     - 171.4 / 294.9 / 123.5
     - -21.7
   * - u_slice1
     - 4 BUFx4, 3 BUFx12f, 1 BUFx8
     - hub 1, hub edge 1 at 127, channel 1 6 at 250
     - 386
     - M6 370 (96%), M4 7 (2%), M3 4 (1%), M2 3 (1%)
     - 289.8 / 520.2 / 230.4
     - -2.9
     - 175.3 / 294.9 / 119.6
     - -25.6
   * - u_slice2
     - 4 BUFx12f, 2 BUFx4, 1 BUFx8
     - hub 1, hub edge 1 at 127, channel 1 1 at 250, channel 2 4 at 375
     - 509
     - M6 493 (97%), M4 6 (1%), M3 5 (1%), M2 3 (1%)
     - 284.4 / 520.2 / 235.9
     - 2.6
     - 176.7 / 294.9 / 118.2
     - -27.0
   * - u_slice3
     - 5 BUFx12f, 1 BUFx4, 1 BUFx8
     - hub 1, hub edge 1 at 127, channel 1 1 at 250, channel 2 1 at 375, channel 3 3 at 499
     - 510
     - M6 493 (97%), M4 7 (1%), M3 6 (1%), M2 3 (1%)
     - 291.6 / 520.2 / 228.6
     - -4.7
     - 187.5 / 294.9 / 107.4
     - -37.8

.. list-table:: Top tracks over each slice: M6 across the slice's height, M7 across its width
   :header-rows: 1
   :widths: 10 9 9 10 8 9 9 10 8 10

   * - Slice
     - M6 tracks
     - Blocked by via stacks
     - Nets crossing the centre line, links and clock + others
     - M6 use
     - M7 tracks
     - Blocked by via stacks
     - M7 wire (um)
     - M7 use
     - M1 to M5 wire at the pins (um)
   * - u_slice0
     - 4286
     - 470
     - 1279 + 28
     - 34%
     - 1768
     - 988
     - 42
     - 0.02%
     - 12
   * - u_slice1
     - 4286
     - 470
     - 853 + 19
     - 23%
     - 1769
     - 969
     - 0
     - 0.00%
     - 10
   * - u_slice2
     - 4286
     - 470
     - 427 + 10
     - 11%
     - 1769
     - 988
     - 0
     - 0.00%
     - 10
   * - u_slice3
     - 4286
     - 1002
     - 0 + 0
     - 0%
     - 1769
     - 969
     - 0
     - 0.00%
     - 10

.. list-table:: Channels: cells by kind and placement use, fillers and taps aside
   :header-rows: 1
   :widths: 14 18 14 14 14 14

   * - Channel
     - x (um)
     - Link repeaters
     - Clock trunk cells
     - Other cells
     - Use
   * - channel 1
     - 243.6 to 255.3
     - 1306
     - 6
     - 0
     - 6%
   * - channel 2
     - 368.5 to 380.2
     - 871
     - 4
     - 0
     - 4%
   * - channel 3
     - 493.3 to 505.0
     - 436
     - 3
     - 0
     - 2%

The keep-out stands at (93.3, 58.3) to (118.3, 83.3) um. Of the link and clock trunk nets, 1551 pass it on the north and 114 on the south within its width, and the nearest wire keeps 0.018 um from it. The top grid has 19080 via stacks from M7 to M8.

.. bus plan tables end
