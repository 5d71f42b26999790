=================================================
top_place_5: a wider logic band and AXI pin spans
=================================================

The first global route of the top (:doc:`top_route_1`) left 695 overflows, all of them in the 24 um logic band and at the lanes' pins beside lanes 2 to 5.
The band's width, not its cell area, was what the buses along it needed, so two things changed in the top's own files:

* The band is sized at 40% density instead of 57% (``band_density`` in ``flow/cpe_top.tcl``), which makes it 34.1 um wide and the die 251 x 621 um.
* Each AXI data bus is placed on the east edge beside the memory pair that it feeds or reads (``span east INSTANCE`` in ``flow/pins/cpe_top.pins``): ``m_axi_wdata`` and ``m_axi_wstrb`` split over the two write staging banks, ``m_axi_rdata`` over the two read return banks, and ``core_clk`` beside ``u_allocator.u_cache_1`` at mid height. The buses then cross the memories on M6 and need no run along the band.

The RTL is that of ``dc0cb00``, and synthesis gave 50,510 cells and 7,029 um2, as before.
The flow scripts are those of commit ``8af8269``.

Floorplan fix
=============

The first floorplan stopped with ``MPL-0034``: the last memory of the column, ``u_read_return.u_bank_1``, was put at y = 1.056 um, below the core's edge at 1.080 um.
``flow/floorplan.tcl`` spreads the column over the full core height, and each macro is then snapped down to the 0.048 um pin grid, so the snaps add up and the last one always ends below the core unless every step is exact.
With this die the steps lose 0.02 um each.
For this run the column's spacing kept one grid step per macro in hand (seven steps, 0.34 um in all), and the seven memories lie between y = 1.08 and 619.92 um, about 26.1 um apart.
Commit ``bff803d`` makes the same change in ``flow/floorplan.tcl``; without it the top's floorplan stops at ``MPL-0034`` whatever the band density.
The lane's floorplan has no macro column and would not change.

Results
=======

Two placements were made: one on the lane's placement views, and one on its views written from the clock tree database of the lane being rebuilt (``VIEWS_FROM=4_cts``), which are estimates.
The LEF is the same for both, so only the placement stage was redone.
Synthesis to stitched placement took 28 minutes on 4 threads, and both stages passed all their checks.
Timing is at SS for setup and at SS and FF for hold, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_4
     - placement views
     - clock tree views
   * - die (um)
     - 241 x 621
     - 251 x 621
     - 251 x 621
   * - logic band (um)
     - 24.1
     - 34.1
     - 34.1
   * - cells after stitching, taps included
     - 61,191
     - 61,710
     - 61,699
   * - cell area (um2)
     - 8,598
     - 8,591
     - 8,591
   * - logic band density
     - 57.6%
     - 40.8%
     - 40.8%
   * - utilization, lanes counted as macros
     - 85.3%
     - 81.9%
     - 81.9%
   * - setup WNS / TNS (SS)
     - +2.3 ps / 0
     - +14.5 ps / 0
     - +45.8 ps / 0
   * - hold WNS (SS and FF)
     - -10.5 ps
     - -12.8 ps
     - -53.9 ps
   * - placer density overflow / congestion estimate
     - 0.10 / 1.16
     - 0.10 / 1.10
     - 0.10 / 1.14

On the clock tree views the worst setup path in core_clk ends at ``m_axi_wvalid`` (+45.8 ps), and the worst hold paths run from the lanes into ``request_input[i].u_fields`` (-23.4 ps), since the views carry the lanes' insertion while the top's clocks are still ideal.
The chains are four of 2,857 flops, as in :doc:`top_place_4`.

Global route of the placement
=============================

A global route was made of the placement on the lane's placement views, in a session of its own with the top's capacity margin of 0.25 on M2 to M7 and no repair, to judge the floorplan before the clock tree.
It routed 57,360 nets and 1.03 m of wire in 4 minutes 39 seconds, with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             1277117        517607           40.53%             0 /  0 /  0
    M5              998235        425484           42.62%             0 /  0 /  0
    M7             2568768        284576           11.08%             0 /  0 /  0
    Total          8365626       1579245           18.88%             0 /  0 /  0

The route of :doc:`top_route_1` was made after the clock tree and its repairs, with some 16,000 more cells, so the two are not an exact comparison.
The band density and the pin spans were not tried apart.
No timing was taken on this route.
