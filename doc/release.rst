Mesarthim-TSDF release 1.2
==========================

Release 1.2 corrects the scan shift constraints and views of both levels.
The RTL, the functional constraints and every database are release 1.1's,
byte for byte. The release is commit 42c2e5b. Its ``make signoff THREADS=14
SIGNOFF_TOP=0`` judged the slice and the delivered top with ``signoff run
--release``, and both ended SIGNOFF PASS; ``make handoff`` then wrote the
views and their manifest. The released top's own sign-off run, left out
of that run (``SIGNOFF_TOP=0``), followed it alone on the same databases
at commit b5dc01d, which differs from 42c2e5b only in documents, and
ended ``SIGNOFF PASS tsdf_top`` (30 checks).

What changed
------------

* Both shift SDCs hold the SE pins of the scan flops at 1 and leave
  ``scan_en`` free. Held at 1 on its port, ``scan_en`` also held every
  clock gate's test enable, and the kit's Liberty then passes no rising
  edge through the gate. With the kit's views, 4,538 of a slice's 6,547
  scan flops and 10,142 of the top's 11,302 had no setup or hold check in
  shift, and the top's ``scan_out[3:0]`` none at all. Sign-off times such
  registers with its own copy of the gate's view, so release 1.1's
  verdicts stood, but the hand-off's shift SDC did not time them for the
  SoC. Shift mode now also times ``scan_en`` into the clock gates' test
  enables, 99 in a slice and 596 at the top.
* The slice's Liberty that the top's sign-off reads holds both modes: the
  functional view's arcs and, under the condition ``scan_en``, the arcs
  of a view written from the shift SDC, because sign-off reads one
  Liberty a corner for every mode. The top's flow still reads the
  functional view, whose files are byte for byte release 1.1's.
* The hand-off adds the top's shift Liberty at the three corners, and its
  slice Liberty is the view for both modes.
* ``flow/check_shift.tcl`` fails on a scan flop or scan port that has no
  setup or hold check in shift mode with the kit's Liberty. It runs in
  ``make signoff`` and ``make handoff``, and ``make checks-fail`` gives it
  the old port form.

The run record "Shift-mode constraints and views" has the cause and the
check's result on the old and new files.

What did not change
-------------------

The RTL, the functional constraints, the flow's stages and every
database. The slice's views for the top's flow, the top's DEF and netlist
and the ECO's netlist have release 1.1's checksums, and sign-off's
functional figures are release 1.1's: setup +26.4 ps and +10.6 ps, hold
+16.3 ps and +2.1 ps at the slice and the delivered top. The number of
timed endpoints grew by the clock gates' test enables, from 29,238 to
29,337 at the slice and from 49,026 to 49,626 at the top, and
``runs/signoff.csv`` was renewed for them. No limit was eased.

Shift figures
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Hold, fast (ps)
   * - ``tsdf_slice``, sign-off
     - +4,781
     - +39.8
     - +16.3
   * - ``tsdf_top_corridor``, sign-off
     - +3,617.6
     - +9.7
     - +2.1
   * - flat, both levels
     - +3,617.6
     - +9.7
     - +2.1

Databases and runs
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Source
     - Result
   * - ``tsdf_slice``, ``tsdf_top`` and ``tsdf_top_corridor`` final
       databases
     - rebuilt from an empty build folder (``make slice-final
       THREADS=14``, ``top-final THREADS=12``, ``corridor THREADS=12``),
       found up to date by ``make signoff`` at commit 42c2e5b; top DEF
       and netlist md5 9e9d8452... and c02c52d0..., as in release 1.0
     - ``SIGNOFF PASS tsdf_slice``, 29 checks, and ``SIGNOFF PASS
       tsdf_top_corridor``, 31 checks, ``signoff run --release`` in
       ``make signoff`` at commit 42c2e5b (635 s and 3,414 s)
   * - Flat timing of both levels on the ECO database
     - ``make flat-timing`` in that run
     - passes in both modes at both corners: functional setup +10.6 ps,
       hold +9.7 ps (slow) and +2.1 ps (fast); shift setup +3,617.6 ps,
       hold +9.7 and +2.1 ps
   * - Scan shift simulation, four-state, shift and own checks
     - ``make signoff`` at commit 42c2e5b
     - every step passes
   * - Hand-off views
     - ``make handoff`` after the release run
     - 25 views and the manifest; every SPEF read back in sta at
       sign-off's worst setup and hold to 0.01 ps
   * - Own checks on bad input
     - ``make checks-fail`` after the release run
     - all 22 broken inputs caught, the shift check's old port form
       (``BREAK=port``) among them

The run record "Shift-mode constraints and views" gives each step with
its time.

Views
-----

``make handoff`` writes into ``build/handoff/`` what release 1.1's hand-off
held, with two changes: the slice's Liberty at each corner is its view
for both modes, which the top's sign-off read, and the top's shift
Liberty joins its functional one (``tsdf_top_shift_{slow,typical,fast}.lib``).
The integration notes (Mesarthim-TSDF integration notes, section Views)
say which check covered each view.

Open items
----------

Nothing stands in ``signoff/pending``. The limits of release 1.1 below
stay written down. The top's sign-off times the slice's functional arcs in shift mode as well as its
shift arcs, which is pessimistic only.

Release 1.1
-----------

The section below is release 1.1's note as it was issued at commit
aa0cd02. Its shift SDC and views are replaced by release 1.2's.

Release 1.1 gives the process and thermal monitor a routing corridor from
its keep-out to the die's south edge, made as a metal-only change to
release 1.0's routed top (level ``tsdf_top_corridor``). The release is
commit aa0cd02. Its ``make signoff`` judged the slice and the delivered
top with ``signoff run --release``, and both ended SIGNOFF PASS; ``make
handoff`` then wrote the views and their manifest. The
released top's own sign-off run was left out of it (``SIGNOFF_TOP=0``):
its database is release 1.0's, byte for byte, and release 1.0's verdict
``SIGNOFF PASS tsdf_top`` stands for it.

.. image:: ../runs/img/corridor.png
   :width: 600

The corridor on release 1.0's top (left) and on the ECO (right), drawn by
``make corridor-picture`` from the two GDS files: M7 in red, M5 in light
blue, the M9 straps outlined. Seven signal nets crossed the corridor on
M7 in release 1.0; in release 1.1 only the grid's M7 via landings stand
there.

What changed
~~~~~~~~~~~~

* The corridor, x = 93.312 to 118.312 um, y = 0 to 58.320 um: a routing
  blockage on M7 over it, and the seven signal nets that crossed it on
  M7 (two data nets and five clock nets of the step router) routed again
  off it. The finish (fillers, extraction, netlist, DEF), the stream and
  the picture are the top's own scripts (``make corridor``, run record
  "Monitor corridor ECO").
* The top's hand-off views come from the ECO's database, and its LEF cuts
  the corridor out of the M7 and M9 obstructions, keeping only the M7
  landings and the M9 straps there (integration notes, section Keep-out
  for the process and thermal monitor).
* ``make keepout-access`` and the release run's ``corridor`` step fail on
  a signal wire of the block on M7 or M9 in the corridor, or on a
  corridor without its M7 blockage; ``make checks-fail`` feeds it release
  1.0's top as the bad input.
* ``make signoff`` builds the ECO after the top and judges
  ``tsdf_top_corridor`` in place of ``tsdf_top``; flat timing, the scan
  simulation of the top, the floorplan, routed and Vt checks and the bus
  plan read the ECO's database.

What did not change
~~~~~~~~~~~~~~~~~~~

The RTL, the constraints, the slice, and every cell, placement, the
clock tree's cells, the pins, the outline and the supply grid of the top.
The ECO database's netlist is byte for byte release 1.0's (md5
c02c52d0...), which ``make handoff`` checks, and sign-off's ``frozen``
check passed with cells_added, cells_removed, cells_resized and
cells_moved 0 and nets_rerouted 7, nothing listed under ``except``. ``make
top-final`` still rebuilds release 1.0's top, the ECO's start.

Timing moved only where the rerouted clock nets feed: the fast-corner
hold of the top fell from +7.8 to +2.1 ps (sign-off and flat), on a path
between two registers of the step router's ``g_expander[1]``. It still
holds with the full 8 ps of hold uncertainty, so no cell was added.

Databases and runs
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Source
     - Result
   * - ``tsdf_slice`` final database
     - release 1.0's, built from an empty build folder at the release
       1.0 flow inputs (``make slice-final THREADS=14``)
     - ``SIGNOFF PASS tsdf_slice``, 29 checks, ``signoff run --release``
       in ``make signoff`` at commit aa0cd02
   * - ``tsdf_top`` final database
     - release 1.0's, built after it (``make top-final THREADS=12``);
       DEF and netlist with release 1.0's checksums
     - release 1.0's ``SIGNOFF PASS tsdf_top`` (30 checks, commit
       f0b2f53); not judged again in this run
   * - ``tsdf_top_corridor`` final database
     - ``make corridor`` on the ``tsdf_top`` database, rebuilt with both
       levels from an empty build folder at commit 8ad8864, whose flow
       inputs are those of aa0cd02; netlist with release 1.0's checksum
     - ``SIGNOFF PASS tsdf_top_corridor``, 31 checks,
       ``signoff run --release`` in the same run
   * - Flat timing of both levels on the ECO database
     - ``make flat-timing`` in that run
     - passes in both modes at both corners: setup +10.6 ps, hold +9.7
       ps (slow) and +2.1 ps (fast); scan shift hold +21.0 and +2.1 ps
   * - Scan shift, four-state and own checks
     - ``make signoff`` at commit aa0cd02
     - every step passes
   * - Hand-off views
     - ``make handoff`` after the release run, on its databases and runs
     - every view rebuilt, the top's from the ECO's database; every SPEF
       read back in sta at sign-off's worst setup and hold to 0.01 ps;
       manifest written
   * - Own checks on bad input
     - ``make checks-fail`` after the release run
     - after the run at aa0cd02: the first 21 of 23 cases caught, the
       hand-off self-test among them, when the record was written; after
       the run at 02d8b1d: 22 of 23, the corridor check's new case
       (release 1.0's top) among them (run record "Release 1.1 run")
   * - Bus plan
     - ``make bus-plan-tables`` on the ECO database and the flat runs of
       the release run
     - loops of 5 and 11 cycles at every slice, every stage met; the
       tables came out byte for byte those of the earlier run at a08be06

The run record "Release 1.1 run" gives each step with its time, and the
three runs of ``make signoff`` before it: one whose ECO run started beside
the slice's and so found no slice run for its ``levels`` check, one that
failed ``record`` on the ECO level's power, which had been recorded
without the slices (commit 02d8b1d corrected it), and the run at 02d8b1d,
which passed every step but whose ``make handoff`` stopped on the top's
SPEF read-back (8.45 ps of slow-corner hold in sta against sign-off's
9.74 ps). That read-back counted the staging SRAMs' and the slice views'
clock pins in the port budgets' mean clock arrival, which sign-off leaves
out, and so timed the input ports from another register; commits 3b013f5
and aa0cd02 leave them out of the read-back and of flat timing.

Views
~~~~~

``make handoff`` writes into ``build/handoff/``, with a manifest that names
each file's source and the sign-off check that judged it:

* GDS of the top (the slices inside) and of the slice;
* the slice's LEF and its Liberty at the slow, typical and fast corners,
  the files that the top's sign-off read;
* the top's LEF, with the monitor's keep-out open and the corridor open on
  M7 and M9, and its Liberty at the three corners, for the SoC;
* the final netlists of both levels;
* SPEF of both levels at the three corners, as sign-off extracted them,
  which a plain ``read_spef`` annotates on every driver that has a load
  (``make handoff`` reads each back in sta and compares the worst slack
  with sign-off's);
* stand-alone SDC of both levels for the functional and scan shift modes.

The top's views are those of ``tsdf_top_corridor`` under the name
``tsdf_top``. The integration notes (Mesarthim-TSDF integration notes,
section Views) say which check covered each view. The top's LEF and
Liberty and the stand-alone SDC are judged by no sign-off check.

Open items
~~~~~~~~~~

Nothing stands in ``signoff/pending``. The monitor's connection, open in
release 1.0, is closed by the corridor. These limits stay written down,
each with its figure; none of them fails a check.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Item
     - Figure
     - Where
   * - Fast-corner hold of the top
     - +2.1 ps after the ECO, against +7.8 ps in release 1.0; met with the
       full 8 ps of uncertainty
     - run record "Monitor corridor ECO"
   * - SoC wires in the corridor
     - their coupling to the block's wires is in no view of the block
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
     - sign-off's deck ran on 366 of the top's 1,827 windows and 68 of the
       slice's 336
     - sign-off runs of the release

Release 1.0
-----------

The section below is release 1.0's note as it was issued at commit
f0b2f53. Its open item on the monitor keep-out is closed by release 1.1.

Release 1.0 hands the truncated signed distance fusion engine ``tsdf_top``
to chip integration: the top with its four copies of the hardened slice
``tsdf_slice``, routed to GDS in ASAP7 for 1.0 GHz at the slow corner, with
the slice abstracts, the bus plan and the views that ``make handoff``
builds. The release is commit f0b2f53. Both levels are signed off there:
its ``make signoff`` judged them with ``signoff run --release`` and both
ended SIGNOFF PASS.

Contents
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~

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
~~~~~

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
~~~~~~~~~~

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
