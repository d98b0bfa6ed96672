Runs
====

One row per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% on-chip variation, 10% on the SRAMs and 30 ps of
setup uncertainty. Before the clock tree the clock is ideal, so hold is not
judged and the column reads "not run". Overflow is from global routing,
and DRC counts the detailed router's violations, then sign-off's judged
markers. Area is standard-cell area without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `Trial synthesis <trial_synthesis.rst>`_
     - 0381c67, 852abe1
     - both
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - see record
   * - `First top placement <placement.rst>`_
     - 3d97980 (scan_en free)
     - tsdf_top
     - detailed placement
     - -334
     - -1,453
     - not run
     - not run
     - not run
     - not recorded
   * - `Placement <placement.rst>`_
     - 3d97980
     - tsdf_slice
     - detailed placement
     - 0 (+66.9)
     - 0
     - not run
     - not run
     - not run
     - 4,141
   * - `First slice global route <slice_route_first.rst>`_
     - 03c4da8 with the back-end stages
     - tsdf_slice
     - global route, failed
     - +23.1 (after the tree)
     - 0
     - +6.3 (fast)
     - 28,481
     - not run
     - not recorded
   * - `Slice global route, channels blocked <slice_route_first.rst>`_
     - b44d88b with the back-end stages
     - tsdf_slice
     - global route
     - +6.6
     - 0
     - +10.0 (fast)
     - 0
     - not run
     - not recorded
   * - `First routed slice <slice_signoff_first.rst>`_
     - 83a3666 with the back-end stages
     - tsdf_slice
     - GDS, sign-off FAIL
     - +20.4
     - 0
     - +11.8 (fast)
     - 0
     - 0, 0
     - 5,702
   * - `Slice, margins at global route <slice_signoff_first.rst>`_
     - bb8846c without the ECO stage
     - tsdf_slice
     - GDS
     - +11.5
     - 0
     - +4.7 (fast)
     - 0
     - 0
     - not recorded
   * - `Slice with the ECO stage <slice_signoff_first.rst>`_
     - 85f0244
     - tsdf_slice
     - GDS, SIGNOFF PASS
     - +26.4
     - 0
     - +16.3 (fast)
     - 0
     - 0, 0
     - 5,785
   * - `Top global route experiments <top_route_first.rst>`_
     - 7f7cc68 with the back-end stages
     - tsdf_top
     - global route
     - -23.7 to -238
     - see record
     - -3.7 to -37.6 (fast)
     - 116 to 4,773
     - not run
     - not recorded
   * - `First routed top <top_route_first.rst>`_
     - e28ecda
     - tsdf_top
     - GDS, sign-off FAIL
     - +10.0
     - 0
     - +0.4 (fast); flat -18.5
     - 246
     - 0, stopped in sign-off
     - not recorded
   * - `Top after the second ECO <top_route_first.rst>`_
     - 65bdbc6
     - tsdf_top
     - GDS, sign-off FAIL
     - +10.3
     - 0
     - -0.05 (slow); flat -0.1
     - 246
     - 0, 0 judged
     - 10,122
   * - `Placement <placement.rst>`_
     - 3d97980
     - tsdf_top
     - detailed placement
     - -30.9
     - -228
     - not run
     - not run
     - not run
     - 7,210
   * - `Top with marched records, placement <top_step_path.rst>`_
     - fdf897d
     - tsdf_top
     - detailed placement
     - 0.0
     - 0
     - not run
     - not run
     - not run
     - 9,150
   * - `Top with marched records, global route <top_step_path.rst>`_
     - 1c85535
     - tsdf_top
     - global route (detailed route stopped)
     - -77.1
     - -1,532
     - -24.1 (slow)
     - 66
     - not run
     - 10,592
   * - `Top with marched records, changed RTL, global route <top_step_path.rst>`_
     - fd4bf57
     - tsdf_top
     - global route
     - -35.8
     - -1,219
     - -1.2 (fast)
     - 89
     - not run
     - not recorded
   * - `Slice rebuilt from an empty build folder <signoff.csv>`_
     - eda4c3d (flow), 0919011 (record)
     - tsdf_slice
     - sign-off, SIGNOFF PASS
     - +26.4
     - 0
     - +16.3
     - 0
     - 0 judged
     - 5,785
   * - `Rebuilt top, scan ports timed <top_scan_ports.rst>`_
     - eda4c3d
     - tsdf_top
     - clock tree (stopped)
     - -78.4 (after the tree's repair)
     - -254
     - not judged
     - not run
     - not run
     - not recorded
   * - `Rebuilt top, scan ports gated <top_scan_ports.rst>`_
     - a56a7d8
     - tsdf_top
     - global route
     - -25.5
     - -1,026
     - -11.7 (slow), -7.8 (fast)
     - 138
     - not run
     - not recorded
   * - `Rebuilt top, detailed route <top_scan_ports.rst>`_
     - a56a7d8
     - tsdf_top
     - detailed route
     - -27.5
     - -694
     - -1.8 (slow), -2.8 (fast)
     - 138
     - 0
     - not recorded
   * - `Rebuilt top, ECO, swap and GDS <top_scan_ports.rst>`_
     - a56a7d8
     - tsdf_top
     - GDS (flow figures, sign-off not run)
     - +10.1
     - 0
     - +11.8 (slow), +8.0 (fast)
     - 138
     - 0
     - not recorded
   * - `Both levels from an empty build folder <top_rebuild.rst>`_
     - 923aab3
     - tsdf_slice
     - GDS and sign-off
     - +26.4
     - 0
     - +16.3 (fast)
     - 0
     - 0 (sign-off, 68 windows)
     - 5,785
   * - `Both levels from an empty build folder <top_rebuild.rst>`_
     - 923aab3
     - tsdf_top
     - GDS (flow figures) and flat timing
     - +10.6
     - 0
     - +9.2 (slow), +8.0 (fast); flat +9.7, +7.8
     - 138
     - 0
     - not recorded
   * - `Release run <release.rst>`_
     - f0b2f53
     - tsdf_slice
     - GDS, ``signoff run --release``: SIGNOFF PASS
     - +26.4
     - 0
     - +16.3 (fast)
     - 0
     - 0 (sign-off, 68 windows)
     - 5,785
   * - `Release run <release.rst>`_
     - f0b2f53
     - tsdf_top
     - GDS, ``signoff run --release``: SIGNOFF PASS
     - +10.6
     - 0
     - +7.8 (fast); flat +9.7, +7.8
     - 138
     - 0 (sign-off, 366 windows)
     - 10,802

   * - `Monitor corridor ECO <corridor_eco.rst>`_
     - 401894d
     - tsdf_top_corridor
     - ECO, finish and GDS; ``--only frozen,goals``: frozen PASS
     - +10.6
     - 0
     - +2.1 (fast); flat +8.5, +2.1
     - n/a (7 nets)
     - 0 new (47 of the released top)
     - 10,802
   * - `Release 1.1 run <release_1_1.rst>`_
     - 02d8b1d
     - tsdf_slice
     - GDS, ``signoff run --release``: SIGNOFF PASS
     - +26.4
     - 0
     - +16.3 (fast)
     - 0
     - 0 (sign-off, 68 windows)
     - 5,785
   * - `Release 1.1 run <release_1_1.rst>`_
     - 02d8b1d
     - tsdf_top_corridor
     - ECO to GDS, ``signoff run --release``: SIGNOFF PASS
     - +10.6
     - 0
     - +2.1 (fast); flat +8.5, +2.1
     - n/a (7 nets)
     - 0 (sign-off, 366 windows)
     - 10,802
   * - `Release 1.1 run <release_1_1.rst>`_
     - aa0cd02
     - tsdf_slice
     - rebuilt from an empty folder; GDS, ``signoff run --release``:
       SIGNOFF PASS
     - +26.4
     - 0
     - +16.3 (fast)
     - 0
     - 0 (sign-off, 68 windows)
     - 5,785
   * - `Release 1.1 run <release_1_1.rst>`_
     - aa0cd02
     - tsdf_top_corridor
     - rebuilt from an empty folder; ECO to GDS, ``signoff run
       --release``: SIGNOFF PASS; hand-off manifest written
     - +10.6
     - 0
     - +2.1 (fast); flat +9.7, +2.1
     - n/a (7 nets)
     - 0 (sign-off, 366 windows)
     - 10,802
   * - `Shift-mode constraints and views <shift_mode.rst>`_
     - 42c2e5b
     - tsdf_slice
     - rebuilt from an empty folder; shift SDC and views corrected,
       ``signoff run --release``: SIGNOFF PASS
     - +26.4 (shift +4,781)
     - 0
     - +16.3 (fast)
     - 0
     - 0 (sign-off, 68 windows)
     - 5,785
   * - `Shift-mode constraints and views <shift_mode.rst>`_
     - 42c2e5b
     - tsdf_top_corridor
     - rebuilt from an empty folder; shift SDC and views corrected,
       ``signoff run --release``: SIGNOFF PASS; hand-off manifest written
     - +10.6 (shift +3,617.6)
     - 0
     - +2.1 (fast); flat +9.7, +2.1 (both modes)
     - n/a
     - 0 (sign-off, 366 windows)
     - 10,802

The workload rate and the load study that sized the router are recorded
in `workload_rate.rst <workload_rate.rst>`_.
