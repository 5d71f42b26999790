===========================================
top_route_2: global route of the wider band
===========================================

``flow/global_route.tcl`` of commit ``8af8269`` ran on the clock tree database of :doc:`top_cts_2`, with the same lane views (written from the lane's clock tree database, so estimates) and the top's capacity margin of 0.25 on M2 to M7.
The first route had no overflow on any layer, where :doc:`top_route_1` left 695 in the 24 um band:

.. list-table::
   :header-rows: 1

   * - Layer
     - top_route_1 usage
     - overflow
     - this run usage
     - overflow
   * - M2
     - 31.6%
     - 13
     - 20.5%
     - 0
   * - M3
     - 50.3%
     - 93
     - 41.7%
     - 0
   * - M4
     - 29.1%
     - 44
     - 12.0%
     - 0
   * - M5
     - 48.0%
     - 189
     - 41.2%
     - 0
   * - M6
     - 10.2%
     - 217
     - 4.0%
     - 0
   * - M7
     - 19.0%
     - 139
     - 12.9%
     - 0
   * - total
     - 27.5%
     - 695
     - 19.8%
     - 0

It routed 71,977 nets and 1.10 m of wire in 5 minutes 17 seconds (1.38 m in :doc:`top_route_1`).
The band is 34.1 um wide, and the AXI data buses now reach it across the memories on M6 from pins beside their own memory pair (:doc:`top_place_5`), so fewer nets run along it.
A global route of the tree before its repairs, made apart in one session, also had no overflow (60,478 nets).

Repair on the route
===================

Repair followed the first route incrementally, since it had no overflow.
``repair_design`` mended 17 slew misses, and setup repair took 44 failing endpoints to 2, both on the ``reg_rst_n`` bound (-102.1 ps).
Hold repair, which times the shift paths as well, started from 2,622 endpoints at -878.4 ps, led by the head of chain 0 (``read_data[133]/SI``), and met them all with 2,310 buffers.
The incremental route after repair left no congested g-cell, and the stage passed all its checks in 52 minutes on 4 threads.
The picture ``cpe_top_route.png`` is drawn from this database and has no congested g-cell to mark.

Timing on the route
===================

The figures come from sessions with one corner loaded and the func constraints, on the global route's parasitics.
The stage's own report loads both corners, and its -259.4 ps of setup and -383.8 ps of hold are the transmit pins, whose forwarded clocks mix the corners there.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_cts_2, SS
     - SS
     - FF
   * - core_clk setup WNS
     - -101.7 ps
     - +0.4 ps
     - +79.9 ps
   * - setup WNS / TNS, all groups
     - -101.7 / -2,017 ps
     - -102.1 / -203.9 ps
     - +79.9 ps / 0
   * - core_clk hold WNS
     - -158.0 ps
     - +9.3 ps
     - -3.6 ps
   * - hold WNS / TNS, all groups
     - -158.0 / -12,683 ps
     - -88.4 / -12,443 ps
     - -3.6 / -12.1 ps
   * - core_clk, top registers
     - 531.6 to 613.5 ps
     - 549.6 to 693.8 ps, mean 594.1
     - 339.9 to 493.6 ps, mean 375.1
   * - core_clk, lane clock pins
     - 192.9 to 193.3 ps
     - 181.5 to 193.0 ps
     - 126.2 to 136.7 ps
   * - core_clk, lane registers (views)
     - 531 to 651 ps
     - 520 to 651 ps
     - 344 to 440 ps
   * - cells / cell area
     - 77,131 / 10,048 um2
     - 79,465 / 10,221 um2
     -
   * - utilization, lanes counted as macros
     - 82.8%
     - 82.9%
     -

The one setup miss at SS is the ``reg_rst_n`` bound into ``register_rst_n`` and ``u_reg_reset_sync.stage_1``, whose input delay counts from the reg_clk registers' mean arrival (:doc:`top_cts_2`).
Every hold miss at SS is a transmit pin (-88.4 ps at ``tx_valid[3]``), the lanes' own window, and at FF the one miss is ``u_axi_manager.b_valid`` (-3.6 ps).
On the routed wires the top's registers spread over 144 ps at SS, against 82 ps on the tree's M5 estimate, and reach 693.8 ps, so the skew over top and lane registers grows to 174 ps.

What is open
============

The clock tree must be judged again on routed wires: the top's registers are 94 ps above the 600 ps insertion limit at SS, and the skew is 174 ps against 100 ps.
``reg_rst_n``, the transmit pins' hold at SS and the scan_clk port net (:doc:`top_cts_2`) are open.
Detailed routing, the ECO, fill, the final stage and GDS were not run, for lack of time, and flat timing, the shift mode and sign-off were not run either.
