First routed top
================

The top was taken from its placement with the slice's routed views
through the clock tree, global and detailed routing, the ECO stage and the
finish. The slice views came from the slice run that passed sign-off
(``runs/slice_signoff_first.rst``).

Clock tree
----------

The register tree is built in the hub, and each slice's clock pin is fed
from a trunk with a buffer in each channel, ahead of the top's register
mean by the slice's own mean insertion delay (166.1 ps slow, 98.1 ps
fast, read from the slice's views)::

    registers slow: 11293, arrival min 423.3, 5% 431.2, median 443.4, 95% 456.4, max 469.9, mean 443.8 ps
    slice clock u_slice0 slow: pin 274.8 ps, register mean 443.8 ps, fed 169.0 ps early for 166.1, 6 delay buffers
    slice clock u_slice3 slow: pin 288.5 ps, register mean 443.8 ps, fed 155.2 ps early for 166.1, 1 delay buffers
    cts slow: setup WNS 1.3 TNS 0.0, hold WNS 11.9 TNS 0.0 ps
    cts fast: setup WNS 151.6 TNS 0.0, hold WNS 7.8 TNS 0.0 ps

The registers behind every group of ports arrive within 23 ps of the mean
at the slow corner and 14 ps at the fast one.

Global route
------------

Over the slices, M6 is the only top layer that runs east to west, and it
carries every slice link. FastRoute cleared the congestion there only by
detours, so the top routes with CUGR. Four things were learned on the
way, each on the same clock-tree database:

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
   * - CUGR, constraints read after the route, so no clock nets
     - 196
     - -23.7
     - -3.7
   * - a second CUGR route in the same session, after repair
     - 4,773
     - stopped (GRT-0076)
     - stopped
   * - CUGR with the constraints first, clock nets on M2 to M7
     - 116
     - -21.3
     - -37.6
   * - the same, clock nets on M6 and M7
     - 196
     - -23.7
     - -8.3
   * - repair, then FastRoute incremental on the repaired nets
     - not reported
     - -238 before setup repair
     - not reached

A second CUGR call counts the first one's demand again, and FastRoute's
incremental mode after CUGR rerouted the whole top with detours. The
stage therefore routes once with CUGR and repairs nothing: the clock tree
stage repaired with placement parasitics, and the ECO stage repairs with
extracted ones. The clock nets keep to M6 and M7, as the tree was
estimated, because on every layer they cost 30 ps of hold.

In the functional mode the slices' scan chains, which run straight from
the west pins to the slices, read -162 ps of setup at ``scan_out[16]``
after repair. The scan mux never selects SI with ``scan_en`` low, so the
functional SDC now drops the setup check of the scan ports and keeps
their hold check (specification, section Test).

The run that went on::

    global route slow: setup WNS -19.7 TNS -457.5, hold WNS -0.5 TNS -0.5 ps
    global route fast: setup WNS 144.3 TNS 0.0, hold WNS -2.9 TNS -5.9 ps
    Total wire overflow:   246

Detailed route and ECO
----------------------

Detailed routing took 1,904 s on 8 threads and ended with 0 violations
and 0 antenna violations. Extracted, the top read::

    routed slow: setup WNS -42.2 TNS -532.9, hold WNS -9.7 TNS -79.1 ps
    routed fast: setup WNS 166.5 TNS 0.0, hold WNS -9.8 TNS -77.3 ps

The ECO stage inserted 32 buffers on 20 nets over the slew limit,
resized 27 cells for setup and inserted 309 hold buffers, and routed the
top again.

The second route also ended with 0 violations, and the extracted top then
missed setup by 16.2 ps in the normalizer's scaling multiply
(``u_normalizer/inverse_part[3]`` to ``g_axis[2].scaled_low[18]``), and
one link repeater's input the slew limit by 1.4 ps. The resizer's own Vt
swap stopped in the global router's callback on the routed database, so
the swap stage (``flow/eco_swap.tcl``) swaps the gates on the failing
paths to their SLVT twins itself. Each flavor has the footprint and pins of
the others, so no wire changes::

    routed slow: setup WNS -16.2 TNS -38.6, hold WNS 1.3 TNS 0.0 ps
    slew: place13639 to BUFx2_ASAP7_75t_SL for link_repeater3151/A
    swap round 1: 15 endpoints under the margin, 75 cells to SLVT
    swap round 2: 5 endpoints under the margin, 30 cells to SLVT
    swap round 3: 2 endpoints under the margin, 10 cells to SLVT
    after the swap slow: setup WNS 10.0 TNS 0.0, hold WNS 1.3 TNS 0.0 ps
    after the swap fast: setup WNS 168.0 TNS 0.0, hold WNS 0.4 TNS 0.0 ps

SLVT is then 7.46% of the top's cells and 9.57% of the whole engine's.

Flat timing
-----------

Flat timing of both final netlists with both levels' SPEF
(``make flat-timing``) first read -62.7 ps of setup at the north ports.
Over the flat netlist the SDC's mean clock arrival took in the slices'
26,000 registers, which arrive later than the top's, and moved every
port budget 107 ps later. The flat script now takes the mean over the
top's own registers, as the top's sign-off does. Then:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func, slow
     - +10.0
     - +1.1
     - 0
   * - func, fast
     - +167.8
     - -18.5
     - -788.5
   * - shift, slow
     - +4,788.3
     - +31.3
     - 0
   * - shift, fast
     - +4,870.9
     - +4.5
     - 0

The hold misses are all on ``u_slice0``'s paging write link, which runs
from the hub's launch flops to the slice next to it with no repeater::

    u_paging_hub/g_write_launch[0].launch_data_q[90] to u_slice0/pgwr_data_q[90]
    flat: -18.46 ps;  the top alone, with the slice's fast view: +42.75 ps

The slice's fast view asks 37 ps of hold at ``pgwr_data``, while the same
check in the flat netlist needs 96 ps. The link registers sit 177 ps
behind the slice's clock pin, well behind the slice's mean insertion of
98 ps, but why the view leaves out 59 ps was not found. The ECO stage now
repairs hold with 70 ps more uncertainty at ``u_slice0``'s clock pin, in
an SDC of its own (``constraints/tsdf_top.eco.sdc``).

First sign-off run
------------------

``signoff run signoff/tsdf_top.toml`` on that final (commit e28ecda)
passed lock, size, bench, structure (with the interface's unused bits
listed), design, coverage, equiv, gatesim, mutants, power, electrical,
parasitics, corners, placement, grid, exceptions, clocks, constrained, sdc
and macros. It was stopped during DRC, once the failures below were known:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - slack
     - hold -0.25 ps at FF, ``pg_wr_data[119]`` into the write queue
     - the flow read +0.4 ps; the second ECO repairs with 10 ps of margin
   * - routing
     - 17,395 M2 minimum-area markers, 5,465 corner-spacing markers
     - the swap stage extracted in its own session, which drops every
       router patch from the database it writes; it now reads a SPEF
       extracted in a session of its own
   * - lvs
     - 16 wires of the database missing from the GDS
     - KLayout joined few-nm end stubs into their segments and took the
       stubs' zero extension; the stream now drops those stubs first
       (``flow/def_stubs.py``), which keeps the drawn metal
   * - crossings
     - 16 unlisted crossings from ``scan_in`` into the slices
     - the setup exception on the scan ports makes them asynchronous to
       the checker; listed as static in functional mode
   * - rtl
     - 3,068 of 11,215 registers differ, 2,319 unmatched
     - not analysed yet; equiv and gatesim pass
   * - ir
     - VDD 10.3%, VSS 6.2% (2%)
     - the slices' nodes read 0.628 to 0.637 V, the worst top cell 0.672
       V; the grid needs rework at the next top run

Second ECO
----------

The ECO stage ran again from the routed database with the added hold
uncertainty at ``u_slice0`` and inserted 651 hold buffers, and the swap
stage, now reading a SPEF from its own extraction, swapped 101 gates::

    routed slow: setup WNS -12.3 TNS -25.6, hold WNS 0.2 TNS 0.0 ps
    after the swap slow: setup WNS 10.4 TNS 0.0, hold WNS 0.2 TNS 0.0 ps
    after the swap fast: setup WNS 167.1 TNS 0.0, hold WNS -0.1 TNS -0.1 ps
    def_stubs: 15 end stubs of at most 8 nm dropped

KLayout then joined no path. Flat timing of this final (commit 65bdbc6):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, slow
     - +10.3
     - -0.1 (``pg_wr_data[121]`` into the write queue)
   * - func, fast
     - +167.3
     - +0.1
   * - shift, slow
     - +4,788.2
     - +29.8
   * - shift, fast
     - +4,871.0
     - +10.0

The links to ``u_slice0`` now read +36 to +64 ps of hold at the fast
corner. What is left is a 0.1 ps hold miss on two north input ports of
the top itself, which the next round can mend with a slower flavor of one
gate on the path, without new wires.

Sign-off run of the second ECO's final
--------------------------------------

``signoff run signoff/tsdf_top.toml --record`` on the final of commit
65bdbc6 (recorded in runs/signoff.csv) passed 21 checks, among them
levels (the slice's run passes on the same GDS and RTL), routing (0
violations, the patches kept), electrical, clocks, constrained, sdc,
exceptions, gatesim, equiv, mutants and coverage. Setup reads +10.3 ps.
Still open, each in signoff/pending:

* hold -0.05 ps at the slow corner, ``pg_wr_data[121]`` into the write
  queue, 1 of 23,733 endpoints;
* one M2 wire missing from the GDS at (37.051, 183.105) um, in lvs and
  drc: a stand-alone 3 nm stub segment, which ``flow/def_stubs.py``
  reduces to a single point that KLayout drops; the DRC deck judged no
  marker on 366 of the 1,827 windows;
* IR drop 10.3% (VDD) and 6.2% (VSS), as before;
* the rtl check, as before.
