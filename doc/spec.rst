Mesarthim-TSDF specification
============================

Mesarthim-TSDF is the truncated signed distance fusion engine of the robot
mapping SoC. It takes range points from the stereo depth engines on one
128-bit stream, turns each point into eight band steps along its ray, and
folds every step into a hashed map of 8x8x8-voxel blocks with a running
weighted average. The map is split into four shards, one per slice, and the
SoC's DMA pages blocks in and out through a paging port. The block is built
in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as two levels:
the top ``tsdf_top`` and four copies of the hardened slice ``tsdf_slice``.

Everything that is visible at the ports (packet, step, voxel and event
formats, the arithmetic from point to step, the map rules, paging and
reset) is given in the interface specification. This document explains how
the design meets it: the units, the pipelines, the sizes and margins, the
floorplan, clocking, power and test.

Data flow
---------

A point enters on the west edge and goes through these units, all in the
hub at the west end of the die:

``ingress``
   Registers the packet, parses it, and for a CONFIG computes the inverse
   voxel size with a 17-cycle divider. It holds a FRAME_END while four
   frames are outstanding. Every accepted packet of a known type takes a
   place in the point ring at once, so ``pt_ready`` falls when 512 places
   are in use and nothing behind the port ever waits for a place.
``normalizer``
   Turns a point into a ray: the point in voxel units, the direction
   scaled to 12 bits, the products P and the starting T of both walks, the
   dominant axis and the band. It finishes an item every second cycle and
   hands items to the four lanes in turn. CONFIG and FRAME_START take
   effect here, for the points after them.
``march_lane`` (four)
   Each lane walks the eight voxels of its point in seven cycles (the
   backward and forward walks interleaved on one comparator set) and in
   the eighth writes one point record into the ring and takes its next
   item. Item n goes to lane n mod 4, so records are written in arrival
   order. A control packet becomes a control record.
``stage_buffer``
   The point ring: 512 records in the two ``sram_256x128``, place p in
   macro p mod 2 at address p / 2. The slice set of every place sits in
   flops. Each slice has its own search position, looks at up to eight
   places a cycle, skips those without its slice and asks for the read of
   the next that has it. A lane write always gets its macro, and reads
   share the rest round robin. A place is free once all four slices have
   passed it.
``step_router``
   One expander per slice. It holds up to three records (two queued, one
   current), decodes the next record in the cycle in which the current
   one sends its last step, and sends the steps of its slice one a cycle
   in march order while it holds a credit. Each step's key, offset and
   distance are rebuilt from the record's start voxel, move axes and
   distance terms just ahead of the link flop. One credit counter per
   slice.

The record format is in the table below. A point's eight voxels lie within
four voxels of its start voxel v on every axis, so the record keeps v and
the axis of each of the seven moves, and the expander rebuilds each voxel
by counting moves. The distance of a step is ``clamp(c + 128 m, band)``,
where m is the step's signed move count along the dominant axis.

.. list-table:: Point record (one 128-bit word)
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - start voxel v (the surface voxel), 16 bits per axis, x lowest
   * - 61:48
     - axis of moves 0 to 6 (0 x, 1 y, 2 z): moves 0 to 3 lead toward the
       sensor (steps 1 to 4), moves 4 to 6 away from it (steps 5 to 7)
   * - 64:62
     - sign of the ray per axis, set where the point lies on the negative
       side of the origin
   * - 66:65
     - dominant axis k
   * - 74:67
     - c, the halved distance of the surface voxel's centre along k
       (signed, -64 to 64)
   * - 83:75
     - band of the CONFIG in force at the normalizer
   * - 99:84
     - slice of each step, two bits a step
   * - 127:126
     - kind, 0 for a point

A control record carries the step kind in bits 127:126 (1 CONFIG, 2 FENCE,
3 FRAME) and its value in bits 15:0, and every expander sends it as the
step ``{kind, 42'd0, value}``. Where the dominant coordinate of a step
wraps past the 16-bit range, its distance is the band, negative in front
of the surface and positive behind it, as the reference model gives it.

Each slice has its own step link, paging links and event link, all flop to
flop with credits. Inside a slice a step waits in the eight-entry
``step_queue``, is looked up in ``block_cache`` and, on a miss, in the hash
table of ``hash_probe``, and then updates its voxel in ``update_pipe``,
which reads and writes the eight voxel banks through ``bank_sched``.
``page_engine`` serves paging requests between steps, and ``slice_events``
queues failure events and FENCE markers. At the top, ``paging_hub`` returns
paging responses in request order and ``event_merge`` builds FRAME_DONE.

Why a block cache and a record ring
-----------------------------------

Successive steps of a ray mostly stay in one block, and successive points
of one raster row mostly hit the same few blocks. "VoxelCache: Accelerating
Online Mapping in Robotics and 3D Reconstruction Tasks" explains this reuse
in section 2 (Background and Motivation), and in section 6 (Evaluation)
shows that a fully associative buffer of block pointers in front of the
hash table catches most lookups. Our buffer is the block cache of eight
entries, which the load study below finds hitting 99.6% of lookups on the
room workload. Sixteen entries would add 0.1% to the rate (``--cache 16``),
so eight is the depth, within the accepted 8 to 32, that brings the slice
nearest its planned size.

The same locality hurts the balance between slices. A raster sensor puts
about 25 points in a row into one block, so about 200 consecutive steps
would go to one slice. Two things spread that load. The slice function
puts any 2 x 2 blocks in an axis plane into four different slices, so the
few blocks under a stretch of a raster row reach all four. And every point
is marched once, before it is staged, into a record that lists the slice
of each of its steps. The records wait in a ring of 512, and each slice
reads the ring on its own, skipping the records that hold nothing for it.
A slice that meets a long run of its own steps falls behind by up to 512
packets while the others go on, and catches up once the run has passed.
The first design reordered the points of 256-point windows instead and
merged each slice's steps in point order, so one busy slice stopped the
lanes for all four and the design measured 2,176 updates per 1,000 cycles.

Load study
----------

Before the RTL of the step path, a cycle model of it ran on the room
workload (three frames of 64 x 48 points, voxel 80 mm, band 3 voxels). The
rate is counted in updates per 1,000 cycles from the completion of the
first frame to that of the third. All figures come from
``python3 -m model.load_study`` (about 35 s) unless a table names other
options.

The model follows a packet through the ingress, which reserves a ring
place when it accepts the packet, the normalizer (a packet every second
cycle, 12 cycles), the lane in turn (8 cycles), the record write into one
of the two staging macros, the expander of each slice and the credit link
into the slice. Each macro does one access a cycle, and a lane's write
goes first. An expander skips places without its slice at no cost, holds
up to three records, can launch a record's first step three cycles after
its read is granted, and launches steps back to back across records. The
slice is modelled as built: the skid and compare stages, the eight-entry
block cache with round-robin replacement, a table hit at probe distance i
costing 6 + i cycles and a new block 14 + i including its eight-cycle
clear, the same-voxel stall, the four open words with their stale-read and
write-back bank stalls, and the flushes at a FENCE and when idle. Paging
and event backpressure are left out, because the workload has neither.

The slice model gives the rates that the slice pipeline section states
for fixed streams of one slice:

.. list-table::
   :header-rows: 1

   * - Stream, every block resident
     - Model (updates per cycle)
     - Specification
   * - eight voxels of one word
     - 1.000
     - 1
   * - a new word in another bank every step
     - 1.000
     - 1
   * - two words in turn
     - 1.000
     - 1
   * - one voxel
     - 0.334
     - 1/3
   * - nine blocks in turn, each a table hit at distance 0
     - 0.142
     - 1/7

We checked the model against the first design, whose RTL measured 2,176.
The first design's own study left out the slices' stalls, used a 16-entry
cache and let each merge look ahead without limit. With the slice as
built the model comes to 8.6% above the RTL, and with the router's
dispatch, mask and order queues (eight, two and eight entries), the
normalizer's packet every second cycle and the lanes' seven-cycle walk it
comes to 3.9% above:

.. list-table:: First design, windows with stride 77, queue of 4 per lane and slice
   :header-rows: 1

   * - Top model
     - Plan's slice
     - Slice as built
     - Against the RTL's 2,176
   * - as the first study modelled it
     - 2,451
     - 2,362
     - +8.6%
   * - with the router's queue depths
     - 2,335
     - 2,260
     - +3.9%

In the model the slices issue a step in 92% to 95% of the cycles in which
their lookup stage holds one, and the RTL issued in 93% to 95% (Workload
rate run record), so most of the remaining 3.9% lies in the first design's
top, which the revised path replaces.

The revised path gives these rates. The plan's slice has the 16-entry
cache and cache-miss stalls only, the slice as built has all the stalls
above. "Parity" is the slice function ``{ky[0] ^ kz[0], kx[0] ^ kz[0]}``,
"hash" is h[1:0] of the first design, and "mixed" is parity xor h[1:0] of
the key shifted right by one bit:

.. list-table:: Revised path, updates per 1,000 cycles after the first frame
   :header-rows: 1

   * - Slice function
     - Ring
     - Plan's slice
     - Slice as built
     - Slices per point
     - Busiest slice's share
   * - parity
     - 256
     - 3,464
     - 3,361
     - 1.83
     - 0.263
   * - parity
     - 512
     - 3,670
     - 3,535
     - 1.83
     - 0.263
   * - hash
     - 256
     - 3,338
     - 3,195
     - 1.72
     - 0.289
   * - hash
     - 512
     - 3,382
     - 3,239
     - 1.72
     - 0.289
   * - mixed
     - 256
     - 3,149
     - 2,909
     - 1.57
     - 0.290
   * - mixed
     - 512
     - 3,329
     - 3,101
     - 1.57
     - 0.290

We take the ring of 512 and the parity function: 3,535 with the stalls
in, 5.5% above the 3,350 that the architecture asks of the model and 10%
above the 3,200 of the bench. The rate follows the busiest slice's share
of the steps, and the parity function spreads them best, because the
surfaces of the room lie along the axes and any 2 x 2 blocks in such a
plane reach four slices. Mixing in higher key bits keeps fewer slices per
point but loses that balance. A ring of 512 uses every word of the two
macros, and at 256 the ring fills more often (24% of the cycles against
17%) and the rate drops 5%.

Per-slice load with the chosen path, after the first frame:

.. list-table::
   :header-rows: 1

   * - Slice
     - Share of the updates
     - Blocks
     - Cache hits
     - Table hits
     - Lookup stage issuing
     - Empty
     - Probe, same voxel, stale word, bank
   * - 0
     - 0.263
     - 25
     - 99.63%
     - 48
     - 93.9%
     - 0.5%
     - 2.2%, 2.0%, 0.9%, 0.4%
   * - 1
     - 0.233
     - 26
     - 99.55%
     - 51
     - 84.6%
     - 9.5%
     - 2.3%, 2.4%, 0.7%, 0.4%
   * - 2
     - 0.263
     - 23
     - 99.64%
     - 47
     - 93.2%
     - 0.4%
     - 2.1%, 2.1%, 1.7%, 0.6%
   * - 3
     - 0.241
     - 27
     - 99.56%
     - 51
     - 87.1%
     - 6.9%
     - 2.4%, 2.5%, 0.7%, 0.4%

The two busiest slices are empty in under 1% of the cycles, so the path
feeds them as fast as they can go. The lanes take 0.406 packets a cycle of
their 0.5, the ingress is held for want of a place in 17% of the cycles,
and one slice ran the full 511 places ahead of the slowest. Each staging
macro sees 0.20 record writes and 0.40 record reads a cycle, 0.61 accesses
in all. A record holds a point's eight steps in one word, and the lane
writes it, the expander reads it and rebuilds every step bit for bit
(checked on the workload and on 20,000 random points, coordinate wrap
included).

The expander's timing matters more than the ring's depth:

.. list-table:: Chosen path with one expander property changed
   :header-rows: 1

   * - Expander
     - Rate
   * - three records, first step 3 cycles after the grant (as chosen)
     - 3,535
   * - two records
     - 3,479
   * - two records, first step 5 cycles after the grant
     - 3,241
   * - three records, first step 5 cycles after the grant
     - 3,516
   * - one cycle lost after each record
     - 3,066
   * - at most 4 places skipped a cycle
     - 3,532

A slice's share of a point is about four steps, so a cycle lost between
records costs about a fifth of the launch rate. The expander therefore
holds three records and moves from one record to the next without a lost
cycle. Skipping four places a cycle is enough.

The parity function leaves the table index as it was, and the keys of a
slice still spread over its 128 entries. Inserted in the order in which
the workload first meets them, the resident blocks probe a mean distance
of 0.09 to 0.16 entries per slice, worst 1 (the first design's slices:
0.04 to 0.12, worst 2). Full shards of 32 keys taken from 300 compact
boxes of blocks at random places give a mean of 0.15 to 0.17 and a worst
of 6 or 7 for both functions. Of their 38,400 keys, two pass the probe
limit of eight with the parity function and three with the hash.

.. list-table:: Probe distance per slice, parity function
   :header-rows: 1

   * - Slice
     - Workload blocks
     - Mean
     - Worst
     - Full shards: mean
     - Worst
     - Past the limit
   * - 0
     - 25
     - 0.16
     - 1
     - 0.15
     - 6
     - 1
   * - 1
     - 26
     - 0.12
     - 1
     - 0.16
     - 6
     - 0
   * - 2
     - 23
     - 0.09
     - 1
     - 0.17
     - 7
     - 1
   * - 3
     - 27
     - 0.11
     - 1
     - 0.15
     - 7
     - 0

The model leaves out the new top's RTL timing beyond the latencies named
above, paging under traffic and events held by ``ev_ready``. The room's
walls lie along the axes. Turned 20 and 45 degrees about the vertical
(``--yaw 20``, ``--yaw 45``), the same scene gives 3,204 and 3,011 with the
parity function, and 2,796 and 2,768 with the first design's hash. The
loss there is in the slices: diagonal rays revisit words that have just
left the four open words, and the stale-word stall takes 10% to 20% of the
lookup cycles at 45 degrees, while the ring stays full a third of the
time. The bench's workload is the axis-aligned room, so 3,200 is shown
only for that scene (run record "Workload rate", section Rate on other
scenes).

Slice pipeline
--------------

A step passes these stages in the slice. Each row is one register stage.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P
     - Port flops of every link input.
   * - Q
     - Step queue, eight entries. A credit goes back when a step leaves.
   * - C
     - Key against the eight cache entries, one-hot slot select.
   * - K
     - Lookup: busy-slot check, open-word tags, same-voxel and bank
       checks, issue. A miss starts the probe here. CONFIG, FRAME and
       FENCE act here, steps retire here, and paging requests take effect
       here when K is empty.
   * - R
     - Bank address flops and the macro access of a word that is not
       open.
   * - X
     - 8:1 bank read mux, registered beside the macros.
   * - U1
     - Word from the bank or from its open word, lane select, s - d,
       recip[w] and min(w + 1, cap).
   * - U2
     - The two halves of (s - d) x recip[w].
   * - U3
     - Add with rounding, and the voxel written into its open word.

The update pipeline holds four open words with least-recently-used
replacement. A step into an open word needs no bank access. A step into
another word takes the least recently used open word, whose contents are
written back when the new word arrives from the bank. The plan had one
open word, but a stream that returns to a word (A B A) would then read it
before its write-back reached the bank, and forwarding from the write-backs
in flight needs three 128-bit history registers and a wide mux in U1. With
four words the replacing step can issue while the victim's last update is
still in U2. That update then lands in the entry after the new word has
taken it, but the entry keeps the old word's data and dirty bit until the
new word arrives at U1, where the old word is written back, so the
write-back carries the update and the only remaining hazard is a short
stall. Dirty words are also written back after a FENCE and after eight
idle cycles, so that idle banks really are idle for a paging read. A FENCE
writes back the words that are dirty in the cycle after it passes K, so a
word whose last update is still between R and U2 stays dirty until the
idle flush, a replacement or paging, which has no effect at the ports
because paging drains its slot anyway. The banks go to a victim write-back
first, then to paging, then to an update read and a clear, and flushes
wait while paging uses the banks.

A miss probes the hash table one entry per cycle from the home index: the
table address flop, the macro, the output register, the compare register
and the decision. A new block is then cleared through the bank scheduler,
eight rows of every bank in eight cycles, before the step goes on.

The lookup stage holds a step for these reasons, counted in cycles:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Cause
     - Stall
   * - Cache miss, key in the table at probe distance i
     - 6 + i
   * - Cache miss, new block
     - about 16 (probe, then the 8-cycle clear)
   * - Same voxel as the step issued one or two cycles before
     - 2 or 1, so a stream on one voxel runs at one update in three cycles
   * - Slot held by a READ, EVICT or LOAD
     - until the last row is read or written
   * - Word not open, its bank written back in that cycle
     - 1, so a new word every step within one bank runs at one update in
       two cycles
   * - Word not open, a LOAD row written to its bank in that cycle
     - 1
   * - Word not open, evicted by one of the three updates ahead
     - 1 to 3, until that update has left U1
   * - Word not open, paging holds the read port
     - at most every other cycle during a readout
   * - Paging request waiting at the head of its queue
     - until K is empty and no step retired in the cycle before, and the
       request has taken effect

Steps never wait on events. With every block resident and cached, a
stream retires one update per cycle whether it stays in one word, moves
to a new word in another bank every step or alternates between two words.

Map protocol rules
------------------

The Murphi model of the map protocol showed that each of these rules is
needed, because with any one taken out it finds a case in which the map
goes wrong or the slice stops:

* Only the lookup stage changes the map, and a step or request that waits
  there holds every later one behind it.
* A READ waits, as an EVICT does, until every update to its slot that
  passed lookup before it has been written.
* An EVICT cancels a cache hit that the step right behind it has already
  taken on the evicted slot, and that step compares again.
* An allocation, by a step or by a LOAD, whose lowest free slot is still
  being read out waits until the last word is read and never takes a
  higher slot instead.
* A LOAD writes its table entry but does not fill the block cache.
* A READ or EVICT whose slot has no step past lookup, no replaced word on
  its way to the bank and no dirty open word starts its readout in the
  cycle after it takes effect. Otherwise the readout waits until they have
  left and the slot's dirty open words are written back. A READ leaves the
  clean open words of its slot open, and an EVICT drops them when its
  readout starts. Without this fast path the idle-bank paging read would
  take about 14 cycles.

The pipeline model follows the RTL's open words cycle by cycle:
least-recently-used replacement, the write-back at the new word's fill,
the flushes after a FENCE, when idle and for paging, and the bank
priorities. Its run uses three open words instead of four, because with
four the model is too large to finish in five minutes, and three replace
a word sooner after its last use. It found the replacement case above.
Its four cases (a replacement while the victim's update is in U2, an
EVICT readout starting as a step replaces a clean open word of the slot, a
FENCE right behind an update, and the LOAD-row stall) are directed
sequences of the testbench's ``order`` run, each followed by a READ or EVICT
whose rows must hold the updates.

Latency budgets
---------------

Two loops are fixed by the architecture. The counts below are in cycles
and come from the testbench and the RTL. The routed counts are given per
slice in the bus plan.

.. list-table::
   :header-rows: 1

   * - Loop
     - Stages
     - Cycles
     - Budget
   * - Step credit
     - router launch flop, slice port flop, queue, credit flop, router
       credit flop, with the credit spent in the cycle it arrives
     - 5
     - 8
   * - Paging read, first row
     - pg_req port flop, hub launch flop, slice port flop, lookup, bank
       address flop, macro, read mux flop, slice port flop, hub return
       buffer, pg_rd port flop
     - 11
     - 12

A station on a link costs two cycles of its loop. The step link has none.
A paging link could take one each way and still meet its budget, but no
link needs one at the current floorplan.

Reset
-----

``rst_n`` is registered once at the west edge, stretched to 16 cycles
after it is sampled high, and pipelined through registered copies so that
every flop of the top and of the slices, link flops included, sees it at
depth four. Each slice registers its ``rst_n`` twice, so the top drives it
from a depth-two flop. The port flops behind every input ready and output
valid are cleared straight from the pin at the first edge that samples it
low, which closes every port at once even for a one-cycle pulse. The
slices then clear their hash tables (128 cycles), and the input readies
rise together 156 cycles after ``rst_n`` is first sampled high.

Clocking
--------

There is one clock, ``clk``, at 1.0 ns in functional mode and 10.0 ns in
scan shift. Setup uncertainty is 30 ps and hold uncertainty 8 ps at every
level. Timing uses 5% on-chip variation on cells and nets, and 10% on the
SRAM macros, which have only a typical view.

Inside a slice the macros are clocked slightly ahead of the flops that
drive them. This helps the read path and buys hold margin at the 1,177
macro inputs, which need 50 ps of hold. The HB delay cells are freed for
hold repair. At the top, the tree feeds each slice's clock pin early by the
slice's own insertion delay, so that the slice's port flops and the top's
link flops see the same edge.

Port budgets count from the mean clock arrival at the port registers
(``at_mean_arrival``), as the specification's limits require. The west
ports have 350 ps on either side of the boundary and the north ports 550
ps.

Slice port budgets
------------------

The slice's limits hold no port budgets, so they come from the top
floorplan. All delays count from the mean clock arrival at the port
registers.

The farthest slice, ``u_slice3``, has its link pins about 405 um from the
middle of the hub. A 410 um run on M6 with repeaters in the channels takes
about 350 ps at the slow corner with its launch flop (the architecture's
estimate), and we add 50 ps for the residual skew between the top's link
flops and the slice's port flops. So a link input arrives at most 400 ps
into the cycle, which leaves the slice 1,000 - 400 - 30 (uncertainty) -
about 10 (setup), or 560 ps, for a port buffer and the wire to its port
flop. On the way back the run takes 300 ps without the launch flop, plus
50 ps of skew and 50 ps for the top's capture flop, so a link output may
leave at most 600 ps into the cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Reason
   * - ``step_``, ``pgreq_``, ``pgwr_``, ``pgrd_``, ``evt_``, ``rst_n``
     - 400
     - 400
     - link flop and run to the farthest slice
   * - ``scan_in``, ``scan_out``, functional mode
     - 650
     - 650
     - the top's 350 ps port budget plus the 300 ps run, with no flop
   * - ``scan_in``, ``scan_out``, shift mode
     - 3,300
     - 3,300
     - the tester's 3,000 ps plus the 300 ps run
   * - every minimum
     - 0
     - 0
     - the nearest slice sits beside the hub

Every input is driven by a BUFx2 (a channel repeater or a link flop) and
every output sees 5 fF, a few microns of wire to the first repeater. The
slice's Liberty abstract then gives the top its side of every link, and
the top times its paths to and from the slices against it.

Floorplan
---------

The slice outline follows from its starting utilization. The standard
cells of the first placement take 4,150 um2 and the nine macros 11,597
um2, so at 52% the core needs 30,280 um2. The width is fixed by the banks:
each row holds two facing pairs, a bank in MY and a bank in R0 with their
pin edges across a 22.464 um channel, and the pairs stand back to back on
the centre line, so the core is 4 x 16.848 + 2 x 22.464 = 112.3 um wide.
The height then comes to 270 um, and with the die margin the slice is
113.184 x 274.320 um at 51.9% (52% snapped to the row and track grid of
0.432 x 2.16 um).

The channels hold the banks' pin fan-out and their hold buffers. The
middle band between the rows, 102 um high, holds the hash macro (R0, pins
west), the cache, the update pipeline and the 8:1 read mux at the centre
of the banks' pins. The 437 link pins sit on M4 on the west edge in the
middle band, y 105.7 to 168.5 um, and the M5 straps (0.12 um wide, 2.976
um pitch) are the slice's supply pins.

The top places the four slices in R0 in a row with channels of 11.664 um,
the largest multiple of 0.432 um under 12. An aspect of 2.2:1 on a die
283 um high then gives 622.5 um, and the hub takes the 126 um west of
the slices. It holds every top unit and the staging pair (MY and R0 with
their pins facing across a 10.8 um channel) at its south-west corner.

The 25 x 25 um keep-out for the process and thermal monitor stands at
(93.3, 58.3) to (118.3, 83.3) um, in the south half of the hub. It is
93.3 um from the west edge, 199.6 um from the north edge and 12.15 um from
``u_slice0``, and it carries a placement blockage and routing obstructions
on M1 to M7. The west pins (M4, y 124.3 to 158.6 um) and the slices' link
band (y 110.1 to 172.9 um) both stay clear of its band. The ``pg_`` pins sit
on M5 on the north edge above the hub, so that every long bus starts in
the hub.

The routed slice confirms the outline. Scan flops, the clock tree and
repair grow its standard cells from the first placement's 4,150 um2 to
5,785 um2, so its core ends at 57% with the macros, and it routes with no
violations and passes sign-off (run record "Both levels rebuilt from an
empty build folder"). Sign-off judges DRC on a sample of windows, which
is its rule for this kit: 68 of the slice's 336 and 366 of the top's
1,827, with no judged marker at either level. The 52% start therefore
leaves the room that the back end needs, and we keep the slice at
113.184 x 274.320 um (31,049 um2). With four slices, three 11.664 um channels and the hub, the
die is 622.512 x 282.960 um, an aspect of 2.20:1 and 176,146 um2.

Top signals route on M1 to M7, over the slices too, and the channels are
the only top placement area east of the hub, for repeaters. Power runs on
M8 and M9, with via stacks to every slice strap 6 um apart, as the Power
section derives.

Power
-----

Static IR drop is shared between the levels, since their drops add: 1% of
the supply inside a slice and 2% from the top's bumps to the slice pins and
the top's cells. The slices use M1 to M5, and their M5 straps (0.12 um
wide, a VDD and VSS pair every 2.976 um, the full height of the slice) are
their supply pins. The top routes signals on M1 to M7, over the slices too,
and builds its grid on M1, M2, M5, M8 and M9. It feeds every slice through
via stacks from M8 down to those straps, and the slice's own IR run is fed
at the M5 ends of exactly those stacks, so that its 1% includes the drop
along its straps. Power uses 3.0 mW per 256x128 macro and 1.0 mW per 128x64
macro, as the specification states.

Current and budget
~~~~~~~~~~~~~~~~~~

We sized the grid from the sign-off power of the routed top of commit
65bdbc6. In the sustained workload a slice drew 57.4 mW, or 82 mA on each
rail at 0.7 V, and the top's cells and its two staging macros drew 26 mW.
The die therefore took 256 mW, 365 mA a rail. The top's share of 2% is 14
mV, and we designed the grid for 10 mV (1.5%), which leaves room for the
cells that later placement and repair add. The final build draws 58.4 mW
a slice and 263.9 mW in all (``runs/signoff.csv``), 3% more.

The top's drop run sees a slice as one load, drawn at the middle of each of
its supply pins. For the top the 82 mA of a slice thus arrive on one line,
y = 141.48 um on the die, at 39 points a net, about 2.1 mA each. That line
runs through the slice's middle band, which holds the hash macro, the
cache, the update pipeline and the read mux, so it is also where a real
slice draws most. The line shapes the whole grid. Every micrometre of slice
strap between a via stack and the line costs 3.9 ohm, or 8 mV at 2.1 mA,
and the current of all four slices has to reach four stretches of that
line, each 113 um long, from bumps 50 um apart.

Bumps
~~~~~

One VDD and one VSS bump stand every 50 um in both directions, on 16 um
pads. The rows lie on the slices' middle line and every 50 um from it,
five rows from y = 41.48 to 241.48 um, and each row alternates VDD and VSS.
On the middle line every slice then has two or three bumps of each net, and
no slice strap is more than 27.5 um from a bump of its own net. The VDD
columns start at x = 11.41 um, the VDD strap in the first 50 um that gives
the least such distance, and a VSS column stands on the first VSS strap 25
um east of a VDD column, 28.125 um from it. Each pad covers three M9 straps
of its net, and the drop run feeds each of them at three points under the
pad.

Grid
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 26 24

   * - Layer
     - Width and spacing (um)
     - Pitch of a net (um)
     - Place
     - Connection
   * - M1, M2
     - 0.018
     - 0.54
     - on the cell rows
     - M1 to M2 at every crossing
   * - M5 (hub and channels)
     - 0.12, pair 0.072 apart
     - 2.976
     - 1.5 um from the core edge, as in a slice
     - to M2 with V2 to V4
   * - M8
     - 2.0, 1.0
     - 6.0
     - VDD 1.5 um above the middle line, VSS 1.5 um below, alternating
     - stacks to M5 (below)
   * - M9
     - 2.0, 1.125
     - 6.25
     - first VDD strap 3.0 um from the core edge, all straps are pins
     - to M8 with 17 x 18 cuts at 0.114 um
   * - Stacks, M5 to M8
     - one column of cuts at 0.078 um
     - 6.0 along each strap
     - every crossing of M8 with an M5 strap of its net
     - three rows over ``u_slice0`` to ``u_slice2``, the hub and the
       channels, eight over ``u_slice3``
   * - Middle stacks
     - M6 pads 0.6 high, M7 bars 0.6 wide
     - four a strap, 0.7 apart
     - around the middle line of every slice strap
     - 8 rows of V5, 8 x 8 of V6, 25 x 8 of V7

The deck allows M8 and M9 straps of at most 2 um and wants 1 um between
long edges, so each net can have a third of either layer. At 0.401 ohm a
square, the straps of one net then form a mesh of 1.2 ohm a square in each
direction, M8 east to west and M9 north to south. M9 pairs stand 6.25 um
apart, a divisor of 50, so that every bump lands on straps of its own net.
The M8 pairs are placed from the middle line, so that the VDD and the VSS
strap nearest to it lie 1.5 um above and below it.

A stack on a 0.12 um strap has a single column of cuts, at 11.8 ohm a cut
on V5 and 8.2 on V6 and V7. The deck limits an M6 pad to 0.64 um in height
(M6.W.2), so a stack holds eight rows at most, 3.5 ohm, and three rows
take 9.4 ohm. One stack of eight rows at the middle of a strap would cost
2.1 mA x 3.5 ohm, or 7.4 mV. Every slice strap therefore gets four middle
stacks of eight rows, 0.7 um apart: VDD from 1.4 um below the line to 0.7
um above it, VSS from 0.7 um below to 1.4 um above. Since the line falls
between the two M8 straps, each middle stack climbs from its pad through
8 x 8 cuts to an M7 bar of 0.6 um beside the strap, on the side away from
the other net, and the bar meets the M8 strap of its net with 25 x 8 cuts.
The middle stacks take about 90% of a slice's current, at most 1.9 mA
each.

Elsewhere each strap gets a stack every 6 um, where an M8 strap of its net
crosses it. These stacks carry little of the top's current, but they are
the feed points of the slice's own run. They keep three rows of cuts over
the slices that the links cross, in the hub and in the channels, which
blocks about five M6 tracks under each M8 strap, and eight rows over
``u_slice3``, which no link crosses.

M6 and M7
~~~~~~~~~

The links run east to west on M6, in lanes spread from y = 6 to 277 um
(Bus plan, section Floorplan of the links). They cross ``u_slice0`` to
``u_slice2`` and the channels, and none crosses ``u_slice3``. M7 carries
vertical wiring in the hub, and almost none over the slices (42 um over
``u_slice0`` on the final top). The grid takes M6 only for stack pads
under the M8 straps and for the middle pads (y = 139.78 to 143.18 um), and
M7 for the stack pads over the M5 straps and the middle bars (y = 138.98
to 143.98 um). A three-row pad blocks four or five M6 tracks, an
eight-row pad about eleven, and the middle pads about 55. The stacks in
the hub and the channels keep three rows as well.

The bus plan derives these figures and counts them on the final top
(table of top tracks, written by ``flow/bus_plan.tcl``). The grid blocks
470 of the 4,286 M6 tracks over ``u_slice0`` to ``u_slice2`` (11%) and
1,002 over ``u_slice3`` (23%). Over ``u_slice0`` the links and the clock
trunk with the other top nets, 1,307 in all, use 34% of the 3,816 M6
tracks that remain. On M7 the middle bars block most of the 969 to 988
tracks that the table counts over a slice, but only across the 5 um
middle band.

Global routing (CUGR) of the clock-tree database of commit 65bdbc6 with
this grid in place of its own gave 283 overflows, against 246 with the
previous grid, and detailed routing then ended with no marker, as before.
The final top, built with this grid, routes with no violation (run record
"Both levels rebuilt from an empty build folder").

Drop
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - Top, sign-off ``ir`` on the routed top of commit 65bdbc6, previous
       grid
     - 10.28%
     - 6.15%
   * - Top, sign-off ``ir`` on the same routed top with this grid in
       place of its own, bumps as above
     - 0.79%
     - 0.99%
   * - Top, sign-off ``ir`` on the top built with this grid at commit
       923aab3, rebuilt the same at 741e1ed
     - 0.798%
     - 1.008%
   * - Slice, sign-off ``ir`` fed at the top's stacks of this grid
     - 0.237%
     - 0.319%
   * - Sum, built top and slice
     - 1.04%
     - 1.33%

On the built top the worst VDD node is in ``u_slice2`` and the worst VSS
node in ``u_slice3``, both on the slices' middle line (y = 141.48 um),
where sign-off draws each slice's current. The estimate made on the
earlier routed top came within 0.02 points of the built top. Of the
0.99% on VSS there, the M8 and M9 mesh took 0.3%, the middle stacks 0.36%
and the slice's straps between the stacks and the middle line 0.34%.
The SRAMs' power comes from their typical views, so every figure here is
an estimate in that respect.

Test
----

Every flop is a scan flop. ASAP7's scan flop SDFH has only an inverted
output and no asynchronous reset, which suits the synchronous reset. The
flow maps flops to DFFHQN and swaps them for SDFH after the floorplan,
then stitches chains by location after global placement, as serpentines
that start and end on the west edge beside the scan pins. Each slice has
four chains of 1,636 or 1,637 flops on its own ``scan_`` ports, and the
top has four of its own, so the top has twenty chains in all (see the
interface specification). A lockup latch (DLLx1) goes only where a chain
steps between the free clock and a gated branch, whose skew the tree
balances only roughly. The floorplan check traces every chain from its
``scan_out`` port to its ``scan_in`` port, and a shift simulation
(``tests/scan``) flushes a pattern through every chain of both levels. Clock gates sit behind
``clock_gate``, whose test enable is ``scan_en``, so every gated register
shifts.

The slices' chains run straight from the top's west pins to the slices,
up to 470 um with no flop between. At 1 GHz the run alone takes about 500
ps, and with the top's 350 ps port budget and the slice's own path to its
first chain flop it cannot close. It never has to, because with
``scan_en`` low no scan flop selects SI. Every chain, the slices' too,
therefore leaves through an AND with ``scan_en`` at its ``scan_out`` pin,
so that in functional mode the outputs hold low, as the RTL's tie does,
and no path reaches them. Because the flow leaves ``scan_en`` free to
repair shift hold, the functional constraints also carry a setup false
path to ``scan_out``, which the gates make exact. ``scan_in`` has a setup
false path in functional mode too. Its proof is sign-off's rtl check,
which shows each level's final netlist equal to its RTL with ``scan_en``
held at 0, since the slice's RTL never reads ``scan_in`` and the top's
only passes it on.
Every testbench run also drives ``scan_in`` with noise and checks that
``scan_out[3:0]`` stays low. The hold checks stay, and the shift mode
times every scan port at 100 MHz.

Verification
------------

The reference model (``model/tsdf_model.py``) implements the interface
specification bit for bit. Two Murphi models check the map protocol
(before the RTL) and the slice's update pipeline as built (``make
model``). The top-level
testbench is written from the interface specification and compares every
port with the model, including paging under traffic by the retired-step
count that each response carries. Its runs and what each covers are listed
in ``tb/README.rst``, and the design review table names the run that covers
each finding.

The RTL of both levels is frozen, the top at commit fd4bf57 and the slice
as it was signed off, and the outline above is fixed in the
specification's limits. A later RTL change needs a reason from a report,
a review finding or a failing test, and its commit names it.
