Placement of both levels
========================

``make top-place`` at commit 3d97980, eight threads. The clock is ideal, so
the figures are setup only. The slice's views for the top come from the
placed slice, so they hold no clock insertion delay yet.

First top run: scan enable at 1 GHz
-----------------------------------

With ``scan_en`` free in the functional SDC, the top's worst paths ran from
the ``scan_en`` pin into the four slices and the clock gates::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
    wns_ps -334.1
    tns_ps -1453.3

No mode times these paths at 1 GHz: the pin is 0 in functional mode and
shifting runs at 100 MHz. The functional SDC now holds ``scan_en`` at 0 and
the shift SDC at 1. Held constant, the net was left unbuffered and showed
4.9 ns slews at the clock gates, so the placement stages release the case
analysis and set a setup-only false path from the pin, which lets repair
buffer it.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Placed cells
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - tsdf_slice
     - 113.184 x 274.320, 51.9% starting utilization
     - 29,661
     - 12.8%
     - 0 (worst slack +66.9)
     - 0
   * - tsdf_top
     - 622.512 x 282.960 (2.20:1)
     - 49,927
     - 9.4%
     - -30.9
     - -228

Both are within the 50 ps that we accept before the clock tree. The slice's
worst path runs from the probe state through the paging grant and the
index hash into the table address. The top's five worst endpoints share
one path in the paging hub::

    u_paging_hub/u_order.read_q[1]$_SDFFE_PN0P_/QN    73.8
    u_paging_hub/place8926/Y (BUFx10)                264.5
    u_paging_hub/place8920/Y (BUFx10)                460.2
    u_paging_hub/_07670_/Y (OR4x1_SL)                774.3
    u_paging_hub/place8350/Y (BUFx6f)                968.0
    u_response_port.out_data_q[92]/D                 993.0   required 962.1, slack -30.9

One select flop drives the 4:1 choice of about 170 bits between the four
return buffers. A copy of that flop per slice would remove the buffer
tree, and setup repair after the clock tree may also close it.

.. image:: img/slice_place.png
   :width: 200

.. image:: img/top_place.png
   :width: 600

Not checked yet: hold, congestion, routing, DRC and IR. The floorplan check
(``make slice-check top-check``) passed on both databases, and its broken
copy (``make check-fails``) failed as it should.
