Shift-mode constraints and views
================================

Both levels' shift SDCs held ``scan_en`` at 1 on its port. ``scan_en`` is
also the test enable (SE) of every clock gate, 99 ``ICGx1`` cells in a
slice and 596 at the top. In the kit's Liberty the gate's falling-only
arc carries the condition ``(ENA) + (!ENA * SE)``. Held at 1, SE makes
that condition true, OpenSTA then disables the gate's default arc, and no
rising edge reaches the registers behind it. Sign-off's own timing reads
a copy of the kit's Liberty with that condition taken out (its help,
section closing, asap7), so the shift figures of release 1.1 did time
those registers. Everything else that reads our shift SDC with the kit's
views did not: the hand-off's stand-alone SDC, the views written from it,
and any shift run of the SoC.

We found two more gaps in the views. The slice's Liberty, written from
the functional SDC, has setup and hold on ``scan_in`` and a clocked arc on
``scan_out``, because a slice's chains end on their last flop and only the
top gates them with ``scan_en``. It has no arc on ``scan_en``, which that
SDC holds at 0, so the top's shift sign-off never timed ``scan_en`` into
the slices' clock gates. The top's own Liberty for the SoC had no arc on
``scan_out`` at all, since the top's AND gates hold it at 0 in functional
mode, and no shift view existed.

The fix
-------

* Both shift SDCs hold the SE pins of the ``SDFH`` flops and leave
  ``scan_en`` free, with the slice's ``scan_en`` under the same 3,300 ps
  input budget as its ``scan_in``. Flat timing no longer moves the case
  analysis itself.
* ``flow/abstract_slice.tcl`` writes a shift view of the slice from the
  shift SDC (``MODE=shift``), one corner a session like the functional
  one. The top's sign-off takes one Liberty a corner for every mode, so
  ``flow/merge_views.py`` adds the shift view's 645 arcs to the
  functional view under the condition ``scan_en``, and the top's sign-off
  reads that view. The top's flow keeps the functional view, whose three
  files came out byte for byte those of the old script (md5 fa04c16b...,
  b76f87f2..., bd73e8f8... at slow, typical and fast), so the top was not
  rebuilt for it.
* ``make handoff`` writes the top's shift Liberty at the three corners
  from the shift SDC (``tsdf_top_shift_*.lib``).
* ``flow/check_shift.tcl`` times a level's final netlist in shift mode
  with the kit's Liberty and fails on a scan flop's SI or a scan port
  that has no setup or hold check. It runs in ``make signoff`` for both
  levels and in ``make handoff``, where it also holds every shift view to
  arcs on every scan port. ``make checks-fail`` gives it the old port
  form (``BREAK=port``).

We tried the condition first on a small cell in OpenSTA. With the
condition's pin held at 0 its arcs were disabled and only the
unconditional one timed, and with the pin free or at 1 they timed as
well.

The check on the old and new files
----------------------------------

On the slice's final netlist (slow corner, kit Liberty)::

    old SDC: SHIFT CHECK FAILED: tsdf_slice: 9080 of 13110 setup and hold checks of the
             scan inputs (SI) and scan ports are missing, first u_banks/read_data[0]$_DFF_P_/SI (max) ...
    new SDC: shift check tsdf_slice passed: 6547 scan inputs and 8 scan ports timed for
             setup and hold at the slow corner

That is 4,538 of the slice's 6,547 scan flops without a clock edge in
shift, and ``scan_out[0]`` and ``scan_out[3]`` untimed.

On the top's final netlist, with the slice's functional view and the old
SDC, 10,142 of the top's 11,302 scan flops and its own ``scan_out[3:0]``
had no check; with the new SDC and the view for both modes the check
passes (11,302 scan inputs and 40 scan ports). With the new SDC and the
slice's functional view it passes as well, since that view already has
the slice's scan ports. The view for both modes adds ``scan_en``.

The view for both modes in functional mode
------------------------------------------

Held at 0, ``scan_en`` disables every conditional arc, so the top's
functional timing must not move. The top's timing-only sign-off run with
the new view gave the figures of release 1.1: setup +10.6 ps and hold
+9.7 ps (slow), +189.6 and +2.1 ps (fast). The top's functional Liberty
for the SoC, written once with this view and once with the slice's
functional view, came out byte for byte the same (md5 35000078...).

Release run
-----------

Sign-off run of 42c2e5b, 2026-12-24 21:03 UTC, on the databases built
from an empty build folder in this session (the slice at the flow inputs
of 44c46cf, which 42c2e5b leaves unchanged apart from the views' script,
whose functional output is byte for byte the old one's)::

    step             result   seconds
    checkout         PASS           0
    slice_build      PASS           2
    top_build        PASS           3
    corridor_build   PASS           3
    signoff_slice    PASS         635
    flat_timing      PASS         697
    scan_slice       PASS          59
    scan_top         PASS         646
    xcheck           PASS           3
    shift_slice      PASS          11
    shift_top        PASS          14
    floorplan_slice  PASS          10
    floorplan_top    PASS          29
    routed_slice     PASS          18
    routed_top       PASS          71
    corridor         PASS          98
    vt               PASS          11
    signoff_corridor PASS        3414
    every step passed

    SIGNOFF PASS tsdf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsdf_top_corridor: 31 passed; not applicable: antenna, rebuilt, faults

Before these, a timing-only run of each level (``signoff run --only
timing --record``, own ``--out``) renewed the one recorded figure that
moved, ``timed_endpoints``, and a ``signoff run --release`` of the slice
alone at e54666b passed with 29 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release 1.1)
     - After
   * - Scan flops with a shift check, kit Liberty, slice
     - 2,009 of 6,547
     - 6,547 of 6,547
   * - Scan flops with a shift check, kit Liberty, top
     - 1,160 of 11,302
     - 11,302 of 11,302
   * - Timed endpoints, slice / top (sign-off)
     - 29,238 / 49,026
     - 29,337 / 49,626
   * - Shift setup, slow, slice / top (sign-off)
     - not recorded
     - +4,781 / +3,617.6 ps
   * - Shift hold, slow and fast, top (sign-off)
     - not recorded
     - +9.7 and +2.1 ps
   * - Flat shift hold, slow and fast
     - +21.0 and +2.1 ps
     - +9.7 and +2.1 ps
   * - Functional setup and hold, both levels
     - as after
     - unchanged

Flat shift hold at the slow corner is now the functional figure, +9.7 ps
on the ``pg_req_`` inputs, because shift's port budgets count from the
same register as functional mode's
(``g_lane[3].u_lane/g_walk[2].back_stored[29]``). In release 1.1 the SDC
was read with the gates held shut, so the mean arrival was taken over
fewer registers. That run's logs were not kept, so its register was not
compared.

``make handoff`` then wrote 25 views. Every SPEF read back at sign-off's
worst setup and hold to 0.01 ps, and the shift checks of both levels
passed on the hand-off netlists and views.

``make checks-fail`` after the hand-off caught all 22 broken inputs. The
shift check's case read::

    SHIFT CHECK FAILED: tsdf_slice: 9080 of 13110 setup and hold checks of the scan inputs (SI)
    and scan ports are missing, first u_banks/read_data[0]$_DFF_P_/SI (max) ...

The released top's own run, left out of ``make signoff``
(``SIGNOFF_TOP=0``), followed alone at commit b5dc01d (documents only
since 42c2e5b), on 14 cores::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tsdf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its fast-corner hold is +7.8 ps, as in release 1.0, since the corridor
ECO's rerouted clock nets are not in it.
