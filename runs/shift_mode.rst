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
