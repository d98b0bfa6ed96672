First routed slice and its sign-off run
=======================================

The slice went from the clock tree through global and detailed routing,
fill, GDS and its three timing views, and then through a full
``signoff run signoff/tsdf_slice.toml``. The back-end stages were those
of commit 83a3666 with the slice changes of the next commit (hash macro
flush with the east edge, the stage scripts for routing and finish).
Detailed routing took 1,306 s on 8 threads and ended with 0 violations.

Sign-off agreed with the flow's own extracted timing to the picosecond::

    finish:  slow: setup WNS 20.4 TNS 0.0, hold WNS 38.0 TNS 0.0 ps
             fast: setup WNS 185.9 TNS 0.0, hold WNS 11.8 TNS 0.0 ps
    signoff: setup/func/SS 0.0204 ns, u_update/u1_entry[1] to u_update/u2_reciprocal[1]
             hold/func/FF 0.011757 ns, u_banks/bank_address[49] to u_banks/g_bank[6].u_sram.u_macro/addr_in[1]

Twenty-four checks passed, among them routing (0 opens, 0 shorts, 0
violations), DRC (0 judged markers on 68 of 336 windows), LVS, IR drop
(VDD 0.56%, VSS 0.58% against the slice's 1%), gate-level simulation,
equivalence and the port budgets. Four failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - coverage
     - 87.6% lines, 81.0% branches (90% each)
     - the slice's configuration ran only the workload run of the bench
   * - mutants
     - 15 of 30, 12 of 20 in control (85% and 70%)
     - the same
   * - electrical
     - slew 0.343 ns at ``u_banks/place4387/A`` (0.32), slow corner
     - a read mux select buffer driving a long net into the bank channel
   * - record
     - no row in runs/signoff.csv
     - the first run was not recorded

The slice's bench now runs all ten runs of the testbench, as the top's
does.

For the slew miss, and to leave the flat timing of both levels the 4 to 6
ps of hold that it loses against the block alone, the slice was routed
again with more margin at global route: 40 ps of setup, 20 ps of hold,
slew and capacitance repaired 30% inside their limits, and no wire longer
than 100 um. Global route then read +40.1 ps of setup and +18.2 ps of
hold, but the extracted result was worse than the first run's::

    finish:  slow: setup WNS 11.5 TNS 0.0, hold WNS 37.9 TNS 0.0 ps
             fast: setup WNS 182.1 TNS 0.0, hold WNS 4.7 TNS 0.0 ps
    max slew: u_banks/_4512_/A1  320.00  354.88  -34.88 (VIOLATED)
              ... 19 pins on three read mux select nets, each a BUFx6f with 48 loads

The global-route estimate of these nets is far below the extraction, so
margin at global route does not reach them. The fix is an ECO stage on the
routed database, which repairs with the extracted parasitics.

The ECO stage (``flow/eco.tcl``) reads the routed database, extracts it,
and repairs slew and capacitance 10% inside their limits, setup with 20 ps
and hold with 15 ps of margin. It inserted three buffers on the three
select nets, resized four cells and added two hold buffers. Only the new
and resized cells were legalized, and the block was then routed again from
its guides. A first attempt kept the old wires of every untouched net, and
the router's first pass met 1.2 million violations against them, so the
stage now removes every signal wire and routes the whole block, which took
1,330 s and ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Pins over the slew limit
     - Sign-off
   * - first route
     - +20.4
     - +11.8
     - 1
     - FAIL (coverage, mutants, electrical, record)
   * - margins at global route
     - +11.5
     - +4.7
     - 19
     - not run
   * - the same with the ECO stage
     - +26.4
     - +16.3
     - 0
     - PASS

The sign-off run of the last row passed all 27 checks that apply
(``SIGNOFF PASS tsdf_slice``, recorded in runs/signoff.csv): setup
+26.4 ps at SS, hold +16.3 ps at FF, 0 routing violations, 0 judged DRC
markers on 68 of the 336 windows, IR drop 0.56% (VDD) and 0.58% (VSS)
against the slice's 1%, 27 of 30 mutants and 100% of lines and branches,
57.4 mW on the workload. Cell area is 5,785 um2, and with the macros the
core ends at 57.3% utilization.

.. image:: img/slice_final.png
   :width: 200
