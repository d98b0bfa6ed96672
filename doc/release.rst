Mesarthim-TSDF release 1.0
==========================

Release 1.0 hands the truncated signed distance fusion engine ``tsdf_top``
to chip integration: the top with its four copies of the hardened slice
``tsdf_slice``, routed to GDS in ASAP7 for 1.0 GHz at the slow corner, with
the slice abstracts, the bus plan and the views that ``make handoff``
builds. The slice is signed off. The top is not: its sign-off verdict is
SIGNOFF OPEN, for the locked aspect goal under Open items.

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
     - built from an empty build folder by ``make signoff`` at commit
       741e1ed (equal to the build of commit 923aab3)
     - SIGNOFF PASS in that run (sign-off steps at commit f759afc), as in
       ``make signoff`` and ``signoff run --release`` of commit 6bb258c
   * - ``tsdf_top`` final database
     - built in the same run; DEF and netlist byte for byte those of the
       923aab3 build
     - SIGNOFF OPEN: 28 checks passed, the locked aspect goal open
   * - Flat timing of both levels
     - ``make flat-timing`` on those databases
     - passes in both modes at both corners: setup +10.6 ps, hold +9.7
       ps (slow) and +7.8 ps (fast)
   * - Scan shift, four-state and own checks
     - ``make signoff`` of commit 741e1ed (sign-off steps at f759afc)
     - every step passes
   * - Bus plan
     - ``make bus-plan-tables`` on the top and its flat runs
     - loops of 5 and 11 cycles at every slice, every stage met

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
* SPEF of both levels at the three corners, as sign-off extracted them;
* stand-alone SDC of both levels for the functional and scan shift modes.

The integration notes (Mesarthim-TSDF integration notes, section Views)
say which check covered each view.
The top's LEF and Liberty and the stand-alone SDC are judged by no
sign-off check.

Open items
----------

Each row of ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Item
     - Figure
     - Run
   * - Locked aspect goal
     - ``die_aspect`` divides ``width_um`` by ``height_um``, which
       sign-off does not measure, so the goal stops with an error; the
       die is 2.200:1, inside 2.15 to 2.25, held by the floorplan check
     - ``make signoff``, commit 741e1ed
   * - Monitor keep-out
     - the block's LEF leaves it open on M1 to M7, but how the monitor's
       wires leave it is not fixed by the requirements
     - ``make handoff``
