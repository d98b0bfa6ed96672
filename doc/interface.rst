Mesarthim-TSDF interface
========================

Mesarthim-TSDF takes range points and configuration packets on one 128-bit
stream, folds them into a hashed map of 8x8x8-voxel blocks spread over four
slices, and lets the SoC's DMA page blocks in and out. This document gives
everything that is visible at the ports, bit for bit, and the outcome
wherever two requests meet on one address or resource. All ports are
synchronous to the rising edge of ``clk``. Bit 0 is the least significant
bit, and a signed field is two's complement.

Ports of tsdf_top
-----------------

=====================  =====  =====  ==========================================
Port                   Dir    Width  Use
=====================  =====  =====  ==========================================
``clk``                in     1      clock, 1.0 GHz
``rst_n``              in     1      synchronous reset, active low
``pt_valid``           in     1      packet valid
``pt_ready``           out    1      packet accepted when high with pt_valid
``pt_data``            in     128    packet
``ev_valid``           out    1      event valid
``ev_ready``           in     1      event taken when high with ev_valid
``ev_data``            out    64     event
``pg_req_valid``       in     1      paging request valid
``pg_req_ready``       out    1      paging request accepted
``pg_req_op``          in     2      0 QUERY, 1 READ, 2 EVICT, 3 LOAD
``pg_req_slice``       in     2      slice number
``pg_req_slot``        in     5      slot number (ignored by LOAD)
``pg_wr_valid``        in     1      LOAD data beat valid
``pg_wr_ready``        out    1      LOAD data beat accepted
``pg_wr_data``         in     128    LOAD data beat
``pg_wr_last``         in     1      last beat of a LOAD
``pg_rd_valid``        out    1      response beat valid
``pg_rd_ready``        in     1      response beat taken
``pg_rd_data``         out    128    response beat
``pg_rd_last``         out    1      last beat of a response
``pg_rd_status``       out    2      0 OK, 1 EMPTY, 2 PRESENT, 3 FULL
``pg_rd_retired``      out    32     retired-step count of the slice
``scan_en``            in     1      scan shift enable
``scan_in``            in     20     scan chain inputs
``scan_out``           out    20     scan chain outputs
=====================  =====  =====  ==========================================

Every stream is valid/ready: a beat moves in a cycle in which both are high.
A sender holds valid and the beat until it moves. Each output valid is
driven from a flop, and each input is registered before any logic but the
ready term. ``pt_``, ``ev_``, ``clk``, ``rst_n`` and ``scan_`` pins sit on
the west edge, ``pg_`` pins on the north edge.

Scan chains 0 to 3 run through the top's own flops, and chains 4k+4 to 4k+7
run through slice k (``u_slice0`` to ``u_slice3``), so ``scan_in[4k+4+j]``
feeds chain j of slice k. In functional mode ``scan_en`` is low, every
``scan_out`` is held low and ``scan_in`` is ignored.

Reset
-----

``rst_n`` resets the whole design, and there is no partial reset. The
sequence, counted in rising edges of ``clk``:

1. At the first edge at which ``rst_n`` is sampled low, every port flop that
   drives ``pt_ready``, ``pg_req_ready``, ``pg_wr_ready``, ``ev_valid`` and
   ``pg_rd_valid`` is cleared, so these outputs are low from that edge on.
   A beat offered in that cycle or later does not move.
2. The internal reset stays asserted while ``rst_n`` is low and for 16
   cycles after the first edge at which it is sampled high, so a one-cycle
   pulse resets the design as fully as a long one. The internal reset
   reaches every flop of the top and of the slices at the same depth.
3. Each slice then clears its hash table, one entry per cycle (128
   cycles).
4. The input readies rise together no later than 200 cycles after the
   first edge at which ``rst_n`` is sampled high. A beat that is valid in
   the first cycle in which its ready is high moves in that cycle.

A reset empties the map: every slot is free, every table entry empty, the
configuration returns to its reset values (below), and every packet, step,
paging request, response and event in flight is lost, including the up to
512 packets that the point ring holds and any FRAME_END already accepted.
Bank contents are not cleared by reset, because a block is cleared when it
is allocated.

Packets on pt_data
------------------

Bits 127:124 give the packet type. A packet of any other type is accepted
and dropped, and has no other effect. Unused bits are ignored. Every
accepted POINT, FRAME_START, CONFIG and FRAME_END takes one of the 512
places of the point ring until all four slices have passed it, and
``pt_ready`` stays low while every place is taken. A packet of unknown
type takes no place.

===========  ====  ==========================================================
Packet       Type  Fields
===========  ====  ==========================================================
POINT        1     x [19:0], y [39:20], z [59:40], signed, in mm
FRAME_START  2     origin x [19:0], y [39:20], z [59:40] in mm; frame [75:60]
CONFIG       3     voxel size [9:0] in mm (0 reads as 1); band [24:16] in
                   1/128 voxel; weight cap [37:32]
FRAME_END    4     frame [75:60]
===========  ====  ==========================================================

Reset values: voxel size 50 mm, band 384 (3 voxels), weight cap 63, origin
(0, 0, 0), frame 0.

A frame is a FRAME_START, the points that follow, and a FRAME_END. A
point accepted after a FRAME_END and before the next FRAME_START belongs
to no frame. Its FAIL events carry the frame of the last FRAME_START (0
if none has been accepted since reset) and may leave after that frame's
FRAME_DONE, and its dropped failures are counted in the FRAME_DONE of the
next FRAME_END. The frame numbers of FRAME_START and FRAME_END are carried
as given and are not checked against each other.

Order of processing
-------------------

Packets are processed in arrival order, one at a time, as soon as they
are accepted. No later packet is needed to start a point, so a frame is
fully processed without waiting for its FRAME_END. A CONFIG applies to
the points accepted after it, and a FRAME_START sets the origin and the
current frame for the points accepted after it. Both take effect in the
normalizer, ahead of the march, so a point never sees part of a change.

Each slice receives its steps in the arrival order of their packets, and
the steps of one point in step order (0 to 7, as the next section numbers
them), leaving out the steps that go to other slices. CONFIG, FRAME and
FENCE steps reach all four slices in line with the steps around them.

The slices do not wait for each other. The point ring holds 512 packets,
and a packet's place is reused only once all four slices have passed it,
so one slice can be up to 512 packets ahead of another, plus the steps on
its link and in its queue. Each slice's retired-step count therefore
advances on its own, and a paging response or a FAIL event of one slice
can reflect points that another slice has not yet retired.

The ingress holds ``pt_ready`` low on a FRAME_END while four frames are
outstanding. A frame is outstanding from the acceptance of its FRAME_END
until its FRAME_DONE event has left ``ev_``. It also holds ``pt_ready``
low while all 512 places of the ring are taken. ``pt_ready`` can be low
in other cycles too, for example while a CONFIG's inverse voxel size is
computed (17 cycles) or while the normalizer is behind, and the
interface does not bound those cycles.

From point to steps
-------------------

All arithmetic is on integers. ``>>>`` is an arithmetic shift right.

Voxel position. ``inv = floor(65536 / voxel_size)`` (17 bits). For each
axis, ``p8 = (p_mm * inv) >>> 8``, kept as a 24-bit two's complement value
(Q16.8, in 1/256 voxel, wrapping without saturation), so that the integer voxel is ``v = p8 >>> 8`` (16
bits) and the fraction ``f = p8[7:0]``.

Direction. ``d = p_mm - origin_mm`` per axis (21 bits signed). A point with
d = (0, 0, 0) makes no steps. Otherwise let ``m = max(|dx|, |dy|, |dz|)``,
``s = max(0, bitlength(m) - 12)``, and ``a = |d| >> s`` per axis, so that
every a is below 4096. An axis is active when its a is not zero. The sign
of an axis is ``sg = -1`` when d < 0, else +1. The dominant axis is the one
with the largest a, the lowest index (x, y, z) on a tie.

Walk. A walk starts at voxel v and point p8 and moves one voxel per step in
direction sign ``sigma`` per axis. For each active axis the distance to the
next boundary in 1/256 voxel is ``b = 256 - f`` when sigma = +1 and ``b = f``
when sigma = -1. With ``P`` the product of the a of the other active axes
(1 when there is none), ``T = b * P`` and ``D = 256 * P``. Each step takes
the active axis with the smallest T (x before y before z on a tie), moves
the voxel by sigma on that axis and adds D to its T.

The eight steps of a point, in this order:

====  =========================================================
Step  Voxel
====  =========================================================
0     v, the surface voxel
1..4  a walk of four steps from v with sigma = -sg (toward the sensor)
5..7  a walk of three steps from v with sigma = +sg (behind the surface)
====  =========================================================

Distance. For a step voxel u and the dominant axis k,
``e = (p8_k - (256 * u_k + 128)) * sg_k`` in 1/256 voxel, and the step's
distance is ``clamp(e >>> 1, -band, +band)``, a 10-bit signed value in
1/128 voxel. It is positive in front of the surface.

Block key and offset. A step voxel u wraps to 16 bits on each axis, and its
distance is computed from the wrapped value. Per axis ``kb = u[15:3]`` (13
bits) and ``o = u[2:0]``.
The key is ``{kz, ky, kx}`` (39 bits, kx in bits 12:0) and the offset
``{oz, oy, ox}`` (9 bits).

Slice and table index. The slice of a step is
``{ky[0] ^ kz[0], kx[0] ^ kz[0]}`` on its block key, so any 2 x 2 blocks in
an axis plane (for example the keys with kx in {4, 5} and ky in {7, 8} at
one kz) fall in four different slices, and neighbouring blocks along any
axis never share a slice. The table index is ``h[8:2]`` of
``h = ((kx * 93) ^ (ky * 159) ^ (kz * 439)) mod 512``, on the low 9 bits of
each key part (the spatial hash of Teschner et al., constants reduced
modulo 512).

Steps
-----

A step is 60 bits on the link to a slice. Bits 59:58 give the kind.

======  ====  ===============================================================
Kind    Code  Fields
======  ====  ===============================================================
UPDATE  0     key [57:19], offset [18:10], distance [9:0]
CONFIG  1     weight cap [5:0]
FENCE   2     frame [15:0], from FRAME_END
FRAME   3     frame [15:0], from FRAME_START
======  ====  ===============================================================

Each UPDATE goes to the slice of its key. CONFIG, FENCE and FRAME go to all
four slices. A POINT makes up to eight UPDATE steps, a CONFIG one CONFIG
step, and FRAME_START and FRAME_END one FRAME and one FENCE step. Each
slice receives its steps in arrival order, and the steps of one point in
step order. The slice counts every step that passes its lookup stage, of any
kind and whether applied or dropped, in a 32-bit retired-step count that
wraps and is cleared by reset.

Map
---

Voxel and bank word. A voxel is 16 bits: distance [15:6] (signed, 1/128
voxel) and weight [5:0] (0 means never observed). A block has 64 rows of
eight voxels along x. Row ``r = 8 * oz + oy`` is one 128-bit bank word,
with the voxel of offset ox in bits ``16 * ox + 15 : 16 * ox``.

Banks. Row (oy, oz) of the block in slot S lives in bank
``(oy + 3 * oz) mod 8`` at address ``8 * S + oz``. Neighbouring rows along y
or z are in different banks.

Update. An UPDATE with distance s on a voxel (d, w), with the current
weight cap c:

* ``recip[w] = floor((4096 + (w + 1) / 2) / (w + 1))`` with integer
  division, so recip[0] = 4096 and recip[63] = 64 (13 bits unsigned);
* ``d' = d + ((s - d) * recip[w] + 2048) >>> 12``;
* ``w' = min(w + 1, c)``.

The result never leaves the range of d and s, so no clamp is needed. A
newly allocated block reads as all zeros. A cap below a voxel's weight
applies as written, so an UPDATE can lower the weight to the cap.

Hash table. Each slice has 128 entries, each empty, occupied (key, slot)
or a tombstone, and 32 slots. A slot is free or holds one block, with its
key, home index h[8:2] and last frame (the current frame at its
allocation, at a LOAD and at each later applied UPDATE). The current frame of a slice is set by FRAME steps
and is 0 after reset.

Lookup of key K with index h examines entries ``(h + i) mod 128`` for i = 0
to 7 and stops at the first empty entry or the entry that holds K. The
insertion position is the first tombstone examined, else the empty entry
where the search stopped.

An UPDATE whose key is found updates the voxel. Otherwise:

1. with no free slot, the step is dropped with reason NO_SLOT;
2. with no insertion position, the step is dropped with reason
   PROBE_LIMIT;
3. otherwise the lowest-numbered free slot is allocated, its block is
   cleared to zeros, the entry at the insertion position becomes occupied
   by (K, slot), and the update is applied.

A dropped step is never retried. CONFIG sets the weight cap for later
UPDATE steps. FRAME sets the current frame. FENCE ends the frame (see
Events).

Paging
------

A request names an operation, a slice and a slot. Requests are served in
order, and their responses leave ``pg_rd_`` in request order. A request
takes effect in its slice between two steps, and its response carries that
slice's retired-step count at that point in ``pg_rd_retired`` on every beat.
Which two steps is decided by timing, and only that is free. Paging makes
progress whatever ``ev_ready`` does. A LOAD must name the slice of its key,
``{ky[0] ^ kz[0], kx[0] ^ kz[0]}``. A block loaded into another slice takes
a slot there but is never found by a step, because every UPDATE for its
key goes to the key's own slice.

=========  ===============================================  ==============================
Operation  Effect                                           Response
=========  ===============================================  ==============================
QUERY      none                                             one beat, OK
READ       none; the data is the block as it stands         64 beats, OK; or one beat,
           where the request takes effect                   EMPTY, for a free slot
EVICT      the table entry becomes a tombstone and the      64 beats, OK; or one beat,
           slot is free from that point on; the data is     EMPTY, for a free slot
           the block as it stood there
LOAD       see below                                        one beat: OK, PRESENT or FULL
=========  ===============================================  ==============================

A READ or EVICT response carries rows 0 to 63 in order, one bank word per
beat. A QUERY beat carries the slot's key [38:0], home index [45:39], last
frame [61:46] and an allocated bit [63]; a free slot reads as zeros. A
one-beat EMPTY, PRESENT or FULL response has data zero.

LOAD takes its first ``pg_wr_`` beat as the key [38:0], its other bits
ignored, and the next 64 beats as rows 0 to 63 of the block, the last of
them with ``pg_wr_last``. Beats on ``pg_wr_`` belong to LOAD requests in
request order. Where the LOAD takes effect:

1. when the key is found, the response is PRESENT and the 64 rows are
   discarded;
2. with no free slot, or with no insertion position, the response is
   FULL and the rows are discarded;
3. otherwise the lowest free slot is allocated for the key, the entry is
   written as for an UPDATE, the 64 rows are written into the block, and
   the response is OK with the slot in data [4:0]. The slot's last frame
   is the current frame.

A LOAD takes effect only once its key beat has reached the slice, so the
slice's steps wait behind it until then. A LOAD takes its key beat only
after every earlier LOAD to that slice has taken its 64 rows, a LOAD
answered PRESENT or FULL still takes and discards its 64 rows, and the
status beat of every LOAD leaves after its last row. An EVICT may name a
slot that an earlier READ or LOAD still holds, and then returns the block
as they left it.

The SoC must take ``pg_rd_`` beats without waiting for ``pg_req_`` or
``pg_wr_`` to accept anything. A response can wait on LOAD data that is
queued behind it: a LOAD's status beat holds its slot busy, a step waits
on that slot, and a second LOAD's key beat waits behind the step, so a
DMA that holds ``pg_rd_ready`` low until it has sent the second LOAD's
rows would deadlock.

Where requests meet
-------------------

* Two steps to one voxel or one bank word take effect in arrival order;
  a later step always reads the earlier result.
* A step to a new block and the steps behind it: the block is allocated
  once, and the steps behind it find it.
* A step and a paging request in one slice: the request takes effect
  between two steps, and the steps after it see its effect. READ returns
  the block exactly as the steps before it left it. After EVICT, a step to
  the evicted key allocates a new block (cleared). After LOAD, a step to
  the loaded key updates the loaded block.
* EVICT frees the slot at once, so a later allocation may reuse it while
  its rows are still being read out; the allocation's effect on the map is
  as if the readout had finished.
* Two paging requests to one slice take effect in request order. Requests
  to different slices act on different shards, so their relative order has
  no visible effect, and their responses still leave in request order.
* Two slices need not agree on how far they have come. A READ in one
  slice and a READ in another, sent back to back, can return blocks that
  reflect points several hundred packets apart in arrival order. Within
  one slice every rule above holds unchanged.
* Events of one slice leave in order. Events of different slices may leave
  in any order. A frame's FRAME_DONE leaves after the FAIL events of every
  point of that frame, but a FAIL of a later point may leave before it,
  from any slice, including one that has already passed the FENCE.
* A reset cancels every request, and its response may be cut off. The hub
  may accept ``pg_wr_`` beats ahead of their LOAD request, and a reset
  loses them too, so every LOAD without a complete response is sent again
  in full, key beat first.

Events on ev_data
-----------------

===========  =======  ========================================================
Event        [63:62]  Fields
===========  =======  ========================================================
FAIL         0        slice [61:60], reason [59] (0 NO_SLOT, 1 PROBE_LIMIT),
                      frame [58:43], key [38:0]
FRAME_DONE   1        frame [58:43], dropped failures [15:0] (saturating)
===========  =======  ========================================================

A dropped UPDATE makes a FAIL event with the slice's current frame, unless
its key is in the slice's filter. The filter holds the four keys most
recently reported (or counted as dropped), first in first out, and is
cleared by each FENCE. A failure that finds its key in the filter is
neither reported nor counted, and does not refresh the key.
Each slice keeps a queue of eight events (FAIL events and FENCE markers). A
FAIL enters it only while it holds fewer than four events. Otherwise the
FAIL is not sent and counts as dropped for the slice's current frame, and
its key still enters the filter. A FENCE marker always finds room, because
at most four frames are outstanding.

FRAME_DONE carries the frame number of the FENCE step. It leaves once every
slice has passed the FENCE and every FAIL event that a slice queued before
the FENCE has left, and carries the sum over the slices of the failures
dropped since each slice's previous FENCE. A slice may pass the FENCE of
a later frame before another slice has passed that of an earlier one, up
to the four outstanding frames that the FRAME_END hold allows. FRAME_DONE
events still leave in frame order, each once every slice has passed its
FENCE.

Slice ports (tsdf_slice)
------------------------

Each link is flop to flop with credits. A credit is a one-cycle pulse that
returns one beat of space. A sender may send while it holds a credit, and
may spend a credit in the cycle in which it arrives.

==================  ====  =====  ===============================================
Port                Dir   Width  Use
==================  ====  =====  ===============================================
``clk``             in    1      clock
``rst_n``           in    1      reset from the top, already stretched
``step_valid``      in    1      step beat
``step_data``       in    60     step
``step_credit``     out   1      step queue space (8 credits at reset)
``pgreq_valid``     in    1      paging request beat
``pgreq_data``      in    7      {op[1:0], slot[4:0]}
``pgreq_credit``    out   1      request queue space (2 at reset)
``pgwr_valid``      in    1      LOAD data beat
``pgwr_data``       in    128    LOAD key or row
``pgwr_last``       in    1      last beat of a LOAD
``pgwr_credit``     out   1      LOAD buffer space (4 at reset)
``pgrd_valid``      out   1      response beat
``pgrd_data``       out   128    response beat
``pgrd_last``       out   1      last beat of a response
``pgrd_status``     out   2      as pg_rd_status
``pgrd_retired``    out   32     as pg_rd_retired
``pgrd_credit``     in    1      top return buffer space (2 at reset)
``evt_valid``       out   1      event beat
``evt_data``        out   57     slice event
``evt_credit``      in    1      top event buffer space (2 at reset)
``scan_en``         in    1      scan shift enable
``scan_in``         in    4      scan chain inputs
``scan_out``        out   4      scan chain outputs
==================  ====  =====  ===============================================

Slice event (``evt_data``): bit 56 is 0 for FAIL, with reason [55], frame
[54:39] and key [38:0], and 1 for a FENCE marker, with frame [54:39] and the
slice's dropped failures of that frame [15:0]. The top adds the slice
number.

Inside the slice, ``rst_n`` passes exactly two flops before it resets
anything, and the top drives it so that these flops put the slice's reset
at the same depth as the top's own. A slice link keeps a beat only from
the third rising edge at which ``rst_n`` is sampled high. A beat sent
earlier is lost together with its credit.
