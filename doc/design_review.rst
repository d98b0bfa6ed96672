Design review
=============

The architecture plan was reviewed before design work by engineers who had
no part in it and had only the requirements and the plan. Each finding came
with a failing case worked through the plan. A second reading of the plan
and the requirements added S1 to S5. Every finding below changed the plan
or the specification, and no requirement was eased. The last column names
the testbench run (``+test=NAME``) or flow run that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A raster sensor puts about 25 points in a row into one block, so
       about 200 steps in a row go to one slice, and lanes fed in strict
       rotation reach only 1.9 to 2.7 updates per cycle.
     - high
     - Two 256-point reorder windows read with stride 77, any free lane
       takes the next point, and each slice's merge skips points whose
       mask excludes it. The load study sized the router queues. This
       design reached only 2,176 updates per 1,000 cycles, and the revised
       step path (T1 to T3 below) replaced it.
     - load study; ``workload``
   * - R2
     - A ray along x puts all eight steps in one bank word, and a read plus
       a write-back per step gives 0.5 updates per cycle.
     - high
     - The update pipeline keeps the open word in a register and writes it
       back only when the stream moves on.
     - Murphi pipeline model; ``rays``
   * - R3
     - A READ streams rows while later steps update rows not yet read, so
       the copy matches no state of the map.
     - medium
     - READ marks its slot busy like LOAD, and every response carries the
       retired-step count at which it took effect.
     - ``paging_traffic``
   * - R4
     - A failure of frame f+1 is reported before another slice retires
       frame f, and the event carries no frame.
     - medium
     - Every event carries slice and frame, and FRAME_DONE of f follows
       the failures of every point of f.
     - ``overflow``
   * - R5
     - At weight 63 the index w+1 wraps to entry 0 of a 64-entry table.
     - medium
     - The table is indexed by w and entry w holds 1/(w+1), with format
       and rounding fixed in the interface specification.
     - ``rays``
   * - R6
     - Three steps for a new block read the table in three cycles before
       the first one writes it, so the block gets three slots.
     - high
     - Only the lookup stage changes the map, and a miss stalls the
       lookups behind it until probe, table write, cache fill and clear
       are done.
     - Murphi map model; ``rays``
   * - R7
     - EVICT tombstones a key while a step for it is past the table read,
       or LOAD inserts a key that a step has just found absent.
     - high
     - Paging requests take effect at the lookup stage between two steps,
       and EVICT waits for the updates already past lookup.
     - Murphi map model; ``evict_load``; ``stalls``
   * - R8
     - With the shard full and ``ev_ready`` low, a failing step waits for
       an event credit and holds the slot that an EVICT waits for.
     - high
     - Steps never wait on events. Failures go to a small queue and are
       counted as dropped when it is full.
     - ``overflow``; ``paging_traffic``
   * - R9
     - Top credit counters leave reset two cycles before the slices, which
       then return credits for old steps, and a counter reads 10 for an
       8-entry queue.
     - medium
     - Reset is stretched to 16 cycles and reaches every flop, link flops
       included, at the same depth.
     - ``reset``
   * - R10
     - One event per key per frame needs a set of every failed key.
     - medium
     - Replaced by S5's filter of four keys.
     - ``overflow``
   * - R11
     - The top cannot come in near 16,000 cells.
     - high
     - The planned size is corrected from the first synthesis to about
       48,000 cells, and the top's limits set 64,000 cells, with the size
       check at 1.5 times that. The final top synthesizes to 52,787 cells
       (sign-off run of commit 741e1ed).
     - first synthesis of tsdf_top; sign-off ``size``
   * - R12
     - 1,177 SRAM inputs per slice need 50 ps of hold, and hold repair runs
       out of buffers.
     - medium
     - The macros are clocked slightly early, and the HB delay cells are
       freed for hold repair.
     - slice clock tree and hold repair run
   * - R13
     - The drop along a slice's M5 straps falls between the two levels'
       IR runs.
     - medium
     - The top's M8 crosses the slice straps at most 20 um apart, and the
       slice's IR run is fed at those via points. The final grid puts a
       stack on every slice strap every 6 um.
     - sign-off ``ir`` of both levels: slice 0.237% (VDD) and 0.319%
       (VSS) fed at the top's stacks, top 0.798% and 1.008%
   * - R14
     - The keep-out on the hub's east side blocks M1 to M7 in front of slice
       0's west-edge pins.
     - medium
     - The keep-out stays at least 10 um from every pin edge and from slice
       0, and pin windows avoid its band.
     - floorplan check in CI; top global route
   * - R15
     - The latency table leaves out the macro's own input register.
     - medium
     - Counts redone with the macro stage, and the router uses a credit in
       the cycle it arrives.
     - ``paging_idle``; ``one_slice``; bus plan

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the shard full, EVICT of slot 5 takes effect after step N, but
       the slot stays unusable for its 64-cycle readout, so the steps
       behind it that need a block are dropped, and the map depends on
       ``pg_rd_ready``.
     - high
     - The slot is free from the point where EVICT takes effect. An
       allocation that picks it waits at lookup until the readout ends.
     - ``evict_load``
   * - S2
     - With a reset depth of four, a one-cycle pulse leaves the port
       readies high for three cycles, and beats accepted then are erased.
     - high
     - The flops behind every port ready and valid are cleared from the
       first reset register, and stay low until the design is out of
       reset.
     - ``reset``
   * - S3
     - The hub's flops are clocked about 390 ps after the clock pin, which
       leaves 30 ps for the ``pg_`` output paths.
     - medium
     - Port budgets count from the mean clock arrival at the port
       registers, and the clock tree keeps the north port registers near
       it.
     - top clock tree run; flat timing
   * - S4
     - With ``ev_ready`` low for many frames, frame completions and their
       dropped counts need unbounded storage.
     - medium
     - At most four frames are outstanding. The ingress holds a FRAME_END
       back until a FRAME_DONE leaves.
     - ``overflow``
   * - S5
     - Two failing blocks that share a table index suppress each other's
       events with per-index flags, so one is never reported.
     - medium
     - A filter of the four most recently reported keys, cleared by each
       FENCE, suppresses an event only on a full key match.
     - ``overflow``

North ports (S3)
~~~~~~~~~~~~~~~~

With the top's tree built, flat timing (``make flat-timing``: both final
netlists with their SPEF, 5% OCV) of the top built at commit 923aab3
(run record "Both levels rebuilt from an empty build folder") put the
hub's north port registers within -8.3 to +27.7 ps (slow) and -6.2 to
+14.7 ps (fast) of the mean arrival over the top's registers, 520.1 and
303.3 ps, from which every port budget counts. The final build of commit
741e1ed repeated those figures to the tenth of a picosecond. The table
below comes from the delivered top of release 1.1, the monitor corridor
ECO on that database, timed flat in its release run at commit aa0cd02,
whose mean leaves out the staging SRAMs' clock pins as sign-off's does
(before that commit flat timing counted them, and its budgets counted
from another register: the port slacks below moved by up to 1.2 ps). The
ranges of the north registers' arrivals are unchanged, and the mean moved
by 0.1 ps, to 520.2 and 303.4 ps, because the ECO rerouted five clock
nets of the step router. The outputs keep 87.6 to 141.3 ps of setup at
the slow corner, not the 30 ps of the failing case. The least setup is
+38.8 ps, on ``pg_rd_ready`` (slow), and the least hold +7.8 ps, on the
write data (fast). The first routed top (commit 65bdbc6) had read -0.1 ps of hold on
``pg_wr_data[121]``; this one reads no negative slack on any north port. The
table is written by ``make north-ports-table`` from the functional-mode
flat runs.

.. north ports table: begin (generated by flow/north_ports_table.py from make flat-timing)

Flat timing, functional mode: mean clock arrival over the top's registers 520.2 ps (slow) and 303.4 ps (fast).

.. list-table::
   :header-rows: 1

   * - Ports
     - Registers
     - Clock arrival, slow (ps)
     - Setup / hold, slow (ps)
     - Clock arrival, fast (ps)
     - Setup / hold, fast (ps)
   * - ``pg_req_valid``, ``pg_req_op``, ``pg_req_slice``, ``pg_req_slot`` (in)
     - 11
     - 527.3 to 547.5
     - +137.0 / +9.7
     - 303.9 to 317.7
     - +261.9 / +8.3
   * - ``pg_wr_valid``, ``pg_wr_data``, ``pg_wr_last`` (in)
     - 261
     - 511.8 to 547.8
     - +52.2 / +14.1
     - 297.1 to 318.0
     - +189.6 / +7.8
   * - ``pg_rd_ready`` (in)
     - 2
     - 546.0 to 546.8
     - +38.8 / +28.0
     - 316.1 to 317.0
     - +197.8 / +14.1
   * - ``pg_req_ready`` (out)
     - 1
     - 547.5 to 547.5
     - +87.6 / +272.7
     - 317.7 to 317.7
     - +239.3 / +147.4
   * - ``pg_wr_ready`` (out)
     - 1
     - 547.1 to 547.1
     - +141.3 / +231.1
     - 317.3 to 317.3
     - +266.0 / +124.6
   * - ``pg_rd_valid``, ``pg_rd_data``, ``pg_rd_last``, ``pg_rd_status``, ``pg_rd_retired`` (out)
     - 164
     - 512.3 to 546.8
     - +114.6 / +166.5
     - 297.4 to 317.0
     - +261.1 / +85.9

.. north ports table: end

Review of the revised step path
-------------------------------

After the first full pass the workload measured 2,176 updates per 1,000
cycles, and the step path was changed so that every point is marched once
into a ring of point records that each slice reads on its own (Data flow
in the specification). The change was reviewed in the same way, by a
reader with no part in it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The first design's RTL measured 12% below its cycle model, so a
       revised path modelled at 3,500 would land near 3,080, under 3,200.
     - high
     - The load study models the slices as built (eight-entry cache, the
       stated stalls) and had to show at least 3,350 before the RTL was
       written. It gave 3,535 with a ring of 512 and the parity slice
       function, and the RTL measures 3,508.
     - load study; ``workload``
   * - T2
     - One point has four steps in new block X and four in new block Y of
       one slice, with slots 5 and 9 free. In march order X takes slot 5,
       in reverse order slot 9, so a later QUERY differs, and with one slot
       left the order decides which key is dropped.
     - medium
     - A point's steps travel in march order on every link, as the
       reference model lists them.
     - ``order``
   * - T3
     - With 255 of 256 places written and points in the lanes and the
       normalizer, a ring-full check at the write side sees a free place
       and accepts another point, whose record then overwrites a place that
       a stalled slice has not read.
     - medium
     - The ingress reserves a place when it accepts a packet and holds
       ``pt_ready`` low when none is free.
     - ``ring``
