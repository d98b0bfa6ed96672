Release 1.1 run
===============

Release 1.1 is judged by ``make signoff THREADS=14 SIGNOFF_TOP=0``, which
runs ``signoff run --release`` on ``tsdf_slice`` and on
``tsdf_top_corridor``, the monitor corridor ECO on release 1.0's top. The
released top's own run is left out (``SIGNOFF_TOP=0``), and release 1.0's
``SIGNOFF PASS tsdf_top`` stands for its database, which is release 1.0's
byte for byte. Four runs of ``make signoff`` were made on the same
databases; the first two failed and are kept here with their causes. The
third, at commit 02d8b1d, passed every step, but ``make handoff`` after it
stopped on the top's SPEF read-back. The fourth, at commit aa0cd02 on the
databases rebuilt from an empty build folder, is the release run, and
``make handoff`` after it wrote the manifest.

Build
-----

The build folder held the slice and the top built from an empty folder
at the release 1.0 flow inputs and the ECO of commit 401894d (run record
"Monitor corridor ECO"). Every run's build steps found every stage up to
date by the content of its inputs, the ECO's included.

Run 1: commit e400c76, sign-off runs side by side
-------------------------------------------------

The first run started the slice's and the ECO's sign-off runs together on
4 and 10 cores, as release 1.0's run had done for the slice and the top::

    SIGNOFF PASS tsdf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tsdf_top_corridor (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
    FAIL  levels       0 of 1 items passed, 0 s
            fail tsdf_slice: no run of its own has judged this GDS; see 'signoff help levels'

A top's ``levels`` check reads the slice's run when the top's run starts,
and the slice's run had only just begun (it passed 3,077 s later). Why
release 1.0's side-by-side run passed the same check was not established:
a slice run of the same GDS may have stood in the build folder when its
top run started. The run was stopped after flat timing had
started. Commit a08be06 runs the slice first on all cores but one, then
the top-level runs, with the own steps beside them on one core.

Run 2: commit a08be06
---------------------

Every step passed except the ECO's sign-off, which passed 30 checks and
failed ``record`` on one figure::

    FAIL  record       19 of 20 items passed, 0 s
            fail power_mw: 263.86, recorded as 30.403 (within 0.608)

The ECO level's figures had been recorded (commit e400c76) by a
``--record`` run with no slice run in the build folder, so its power
counted the top's own 30.4 mW without the slices' 4 x 58.36 mW. With the
slice's run beside it the power is 263.86 mW, release 1.0's figure for
the same layout. A record run of the power check alone wrote that figure
(commit 02d8b1d)::

    signoff run signoff/tsdf_top_corridor.toml --only power --record --out build/so_power -j 12
    PASS  power        3 of 3 items passed
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: power_mw=263.86

Its own verdict is PARTIAL, as a partial run's is. The other 19 figures
of the ECO level are those of the first record run, which this run's
record check found equal.

Steps of run 2, 2026-12-23::

    step             result   seconds
    checkout         PASS           0
    slice_build      PASS           4
    top_build        PASS           9
    corridor_build   PASS          13
    flat_timing      PASS        1188
    signoff_slice    PASS        1197
    scan_slice       PASS         112
    scan_top         PASS         972
    xcheck           PASS           6
    floorplan_slice  PASS          15
    floorplan_top    PASS          40
    routed_slice     PASS          20
    routed_top       PASS          90
    corridor         PASS         142
    vt               PASS          19
    signoff_corridor FAIL        5907

Run 3: commit 02d8b1d
---------------------

Sign-off run of 02d8b1d, 2026-12-23 21:31 UTC; every step passed::

    step             result   seconds
    checkout         PASS           0
    slice_build      PASS           4
    top_build        PASS          11
    corridor_build   PASS          15
    signoff_slice    PASS        1182
    flat_timing      PASS        1279
    scan_slice       PASS         128
    scan_top         PASS         836
    xcheck           PASS           4
    floorplan_slice  PASS          13
    floorplan_top    PASS          39
    routed_slice     PASS          22
    routed_top       PASS         104
    corridor         PASS         128
    vt               PASS          20
    signoff_corridor PASS        5628
    every step passed

The own steps ran beside the sign-off runs on one core, so their rows
stand between those of the two levels. The verdicts::

    SIGNOFF PASS tsdf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsdf_top_corridor: 31 passed; not applicable: antenna, rebuilt, faults

Lines of the ECO level's run::

    PASS  frozen       13 of 13 items passed
    PASS  drc          3 of 3 items passed, 4290 s
            note: the deck ran on 366 of the die's 1827 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - tsdf_slice
     - tsdf_top_corridor
     - tsdf_top, release 1.0
   * - Setup slack, slow corner
     - +26.4 ps
     - +10.6 ps
     - +10.6 ps
   * - Hold slack, fast corner
     - +16.3 ps
     - +2.1 ps
     - +7.8 ps
   * - Power in the workload
     - 58.36 mW
     - 263.86 mW (estimate, typical SRAM views)
     - 263.86 mW
   * - DRC windows judged
     - 68 of 336
     - 366 of 1,827, no judged marker; 209,726 markers in the 17 rules
       that are not judged
     - 366 of 1,827; 209,702 markers in those rules
   * - ``frozen``
     -
     - 13 of 13 items; cells added, removed, resized and moved 0, nets
       rerouted 7
     -

Flat timing of both levels on the ECO database (``make flat-timing`` in
runs 2 and 3, before its port budgets left out the staging SRAMs):
functional setup +10.6 ps and hold +8.5 ps at the slow
corner, +189.8 and +2.1 ps at the fast one; scan shift +3,617.6 and +21.0
ps slow, +3,757.6 and +2.1 ps fast. Release 1.0's were +9.7 ps of hold
(slow) and +7.8 ps (fast) in the functional mode and +8.6 ps in shift at
the fast corner; setup did not move.

Hand-off, own checks and CI after run 3
---------------------------------------

``make handoff -j8 THREADS=1`` after the run rebuilt every view, the
top's from the ECO's database; the top's netlist has release 1.0's md5
(c02c52d0...). It then stopped on the SPEF read-back of the top at the
slow corner, before the manifest::

    handoff spef tsdf_top slow: 101 drivers without a load unannotated, every other driver annotated; setup 10.58 ps, sign-off 10.58 ps; hold 8.45 ps, sign-off 9.74 ps
    HANDOFF SPEF FAILED: worst hold slack of tsdf_top at slow is 8.45 ps, sign-off's 9.74 ps

The typical and fast corners and the slice's three agreed within 1 ps.
Sign-off's worst slow hold is on the input ``pg_req_slot[1]``, whose
budget counts from the mean clock arrival over the top's registers. The
cause of the 1.29 ps gap (0.33 ps in release 1.0) is in the next section. In the
hand-off LEF the corridor holds on M7 only the grid's via landings (304
rectangles, 0.1% of its area) and on M9 only the straps, and M1 to M6 and
M8 are obstructed over it.

``make checks-fail`` after the run caught 22 of its 23 broken inputs.
The corridor check failed on release 1.0's top, as it should::

    KEEPOUT ACCESS FAILED: 7 signal nets of the block run on M7 in the south corridor: ...
    keepout_access.tcl fails on the released top, as it should

The hand-off case reads ``self-test failed``: its prerequisite, the
manifest, stops on the top's SPEF read-back above, so the broken SDC,
SPEF and manifest inputs were not tried. It stays in the list as a miss.

``bash .ci/run`` in a clean clone with an empty HOME passed at commits
e400c76 (24 minutes), a08be06 and 02d8b1d, each beside a sign-off run,
and at 934a942, whose changes since 02d8b1d are documents only.

The SPEF read-back's gap
------------------------

The port budgets of the constraints come from sign-off's arrival
procedures, which the SDC sources: each budget counts from the register
whose clock arrival lies nearest the mean over the registers, and the
mean leaves out every block's clock pins. The procedures find the blocks
in the database. The read-back runs in plain sta, which has none, so its
mean also counted the two staging SRAMs and the four slice views, and
another register became the reference of every port budget.

The build folder was empty at commit 8ad8864, and ``make slice-final
THREADS=14``, ``make top-final THREADS=12`` and ``make corridor
THREADS=12`` rebuilt it in 15,390 s; the top's ``final.def`` and
``final.v`` and the ECO's ``final.v`` have the checksums above. Sessions
on these databases at the slow corner, each reading the flow's
``final.spef`` and the functional SDC (OpenROAD on ``final.odb`` as
sign-off reads it, and sta on ``final.v`` as ``flow/handoff_spef.tcl``
reads it, before and after leaving the blocks out; scratch scripts, not
kept), gave:

.. list-table::
   :header-rows: 1

   * - Top, session
     - Reference register of the port budgets
     - Worst hold (ps)
   * - release 1.0, OpenROAD
     - ``u_paging_hub/g_return[2]...g_entry[1].value_q[50]``
     - 9.12
   * - release 1.0, sta
     - ``u_step_router/g_expander[2].g_slot[1].stored[74]``
     - 9.45
   * - release 1.0, sta without the blocks
     - as OpenROAD
     - 9.12
   * - release 1.1, OpenROAD
     - ``g_lane[3].u_lane/g_walk[2].back_stored[29]``
     - 9.74
   * - release 1.1, sta
     - ``u_ingress/g_queue[0].stored[15]``
     - 8.45
   * - release 1.1, sta without the blocks
     - as OpenROAD
     - 9.74

These are sign-off's figures (9.12 ps in release 1.0, 9.74 ps in release
1.1) and the read-backs' (9.45 and 8.45 ps). The worst setup, 10.58 ps,
was the same in every session. On the slice the same change moved the
read-back's setup at the fast and typical corners from 183.16 and 135.56
ps to sign-off's 183.21 and 135.53 ps.

Commit 3b013f5 leaves the blocks out of the read-back's mean
(``flow/budget_registers.tcl``), and commit aa0cd02 does the same in
flat timing, which had left out the slices but counted the staging
SRAMs: on the rebuilt release 1.0 top its slow-corner hold now reads
9.1 ps, where release 1.0's run read 9.7 ps. The 1 ps tolerance of the
read-back is unchanged.

Run 4: commit aa0cd02, the release run
--------------------------------------

Sign-off run of aa0cd02 (``build/signoff_release/checkout.log``),
2026-12-24, on the rebuilt databases; every step passed. Its closing
line names 9dceeba, the checkout's HEAD when the run ended: commits
e034297 and 9dceeba, documents only, landed while it ran::

    step             result   seconds
    checkout         PASS           0
    slice_build      PASS           1
    top_build        PASS           3
    corridor_build   PASS           4
    signoff_slice    PASS        1435
    flat_timing      PASS        1448
    scan_slice       PASS         145
    scan_top         PASS        1066
    xcheck           PASS           6
    floorplan_slice  PASS          13
    floorplan_top    PASS          49
    routed_slice     PASS          27
    routed_top       PASS         118
    corridor         PASS         178
    vt               PASS          27
    signoff_corridor PASS        7199
    every step passed

    SIGNOFF PASS tsdf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsdf_top_corridor: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       13 of 13 items passed, 612 s
    PASS  drc          3 of 3 items passed, 4792 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

The record check found every figure of ``runs/signoff.csv`` again, so the
figures above stand. Flat timing, whose port budgets now leave out the
staging SRAMs as sign-off's do, read functional setup +10.6 ps and hold
+9.7 ps at the slow corner, +189.6 and +2.1 ps at the fast one, and scan
shift +3,617.6 and +21.0 ps slow, +3,757.6 and +2.1 ps fast. Its slow
hold (sign-off 9.74 ps) and fast setup (sign-off 189.62 ps) moved from
+8.5 and +189.8 ps in run 3; no path inside a level moved.

``make -j8 handoff THREADS=1`` after the run (126 s) rebuilt every view
and wrote ``build/handoff/manifest.txt``, which names both release runs
and commit aa0cd02. Every SPEF read back at sign-off's worst slack::

    handoff spef tsdf_top slow: 101 drivers without a load unannotated, every other driver annotated; setup 10.58 ps, sign-off 10.58 ps; hold 9.74 ps, sign-off 9.74 ps
    handoff spef tsdf_top typical: ...; setup 140.09 ps, sign-off 140.09 ps; hold 8.81 ps, sign-off 8.81 ps
    handoff spef tsdf_top fast: ...; setup 189.62 ps, sign-off 189.62 ps; hold 2.08 ps, sign-off 2.08 ps
    handoff spef tsdf_slice slow: 18 drivers without a load unannotated, ...; setup 26.39 ps, sign-off 26.39 ps; hold 39.81 ps, sign-off 39.81 ps
    handoff spef tsdf_slice typical: ...; setup 135.53 ps, sign-off 135.53 ps; hold 27.20 ps, sign-off 27.20 ps
    handoff spef tsdf_slice fast: ...; setup 183.21 ps, sign-off 183.21 ps; hold 16.33 ps, sign-off 16.33 ps

The manifest's entry for the top's netlist::

    tsdf_top.v
      source  build/tsdf_top_corridor/final.v
      made    copy, equal to the netlist that sign-off wrote from final.odb and to the released netlist build/tsdf_top/final.v

``make checks-fail`` was started after the hand-off. When this record
was written its first 21 of 23 cases had run, each caught: the
floorplan, Vt and routed checks' broken inputs, the scan self-tests of
both levels, the four-state, bus plan and hand-off self-tests (the
hand-off's broken SDC, SPEF and manifest inputs, which could not run
after run 3). The corridor and cell breakdown self-tests were running;
their result is not in this record.

``bash .ci/run`` in a clean clone with an empty HOME passed at commit
f51d1aa (29 minutes, beside ``make checks-fail``); the commits after it
change only this record.

Not run in this record
----------------------

The released top's sign-off run (``SIGNOFF_TOP=0``). DRC was judged on
sign-off's sample of windows only, 366 of the top's 1,827 and 68 of the
slice's 336.
