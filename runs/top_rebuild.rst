Both levels rebuilt from an empty build folder
==============================================

Both levels were built from an empty build folder at commit 923aab3, the
slice at THREADS=14 and then the top at THREADS=12, each with ``make``
alone (``make slice-final``, then ``make top-final``). The top carries the
scan stitch that keeps every ``scan_out`` port on its own net (commit
1decb0e), and is otherwise built as the top of commit a56a7d8 (run record
"Scan ports of the rebuilt top").

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - tsdf_slice (s)
     - tsdf_top (s)
   * - synthesis
     - 54
     - 118
   * - floorplan, scan swap, grid
     - 63
     - 173
   * - global placement
     - 154
     - 307
   * - scan stitch, links, detailed placement
     - 23
     - 32
   * - clock tree (with the slice latency runs at the top)
     - 261
     - 850
   * - global route
     - 602
     - 46
   * - detailed route
     - 776
     - 1,551
   * - ECO (repair and second route)
     - 834
     - 1,767
   * - Vt swap (top)
     - none
     - 92
   * - finish, GDS, picture
     - 84
     - 168
   * - views (slow, fast, typical, one session each)
     - 435
     - none

The slice came out with the figures of its earlier builds: at its finish
setup +26.4 ps and hold +39.8 ps (slow) and +16.3 ps (fast) in the flow's
timing, and ``SIGNOFF PASS tsdf_slice`` on it (commit 8fe3063, 28 checks
passed; DRC judged no marker on 68 of 336 windows).

The top up to global route repeated the run of commit a56a7d8 to the
tenth of a picosecond (after the tree's repair setup -6.6 ps and hold
+18.5 ps slow, +7.8 ps fast; at global route -25.5 ps, overflow 138).

Detailed route and ECO of the top
---------------------------------

The detailed route took 26 minutes (first iteration 15,109 violations)
and ended with none. Extracted at the start of the ECO stage::

    routed slow: setup WNS -22.3 TNS -565.1, hold WNS 0.1 TNS 0.0 ps
    routed fast: setup WNS 189.2 TNS 0.0, hold WNS -2.7 TNS -2.7 ps

The slew misses lay on the same nets as before, the lanes' record data
into the ring's slice-set flops (up to 91 ps over the 320 ps limit). The
ECO's repair buffered 12 nets with 21 buffers, resized 13 cells (setup
+11.7 ps against its margin of 10 ps) and added 325 hold buffers (hold
+10.0 ps against a margin of 10 ps); 359 cells were new, resized or moved,
at most 2.3 um. The second route ended with no violation, and the swap
stage moved 30 cells to SLVT on 4 endpoints::

    after the ECO's route slow: setup WNS -13.6 TNS -13.6, hold WNS 9.2 TNS 0.0 ps
    after the ECO's route fast: setup WNS 190.0 TNS 0.0, hold WNS 8.0 TNS 0.0 ps
    swap round 1: 4 endpoints under the margin, 30 cells to SLVT
    final slow: setup WNS 10.6 TNS 0.0, hold WNS 9.2 TNS 0.0 ps
    final fast: setup WNS 190.0 TNS 0.0, hold WNS 8.0 TNS 0.0 ps

The netlist holds no assign statement, and the GDS was streamed with no
joined segment.

Flat timing
-----------

``make flat-timing`` on these databases (both final netlists, the top's
SPEF and the slice's SPEF under each copy), before the sign-off run::

    parasitics: 173 drivers unannotated, 0 of them with loads
    flat timing func slow:  setup WNS 10.6 ps,   hold WNS 9.7 ps
    flat timing func fast:  setup WNS 189.8 ps,  hold WNS 7.8 ps
    flat timing shift slow: setup WNS 3617.6 ps, hold WNS 21.0 ps
    flat timing shift fast: setup WNS 3757.6 ps, hold WNS 8.6 ps

.. image:: img/top_final_rebuilt.png
   :width: 600

The finished top built at commit 923aab3: the hub with the two staging
macros (red) and the keep-out (hatched) in the west, the four slices, the
M8 and M9 mesh over everything.

Sign-off run
------------

``make signoff THREADS=12`` ran at commit 6bb258c on these databases. Its
build steps found every stage up to date by the content of its inputs,
and ran nothing. Its steps::

    step             result   seconds
    checkout         PASS           0
    slice_build      PASS           1
    top_build        PASS           2
    signoff_slice    PASS         798
    signoff_top      FAIL        3100
    flat_timing      PASS         586
    scan_slice       PASS          67
    scan_top         PASS         609
    xcheck           PASS           2
    floorplan_slice  PASS           7
    floorplan_top    PASS          24
    routed_slice     PASS          14
    routed_top       PASS          37
    vt               PASS          10

``SIGNOFF PASS tsdf_slice`` (28 checks), and ``signoff run --release`` on
the slice passed as well (29 checks, the record included). The top's run
passed 27 checks and failed two::

    PASS  slack        36 of 36 items passed
    PASS  ir           drop/VDD 0.798 % (at most 2), 5.59 mV at u_slice2 (437.34, 141.48)
                       drop/VSS 1.008 % (at most 2), 7.06 mV at u_slice3 (561.996, 141.48)
    PASS  drc          0 wires of the database missing from the GDS; no judged marker
                       on 366 of 1,827 windows (209,702 markers in 17 stock rules)
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed (10 of 35,560 compare points on 20,000 random cycles)
    FAIL  exceptions   1 of 4 exceptions match no path in any mode:
                       set_false_path at constraints/tsdf_top.func.sdc:50
    ERROR goals        die_aspect: this run measured no figure width_um

.. list-table::
   :header-rows: 1

   * - Figure
     - Top of commit 65bdbc6
     - Top built at commit 923aab3
   * - Setup, slow (ps)
     - +10.3
     - +10.6
   * - Hold, worst corner (ps)
     - -0.05 (slow)
     - +7.8 (fast)
   * - IR drop VDD / VSS
     - 10.3% / 6.2%
     - 0.798% / 1.008%
   * - Registers unmatched by the rtl check
     - 2,319
     - 0
   * - Wires of the database missing from the GDS
     - 1
     - 0
   * - Power, typical corner (mW)
     - 255.7
     - 263.9

The exception is the functional-mode setup false path to ``scan_out``.
With ``scan_en`` held at 0, as sign-off's functional mode holds it, every
chain ends in an AND whose output is constant, so the exception names no
path, and sign-off fails such an exception. Only the flow, which frees
``scan_en``, needs it, so it moved to ``constraints/tsdf_top.flow.sdc``,
which sources the functional SDC and adds it, and every top stage reads
that file (commit 3f79d40). The flow's constraint set is the same, but the
top's stages from global placement rerun because their inputs changed.

The goal is the locked ``die_aspect``, ``width_um / height_um``: sign-off
measures ``die_width_um`` and ``die_height_um``, so the goal cannot be
evaluated on any run. It is listed in ``signoff/pending``, and
``flow/check_floorplan.tcl`` now holds the specification's 2.15 to 2.25:1
on the final database (2.200:1; with ``BREAK=aspect`` it reads 2.288:1
and fails).

The SLVT share (``flow/check_vt.tcl``) is 10.46% in the slice, 5.85% in the
top and 9.02% over the whole engine, against 28%.

One make signoff from an empty build folder
-------------------------------------------

``make signoff THREADS=12`` ran from a clean clone at commit 741e1ed with
an empty build folder. Its build steps built the slice at THREADS=14 and
the top at THREADS=12 (``SLICE_BUILD_THREADS`` and ``TOP_BUILD_THREADS``
in ``mk/signoff.mk``), and the top now reads the flow's own constraints
(``constraints/tsdf_top.flow.sdc``). Before its sign-off steps began, the
clone moved to commit f759afc, which only takes the ``scan_out``
exception off ``signoff/pending``: sign-off fails a pending row under
which nothing fails (seen on a probe run of the slice's exceptions check
with such a row). No build input changed with it.

This machine ran each stage 1.6 to 2.3 times slower than the build of
commit 923aab3 (slice 5,650 s in all, top 10,677 s), with the same
results:

* the slice: setup +26.4 ps, hold +39.8 ps (slow) and +16.3 ps (fast) in
  the flow's final timing, as before;
* the top: after the tree's repair hold +7.8 ps (fast), global route
  overflow 138, routed setup -22.3 ps and hold -2.7 ps (fast), after the
  ECO's route setup -13.6 ps, and after the Vt swap setup +10.6 ps and
  hold +9.2 ps (slow) and +8.0 ps (fast), each to the tenth of a
  picosecond;
* ``final.def`` and ``final.v`` of the top are byte for byte those of the
  923aab3 build (md5 9e9d8452... and c02c52d0...), so moving the
  exception into the flow's own file changed no cell and no wire. The
  GDS's checksum differs; the file carries the date of its stream in its
  header, the two GDS were not compared shape by shape, and sign-off
  judges this one afresh.

Its steps (sign-off steps at commit f759afc, 2026-12-22 10:18 UTC)::

    step             result   seconds
    checkout         PASS           0
    slice_build      PASS        6156
    top_build        PASS       10683
    signoff_slice    PASS        1716
    signoff_top      OPEN        6566
    flat_timing      PASS        1290
    scan_slice       PASS         149
    scan_top         PASS        1162
    xcheck           PASS          11
    floorplan_slice  PASS          33
    floorplan_top    PASS          40
    routed_slice     PASS          21
    routed_top       PASS          68
    vt               PASS          21

``SIGNOFF PASS tsdf_slice`` (28 checks passed). ``SIGNOFF OPEN
tsdf_top``: 28 checks passed, among them exceptions (3 of 3), slack,
IR drop, DRC (366 of 1,827 windows) and LVS, with setup +10.6 ps, hold
+7.8 ps and power 263.85 mW as in the run of commit 6bb258c; the one open
check is goals, whose locked ``die_aspect`` stops with an error because
sign-off measures no ``width_um`` (``signoff/pending``). Flat timing
repeats the figures above to the tenth of a picosecond. The run's
recipe exits 1 because the top's verdict is OPEN, not PASS.
