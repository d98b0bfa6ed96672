Scan ports of the rebuilt top
=============================

The top was rebuilt from an empty build folder with the redesigned grid
and the frozen RTL (fd4bf57), at THREADS=8, after the slice had been
rebuilt and signed off again (``SIGNOFF PASS tsdf_slice``, commit
0919011). Its scan ports decided three runs.

Functional timing of the slices' chains
---------------------------------------

With the functional-mode false paths of the scan ports dropped and only
the top's own four chains gated (commit eda4c3d), placement with an ideal
clock read -108.5 ps, and every failing path was a slice chain crossing
the die with no flop between::

    wns_ps -108.5
    u_slice3/scan_out[2] -> 4 link repeaters -> scan_out[18]     -108.5 ps
    scan_in[19] -> 4 link repeaters -> u_slice3/scan_in[3]        -98.8 ps

Once the tree fed u_slice3's clock pin 218 ps ahead of the top's register
mean, as the slice's own insertion asks, the input path lost that much
again::

    after the tree slow: setup WNS -212.5 TNS -4110.3 ps   (u_slice3/scan_in[3])
    after repair:        setup WNS  -78.4                  (u_slice3/scan_in[3])

The run is about 470 um, and the four BUFx6f repeaters take about 90 ps a
stage, so with the top's 350 ps port budget and the slice's own path to
its first chain flop the path cannot close at 1 GHz. It never has to carry
a bit at 1 GHz, because with ``scan_en`` low no scan flop selects SI. The
run was stopped and the fix went into the flow and constraints (commits
6ea9f3f and a56a7d8):

* Every chain, the slices' included, leaves through an AND with
  ``scan_en`` at its ``scan_out`` port, so the ports hold low in
  functional mode, as the RTL's tie does. The floorplan check traces all
  20 chains through the gates and holds each gate's B to ``scan_en``.
* ``scan_in`` has a functional-mode setup false path. The slice's RTL never
  reads it and the top's only passes it on, and sign-off's rtl check proves
  each level's final netlist equal to its RTL with ``scan_en`` held at 0.
  Every bench run drives ``scan_in`` with noise and checks that
  ``scan_out[3:0]`` stays low; the check failed on a copy of the RTL whose
  ``scan_out[0]`` followed ``scan_in[0]``.
* The flow leaves ``scan_en`` free so that it repairs shift hold, and then
  times the gated outputs as if ``scan_en`` could be high at 1 GHz
  (placement read -131.6 ps on them with the gates in). A setup false path
  to ``scan_out`` keeps the repair off them; with ``scan_en`` held low it
  names no path that exists.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Placement WNS (ps)
     - After the tree (ps)
     - After the tree's repair (ps)
   * - eda4c3d, top chains gated only
     - -108.5 (scan_out[18])
     - -212.5 (u_slice3/scan_in[3])
     - -78.4 (u_slice3/scan_in[3])
   * - 6ea9f3f, every chain gated, scan_in false path
     - -131.6 (scan_out[18], scan_en free in the flow)
     - not run
     - not run
   * - a56a7d8, with the scan_out false path
     - 0.0
     - -161.0 (clock gate of the paging hub's write queue)
     - -6.7 (the same gate)

In the last run the worst path after the tree is the enable of the clock
gate of one entry of the paging hub's write queue, from the north port,
whose budget of 550 ps leaves the enable little time before the gate's
early clock.

.. image:: img/top_place_rebuilt.png
   :width: 600

The placed top of commit a56a7d8: the hub's logic around the two staging
macros (red, south-west) and the keep-out (hatched), the four slices, and
the M8 and M9 mesh over everything.

Detailed route
--------------

The detailed route took 89 minutes at THREADS=8 (first iteration 31
minutes, 15,225 violations) and ended with none. Extracted at the start
of the ECO stage, before its repair::

    routed slow: setup WNS -27.5 TNS -693.5, hold WNS -1.8 TNS -2.7 ps
    routed fast: setup WNS 189.2 TNS 0.0, hold WNS -2.8 TNS -2.8 ps
    u_stage_buffer/g_set[91].stored[3]$_DFF_P_/D  320.00  401.59  -81.59 (VIOLATED)

Setup is where global routing put it, on the lanes' record write into the
ring's slice-set flops, and the slew misses are on the same nets, whose
data fans out across the ring's 512 places. The ECO repairs slew,
capacitance, setup and hold and then routes the block again. Its repair,
timed on the extracted wires and the incremental global route of the
changed nets, inserted 24 buffers on 14 slew misses, resized 13 cells and
added 336 hold buffers::

    setup repair: WNS -27.545 -> +10.682 ps (54 endpoints, margin 10)
    hold repair:  406 endpoints, WNS +10.032 ps after 336 buffers (margin 10)
    eco: 373 cells new, resized or moved

The second detailed route ended with no violation. On its extracted wires
setup read -51.3 ps at the slow corner (TNS -115.8 ps) with hold +11.8 ps,
and the swap stage's Vt swaps (86 cells, 85 of them to SLVT on 12
endpoints) brought the finished top to these flow figures, both corners
read from one SPEF each::

    after the ECO's route slow: setup WNS -51.3 TNS -115.8, hold WNS 11.8 TNS 0.0 ps
    swap round 1: 12 endpoints under the margin, 85 cells to SLVT
    final slow: setup WNS 10.1 TNS 0.0, hold WNS 11.8 TNS 0.0 ps
    final fast: setup WNS 189.1 TNS 0.0, hold WNS 8.0 TNS 0.0 ps

The GDS was streamed without a joined segment. These are the flow's own
figures. Sign-off, the bus plan and the hand-off views of this top were
not run when this record was written.

Flat timing (``make flat-timing``) stopped at its first run, as it must
when wires are missing::

    parasitics: 173 drivers unannotated, 76 of them with loads
    FLAT TIMING FAILED: func slow: 76 loaded drivers have no parasitics, first output16155/Y

The scan stitch had moved each slice chain's port to a new net and left
the port's old net, named after the port, on the chain side. The netlist
then joins 16 ports to their nets by assign statements (``assign
scan_out[10] = \scan_out[10]16154``), and the flat netlist's nets no
longer match the SPEF. The stitch now keeps each port on its own net and
moves the chain to a new one (commit after a56a7d8); on this database's
placement the stitched netlist has no such assign and the floorplan check
traces all 20 chains, but the top has not been rebuilt with it.

.. image:: img/top_final_rebuilt.png
   :width: 600

The finished top of commit a56a7d8.

The ECO stage routes the whole block again after its repair. A trial on a
copy of the slice's routed database kept every wire that the repair had
not touched (global routing's incremental pass had already taken the
wires of the 9 nets it changed): the router's second iteration then met
1.2 million violations against the kept wires, as the ECO stage's comment
says, so the full second route stays.
