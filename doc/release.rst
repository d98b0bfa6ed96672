Mesarthim-TSDF release 1.0 (draft)
==================================

Release 1.0 hands the truncated signed distance fusion engine ``tsdf_top``
to chip integration: the top with its four copies of the hardened slice
``tsdf_slice``, routed to GDS in ASAP7 for 1.0 GHz at the slow corner, with
the slice abstracts, the bus plan and the views that ``make handoff``
builds. This is a draft. The top's step path and power grid are being
redone, so the commit, the databases and every figure below are the
current ones and will be replaced by those of the final run.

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
     - Current
     - Result
   * - Repository
     - commit 04c1f8a, the head when this draft was written
     -
   * - ``tsdf_slice`` final database
     - flow of commit 85f0244 (run record "First routed slice and its
       sign-off run")
     - sign-off PASS
   * - ``tsdf_top`` final database
     - flow of commit 65bdbc6, after both ECO stages (run record "First
       routed top")
     - sign-off FAIL, see the open items
   * - Flat timing of both levels
     - ``make flat-timing`` on those databases
     - setup +10.3 ps, hold -0.1 ps (open)
   * - Hand-off views
     - ``make handoff`` on those databases and sign-off runs
     - all views written, the SDC read back

The top's last sign-off run ended FAIL rather than OPEN because the list of
open items that it read still held two rows that no longer failed
(crossings and routing) and lacked the DRC row. The list has since been
brought to that run, and every failure of it stands below.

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

Each row of ``signoff/pending`` with its figure, and what the hand-off
found.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Item
     - Figure
     - Run
   * - Sustained workload
     - 2,176 updates per 1,000 cycles against 3,200; the step path, not
       the slices, limits it
     - bench ``workload``, commit f6860f2
   * - Static IR drop of the top
     - VDD 10.3% and VSS 6.2% against 2%; the slices' nodes read 0.628 to
       0.637 V
     - top sign-off, commit 65bdbc6
   * - Top netlist against its RTL
     - 3,068 of 11,215 registers and 14 staging macro inputs differ, 2,319
       of them unmatched; equivalence with the synthesized netlist and the
       gate-level runs pass
     - top sign-off, commit 65bdbc6
   * - Hold of the top
     - -0.05 ps at the slow corner, ``pg_wr_data[121]`` into the paging
       hub's write queue, 1 of 23,733 endpoints
     - top sign-off, commit 65bdbc6
   * - LVS and DRC of the top
     - one 3 nm M2 stub at (37.051, 183.105) um missing from the GDS; the
       DRC deck judged no marker on 366 of 1,827 windows
     - top sign-off, commit 65bdbc6
   * - Flat timing
     - hold -0.1 ps at the slow corner in functional mode, the same path;
       setup +10.3 ps
     - ``make flat-timing``, commit 65bdbc6
   * - Monitor keep-out
     - the block's LEF leaves it open on M1 to M7, but how the monitor's
       wires leave it is not fixed by the requirements
     - ``make handoff``
