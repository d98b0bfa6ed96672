Trial synthesis
===============

Yosys with read_slang at the slow corner, LVT base cells and SLVT offered to
mapping, macros as black boxes. Cell counts are from ``build/*/cells.txt``
and, for the figure that the size check judges, from the netlist without
buffers and ties.

Slice: cache depth
------------------

The requirements accept a block cache of 8 to 32 entries, chosen after
trial synthesis to come nearest the planned 24,000 cells per slice. We
synthesized the slice three times with only the depth changed.

.. list-table::
   :header-rows: 1

   * - Entries
     - Cells
     - Flops
     - Hit rate (load study)
     - Workload rate
   * - 8
     - 30,131
     - 6,526
     - 99.0% to 99.5%
     - 2,176
   * - 16
     - 30,997
     - 6,894
     - 99.6%
     - 2,226
   * - 32
     - 33,064
     - 7,608
     - not run
     - not run

Eight entries come nearest, so the slice uses eight (commit 0381c67). The
slice is still 25% above its planned size, because its 6,500 flops need
6,500 scan-ready flops with an inverted output and an inverter behind most
of them. The cost is 2% of the workload rate, which the step path limits
anyway (see the workload record).

Top: mapping and two RTL cuts
-----------------------------

The size check allows 1.5 times the planned 32,000 cells, buffers and ties
aside, so 48,000.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Logic cells
     - Worst slack, no wires (ps)
   * - speed script on every unit (192f0a3)
     - 59,052
     - 55,432
     - +190
   * - area script on every unit
     - 62,327
     - not counted
     - not run
   * - default script on every unit, no Kogge-Stone map
     - 49,024
     - not counted
     - -146
   * - speed script on normalizer and lanes only, return buffers halved
       (f6860f2)
     - 50,853
     - 47,774
     - +130
   * - the same with compressed router queue entries (852abe1)
     - about 48,700
     - 45,786
     - +194

The speed script and the Kogge-Stone adder map cost about 10,000 cells, but
the default script leaves the march lanes 137 ps short before any wire,
so only the normalizer and the lanes keep the speed mapping
(``TOP_SPEED_UNITS`` in the Makefile). The paging return buffers were 7,800
cells, and halving them to two beats per slice costs only paging bandwidth,
which has no requirement. Storing one block key per point and slice in the
router, instead of one per step, took 2,000 more cells off.

The top is 2.9 times the customer's estimate of 16,000 and 1.4 times the
planned 32,000. Its largest units are the normalizer (12,200 logic cells),
the four lanes (12,800) and the router (9,300).

Not run: timing of these netlists with wires, except the two that were
placed (see the placement record).
