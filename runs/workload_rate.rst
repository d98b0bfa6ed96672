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
under its ceiling. The miss stands in ``signoff/pending``. Reaching 3,200
needs buffering that spans windows or a workload whose windows spread
over more blocks, which is a change to the architecture and needs its own
review.
