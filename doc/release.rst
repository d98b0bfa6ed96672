Mesarthim-TSDF release 1.0
==========================

Release 1.0 hands the truncated signed distance fusion engine ``tsdf_top``
to chip integration: the top with its four copies of the hardened slice
``tsdf_slice``, routed to GDS in ASAP7 for 1.0 GHz at the slow corner, with
the slice abstracts, the bus plan and the views that ``make handoff``
builds. The release is commit f0b2f53. Both levels are signed off there:
its ``make signoff`` judged them with ``signoff run --release`` and both
ended SIGNOFF PASS.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Where
   * - RTL, testbench, reference and Murphi models
     - ``rtl/``, ``tb/``, ``tests/``, ``model/``
   * - Constraints by level and mode
     - ``constraints/``
   * - Flow from synthesis to GDS, views and checks
     - ``flow/``, ``mk/``, the Makefile
   * - Sign-off configurations and open items
     - ``signoff/``
   * - Specification, interface, design review, bus plan, integration notes
     - ``doc/``
   * - Run records
     - ``runs/``

Databases and runs
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Source
     - Result
   * - RTL
     - frozen at commit fd4bf57 (top) with the slice as signed off
     - bench passes, workload 3,508 updates per 1,000 cycles
   * - ``tsdf_slice`` final database
     - built from an empty build folder with ``make`` at commit fe61aa7,
       whose flow is that of f0b2f53, equal in every flow figure to the
       builds of commits 923aab3 and 741e1ed
     - ``SIGNOFF PASS tsdf_slice``, 29 checks, ``signoff run --release``
       in ``make signoff`` at commit f0b2f53
   * - ``tsdf_top`` final database
     - built in the same folder after the slice, at commit 154710d; DEF
       and netlist byte for byte those of the 923aab3 and 741e1ed builds.
       ``make signoff`` at f0b2f53 found every stage of both levels up to
       date by the content of its inputs
     - ``SIGNOFF PASS tsdf_top``, 30 checks, ``signoff run --release`` in
       the same run
   * - Flat timing of both levels
     - ``make flat-timing`` in that run
     - passes in both modes at both corners: setup +10.6 ps, hold +9.7
       ps (slow) and +7.8 ps (fast)
   * - Scan shift, four-state and own checks
     - ``make signoff`` at commit f0b2f53
     - every step passes
   * - Hand-off views
     - ``make handoff`` at commit e61753e on those databases and runs
     - every view rebuilt; each SPEF reads back plainly with every loaded
       driver annotated, within 1 ps of sign-off's worst slack
   * - Own checks on bad input
     - ``make checks-fail`` at commit e61753e
     - all 21 broken inputs caught
   * - Bus plan
     - ``make bus-plan-tables`` on the top and the flat runs of the
       release run, at commit 6f6ecdb
     - loops of 5 and 11 cycles at every slice, every stage met

The run record "Release run" gives each step with its time.

Views
-----

``make handoff`` writes into ``build/handoff/``, with a manifest that names
each file's source and the sign-off check that judged it:

* GDS of the top (the slices inside) and of the slice;
* the slice's LEF and its Liberty at the slow, typical and fast corners,
  the files that the top's sign-off read;
* the top's LEF, with the monitor's keep-out open, and its Liberty at the
  three corners, for the SoC;
* the final netlists of both levels;
* SPEF of both levels at the three corners, as sign-off extracted them,
  which a plain ``read_spef`` annotates on every driver that has a load
  (``make handoff`` reads each back in sta and compares the worst slack
  with sign-off's);
* stand-alone SDC of both levels for the functional and scan shift modes.

The integration notes (Mesarthim-TSDF integration notes, section Views)
say which check covered each view.
The top's LEF and Liberty and the stand-alone SDC are judged by no
sign-off check.

Open items
----------

Nothing stands in ``signoff/pending``. These limits stay written down,
each with its figure, and none fails a check.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Item
     - Figure
     - Where
   * - Monitor keep-out
     - the block's LEF obstructs M1 to M9 all round the keep-out, so the
       monitor's connection to the SoC is open; a corridor to the south
       edge on M7 and M9 would give it a way out
     - integration notes, section Keep-out for the process and thermal
       monitor
   * - Rate on turned scenes
     - the model gives 3,204 and 3,011 updates per 1,000 cycles for the
       room turned 20 and 45 degrees, against 3,200
     - run record "Workload rate"
   * - Mutant survivors
     - four at the top and four in the slice, each explained
     - testbench README, Mutants
   * - DRC sample
     - sign-off's deck ran on 366 of the top's 1,827 windows and 68 of
       the slice's 336
     - sign-off runs of the release
