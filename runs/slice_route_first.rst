First global route of the slice
===============================

The slice after scan insertion and the clock tree (commit 03c4da8 with the
back-end stages under development), routed globally on M2 to M5. The
clock tree itself was clean: after repair the slow corner read setup WNS
+23.1 ps and the fast corner hold WNS +6.3 ps, with 6,583 registers at a
mean insertion delay of 278.7 ps (slow) and 158.5 ps (fast), and the eight
banks clocked 226.6 to 317.4 ps after the root at the slow corner.

Global routing failed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              497049        229703           46.21%            10 /  1 / 15706
    M3              644984        390877           60.60%             1 / 23 / 10477
    M4              500513        132132           26.40%            13 /  1 / 1260
    M5              464892        106797           22.97%             0 / 11 / 1038
    Total          2107438        859509           40.78%            24 / 36 / 28481
    [ERROR GRT-0116] Global routing finished with congestion.

Average usage is only 41%, so the demand is not too high overall. It is
in the wrong place. Of the 13,019 congested cells in the report, 11,978
have a capacity of zero, and they lie over the banks: 16,567 of the
overflow over the two middle bank columns and 5,822 over the west column,
against 604 in the whole middle band. The banks block M1 to M4, and M5 is
vertical, so no net can cross a bank column east to west. The nets that
the report names there are bank read and write data and the scan enable
tree, which join logic in the middle band to pins that face the two
22 um channels.

The fix belongs to the floorplan and placement, not to the router's
settings: every net that reaches a bank pin has to run vertically in its
channel to the middle band. Global placement had put logic in the
channels between facing banks, and the nets between the two channels of a
row then crossed the back-to-back banks. The slice floorplan now puts a
soft placement blockage over each channel between a facing pair, so that
only legalization may use it for repair and hold buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Wire length (um)
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
   * - logic in the channels
     - 28,481
     - 617,807
     - not reached
     - not reached
   * - channels blocked for placement
     - 0
     - 518,988
     - +6.6
     - +10.0

The second row is after repair at global route. Not yet done: detailed
routing, DRC, GDS and the slice's routed abstracts.
