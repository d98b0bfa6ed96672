Mesarthim-TSDF release 1.0 (draft)
==================================

Release 1.0 hands the truncated signed distance fusion engine ``tsdf_top``
to chip integration: the top with its four copies of the hardened slice
``tsdf_slice``, routed to GDS in ASAP7 for 1.0 GHz at the slow corner, with
the slice abstracts, the bus plan and the views that ``make handoff``
builds. This is a draft. The top is being rebuilt with the new step
path, the redesigned grid and the scan port gates, so the commit, the
databases and every figure below are the current ones and will be
replaced by those of the final run.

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
   * - RTL
     - frozen at commit fd4bf57 (top) with the slice as signed off
     - bench passes, workload 3,508 updates per 1,000 cycles
   * - ``tsdf_slice`` final database
     - flow of commit eda4c3d, built from an empty build folder, with
       the same timing as the first signed-off slice (flow of commit
       85f0244)
     - sign-off PASS, recorded at commit 0919011
   * - ``tsdf_top`` final database
     - flow of commit 65bdbc6 with the first step path (run record
       "First routed top"); the rebuilt top (commit a56a7d8) is placed,
       clock-tree built and globally routed (run record "Scan ports of
       the rebuilt top") and not yet routed to GDS
     - sign-off FAIL on the first-path top, see the open items
   * - Flat timing of both levels
     - ``make flat-timing`` on the first-path databases
     - setup +10.3 ps, hold -0.1 ps (open)
   * - Hand-off views
     - ``make handoff`` on the first-path databases and sign-off runs
     - all views written, the SDC read back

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
   * - Rebuilt top
     - -25.5 ps setup, -11.7 ps hold (slow) at global route before the
       ECO (commit a56a7d8); not yet routed in detail, ECO'd or signed
       off
     - run record "Scan ports of the rebuilt top"
   * - Static IR drop of the top
     - VDD 10.3% and VSS 6.2% against 2% on the first-path top; 0.79%
       and 0.99% with the redesigned grid in its place (estimate), which
       the rebuilt top carries
     - top sign-off, commit 65bdbc6
   * - Top netlist against its RTL
     - cause found in synthesis and fixed at commit 04c1f8a; the check
       passed on the synthesized netlist, not yet on a routed top
     - top sign-off, commit 65bdbc6
   * - Hold of the top
     - -0.05 ps at the slow corner on ``pg_wr_data[121]``; +7.6 ps with
       the swap stage's hold step on a copy of that database
     - top sign-off, commit 65bdbc6
   * - LVS and DRC of the top
     - one M2 stub missing from the GDS of commit 65bdbc6; streamed as
       the database holds it, LVS passes and the deck judged no marker on
       366 of 1,827 windows
     - top sign-off, commit 65bdbc6
   * - Flat timing
     - hold -0.1 ps at the slow corner in functional mode, the same
       path; setup +10.3 ps
     - ``make flat-timing``, commit 65bdbc6
   * - Monitor keep-out
     - the block's LEF leaves it open on M1 to M7, but how the monitor's
       wires leave it is not fixed by the requirements
     - ``make handoff``
