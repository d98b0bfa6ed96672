Workload rate
=============

The sustained workload (bench run ``workload``, three frames of a 64 x 48
room scene with ``pt_valid`` high in every cycle) must reach 3,200 updates
per 1,000 cycles, measured after the first frame.

Before the RTL, the cycle model of the step path in ``model/load_study.py``
gave the rate for each router queue depth and window stride:

.. list-table::
   :header-rows: 1

   * - Queue per lane and slice
     - Stride 77
     - Stride 1
   * - 2
     - 1,635
     - 1,314
   * - 4
     - 2,109
     - 1,433
   * - 8
     - 2,585
     - 1,970
   * - 16
     - 2,809
     - 2,749

With unlimited buffering inside each 256-point window the rate is bounded
at 2,956, because one slice takes on average 0.338 of a window's steps.
Other camera poses of the same room gave bounds from 2,384 to 3,294.

The RTL measures:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - updates_per_kcycle
   * - 71671b5
     - first complete RTL, queue of 4, exact slice masks
     - 2,233
   * - 0381c67
     - block cache of 8 entries
     - 2,176

During the workload the slices' lookup stages are empty 52% to 64% of the
cycles, and while they hold a step they issue it in 93% to 95% of the
cycles, so the step path is the limit, not the slices. A queue of eight
would reach about 2,600 and cost 9,000 cells, which the top cannot afford
under its ceiling. The miss stood in ``signoff/pending`` then. Reaching 3,200
needs buffering that spans windows or a workload whose windows spread
over more blocks, which is a change to the architecture and needs its own
review.

Second attempt: marched records
-------------------------------

The step path was changed so that every point is marched once, before it
is staged, into a ring of 512 point records, and each slice reads the
records that hold its steps on its own (Data flow and Load study in the
specification). Before its RTL, ``python3 -m model.load_study`` modelled
the new path with the slices as built (eight-entry cache and the stalls
that the specification lists). Run on the first design's path, the same
slice model came 3.9% above the RTL's 2,176, and on the new path it gave
3,535.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Model
     - updates_per_kcycle
   * - fdf897d
     - marched records, ring of 512, slice ``{ky[0] ^ kz[0], kx[0] ^ kz[0]}``
     - 3,535
     - 3,508

The RTL comes 0.8% under the model because its first step leaves 26
cycles after the packet is accepted, against the model's 24. The two
busiest slices are now empty in under 1% of the cycles, so the slices and
not the step path set the rate. The miss is closed.

Rate on other scenes
--------------------

The rate depends on the scene, and the specified workload is a favourable one.
The room's walls lie along the axes, so any 2 x 2 blocks on a wall reach
four slices. Turned about the vertical, the same room models at the rates
below (``python3 -m model.load_study --yaw N --depths 512``, slices as
built, about 20 s a run). The row at 0 degrees repeats the Load study of
the specification.

.. list-table::
   :header-rows: 1

   * - Turned
     - Parity slices
     - First design's hash
     - Stale-word stall, share of lookup cycles
     - Ring full
   * - 0 degrees
     - 3,535
     - 3,239
     - 0.7% to 1.7%
     - 17%
   * - 20 degrees
     - 3,204
     - 2,796
     - 1.5% to 5.7%
     - 33%
   * - 45 degrees
     - 3,011
     - 2,768
     - 10.4% to 19.7%
     - 37%

At 20 degrees the model is 0.1% above the specified 3,200, and the RTL
came 0.8% under the model on the axis-aligned room, so the RTL may miss
3,200 there. At 45 degrees the model is 6% under it. The loss is in the
slices: diagonal rays revisit words that have just left the four open
words, and the stale-word stall holds the lookup stage. The RTL has not
been run on a turned room, because the case generator has no such scene.
The bench's workload is the axis-aligned room that the specification
names, and 3,200 is shown only on that workload (3,508 in the sign-off
run, ``runs/signoff.csv``). A scene with diagonal walls is a known limit
of the design.
