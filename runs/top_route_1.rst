==========================================
top_route_1: first global route of the top
==========================================

``flow/global_route.tcl`` ran on the clock tree database of :doc:`top_cts_1`, with the same lane views, and a capacity margin of 0.25 on M2 to M7 (``route_adjustments`` in ``flow/cpe_top.tcl``).
After its twenty rounds against overflow the route left 695 overflows, so the stage stopped before repair, as it should:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 31.6%
     - 13
   * - M3
     - 50.3%
     - 93
   * - M4
     - 29.1%
     - 44
   * - M5
     - 48.0%
     - 189
   * - M6
     - 10.2%
     - 217
   * - M7
     - 19.0%
     - 139
   * - total
     - 27.5%
     - 695

It routed 73,309 nets and 1.38 m of wire in 56 minutes on 4 threads.

The congested g-cells all lie between y = 220 and 425 um, beside lanes 2 to 5.
About a third of the overflow (221 of the 668 in the congestion report) is horizontal and lies within 7 um inside the lanes' east edge, where the nets reach the lanes' pins.
The rest is vertical, in the 24 um logic band.
The nets named most often are the lanes' compressed words to the write staging (``lane_cz_data``, 512 bits in all, 273 entries) and the staging memories' read data (``u_write_staging.bank_1_read_data``, 104 entries), which run the height of the band to the memories at its north end.
M6 and M7 are little used overall, since over the lanes they are free, but they overflow where the band's nets climb to them.

The band was sized at 57% density for the cell area, and the route shows that its width, not its area, is what these buses need.
Likely remedies are a wider band at a lower density, or write staging memories nearer the middle of the column, so that the lanes' words do not all run north.
Neither was tried here, and no timing was taken on the routed estimate.
