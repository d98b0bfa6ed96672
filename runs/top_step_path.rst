Top with the marched-record step path
=====================================

The step path of the top was rewritten so that every point is marched once
into a ring of 512 point records (runs/workload_rate.rst, second attempt).
These runs take the new top through synthesis, placement and global
routing with the routed slice of commit 85f0244, at THREADS=8.

Synthesis and placement (commit fdf897d)
----------------------------------------

``make top-place`` gave 51,581 cells after synthesis (11,229 flops, 13.0%
SLVT), against the specification's setting of 64,000 and its size check
of 1.5 times that. By unit: normalizer 12,883, four lanes 11,192, point
ring 8,659, step router 7,315, paging hub 7,054, event merge 2,917,
ingress 1,463. The ring's 2,048 slice-set flops and their 512 clock gates
are most of its size.

Placed with scan flops, clock gates, 5% OCV and 30 ps of uncertainty at
the slow corner, with an ideal clock, the top met setup::

    wns_ps 0.0
    tns_ps 0.0
    cells 59074
    flow checks passed: constraints, endpoints, macros, supplies

.. image:: img/top_place_ring.png
   :width: 600

The hub holds the placed top logic around the two staging macros (red,
south-west) and the keep-out (hatched). The slices are the grey blocks.

Clock tree and global route (commit 1c85535)
--------------------------------------------

With the slice's views and insertion now read with wires (135 and 233 ps
at the fast and slow corners, where the earlier views gave 98 and 166),
the tree delays the top's registers to a mean of 520.8 ps at the slow
corner and feeds each slice pin 217 to 231 ps ahead of it::

    slice clock u_slice0 slow: pin 289.4 ps, register mean 520.8 ps, fed 231.4 ps early for 233.3, 6 delay buffers
    slice clock u_slice3 slow: pin 303.8 ps, register mean 520.8 ps, fed 217.0 ps early for 233.3, 1 delay buffers
    cts slow: setup WNS -48.8 TNS -231.4, hold WNS 8.3 TNS 0.0 ps
    global route slow: setup WNS -77.1 TNS -1532.1, hold WNS -24.1 TNS -77.8 ps
    Total wire overflow:   66

The worst setup paths were two families of the new RTL: the expander's
step rebuild (the one-hot select of a step's offsets, a 17-bit add and the
distance clamp, about 30 cells deep) into the link launch flop, at -77 ps,
and ``pt_data`` through the packet-type decode into the ring's reservation
count, at -58 ps. The repair after routing had recovered about 30 ps on
the first step path, so the RTL was changed (commit fd4bf57): the next
step's offsets are selected a cycle ahead, and the reservation counts
from the registered beat with the beat in flight added back at the
512-place check. Every step leaves in the same cycle as before, all twelve
bench runs pass with the same cycle counts, and the workload stays at
3,508. At synthesis, with an ideal clock and no wires, the two paths went
from +175 to +362 ps and from +179 to +552 ps, for 52,763 cells.

Detailed routing of this database was stopped: with the machine loaded,
its first iteration had reached half the die in 50 minutes (2,591 to
5,101 violations), and its result would have been replaced by the run with
the changed RTL.

Global route with the changed RTL (commit fd4bf57)
--------------------------------------------------

The same flow on the changed RTL, with the stream, swap and shared-block
changes of commit 55163c8 (which rebuild the slice byte for byte)::

    cts slow: setup WNS -53.2 TNS -158.8, hold WNS 16.7 TNS 0.0 ps
    global route slow: setup WNS -35.8 TNS -1218.9, hold WNS 16.7 TNS 0.0 ps
    global route fast: setup WNS 163.5 TNS 0.0, hold WNS -1.2 TNS -3.2 ps
    Total wire overflow:   89

The expander's launch and the reservation count no longer appear. The
worst paths are now the normalizer's scaling multiply (-35.8 ps, RTL
unchanged since the first design, whose routed top closed it by repair
and the Vt swap), the lane's record write into the ring's slice-set flops
(-33.0 ps, from ``record_due`` of the last lane to a place 259 of 512, a
fan-out across the ring) and the expander's step-offset select (-1.2 ps).

What was not run
----------------

The top with the changed RTL is being routed in detail; its detailed
route, ECO, GDS and sign-off are not part of this record. Without the functional-mode false path from ``scan_in`` (dropped at
commit 1c85535), placement with an ideal clock reads -103.3 ps on
``scan_in[19]`` into ``u_slice3``, through four link repeaters. Flat
timing of the earlier routed top read +139.9 ps on these paths, with the
tree built; whether the new top meets them is for its routed run to show.
