Release run
===========

Release 1.0 is judged by one ``make signoff THREADS=12`` at commit
f0b2f53, whose sign-off steps run ``signoff run --release`` on each level.
Before it, the corrected lock was copied in (the top's ``die_aspect`` goal
now divides ``die_width_um`` by ``die_height_um``), its pending row was
dropped, and the goal's figure was added to ``runs/signoff.csv`` by a
record run of the top's placement and goals::

    signoff run signoff/tsdf_top.toml --only placement,goals --record
    PASS  placement    4 of 4 items passed, 64 s
    N/A   record       4 figures were written to runs/signoff.csv, not compared
    figures: die_area_um2=1.7615e+05 core_area_um2=1.7225e+05 cell_area_um2=10802 die_aspect=2.2

That run leaves the bench goals unmeasured, so its own verdict is FAIL,
and only its four figures were written. The other rows of the file are
those of the run of commit 741e1ed, which the release run compared.

Build
-----

The build folder was empty. ``make slice-final THREADS=14`` ran at commit
fe61aa7 and ``make top-final THREADS=12`` at commit 154710d; neither
commit changes a flow input of f0b2f53. The slice took 2,722 s with its
views and the top 4,698 s. The top's ``final.def`` and ``final.v`` have
the checksums of the builds of commits 923aab3 and 741e1ed (md5
9e9d8452... and c02c52d0...), and every figure of the flow repeats. The
release run's build steps then found every stage up to date by the content
of its inputs.

Steps
-----

Sign-off run of f0b2f53, 2026-12-22 19:48 UTC::

    step             result   seconds
    checkout         PASS           1
    slice_build      PASS          14
    top_build        PASS          27
    signoff_slice    PASS         847
    signoff_top      PASS        3200
    flat_timing      PASS         648
    scan_slice       PASS          66
    scan_top         PASS         525
    xcheck           PASS           2
    floorplan_slice  PASS           6
    floorplan_top    PASS          21
    routed_slice     PASS          11
    routed_top       PASS          36
    vt               PASS          10
    every step passed

The verdicts::

    SIGNOFF PASS tsdf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsdf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines of the top's run::

    PASS  slack        36 of 36 items passed, 1672 s
    PASS  drc          3 of 3 items passed, 2290 s
            note: the deck ran on 366 of the die's 1827 windows; --seed draws others
            note: 209702 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 2393 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - tsdf_slice
     - tsdf_top
   * - Setup slack, slow corner
     - +26.4 ps
     - +10.6 ps
   * - Hold slack, fast corner
     - +16.3 ps
     - +7.8 ps
   * - Power in the workload
     - 58.36 mW
     - 263.86 mW (estimate, typical SRAM views)
   * - Die aspect
     -
     - 2.200
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 29 of 30, 17 of 20

Flat timing repeats the figures of the 741e1ed run to the tenth of a
picosecond: functional setup +10.6 ps and hold +9.7 ps at the slow corner,
+189.8 and +7.8 ps at the fast one; scan shift +3,617.6 and +21.0 ps slow,
+3,757.6 and +8.6 ps fast.

Hand-off, own checks and CI
---------------------------

At commit e61753e, on the same databases and sign-off runs, ``make
handoff`` rebuilt every view (612 s of stages) and wrote its manifest::

    Written by flow/handoff_manifest.py (make handoff) at commit e61753e.
    Sources are the final databases of both levels and the release sign-off runs that read them,
    made by make signoff at commit f0b2f53 (build/signoff_release/results.txt):
      tsdf_slice  build/signoff/tsdf_slice/report.json, SIGNOFF PASS, step signoff_slice PASS
      tsdf_top    build/signoff/tsdf_top/report.json, SIGNOFF PASS, step signoff_top PASS

Each SPEF read back plainly with every loaded driver annotated, within 1
ps of sign-off's worst slack (integration notes, section Views). ``make
checks-fail`` at the same commit caught all 21 broken inputs. After the
shared procedures of commit 6f6ecdb, the checks and generators that they
touch were run again with the same results. ``bash .ci/run`` in a clean
clone with an empty HOME passed at f0b2f53 (about 25 minutes, beside the
sign-off run) and at e61753e (about 16 minutes).

Not run in this record
----------------------

DRC was judged on sign-off's sample of windows only, 366 of the top's
1,827 and 68 of the slice's 336. ``make bus-plan-tables`` ran again on
these databases and flat runs at commit 6f6ecdb and left its tables and
pictures byte for byte the same.
