======================================================
lane_route_2: a taller lane for the history buses
======================================================

:doc:`lane_route_1` left 2,182 global-route overflows on the 248 x 55 um lane, most of them over the history memories.
This record compares three outlines of the same netlist and area at global route, each placed and routed with the flow of commit ``af9e7ba`` in a scratch copy (not committed), and gives the outline that the flow now uses.
Each global route was run on the placed and stitched database, with the clock nets unbuffered, on 4 threads.

What limits the route
=====================

The register files block M1 to M4 over their whole body and M5 runs vertically, so a net can only cross a memory horizontally in the band of rows above it.
The compare logic reads all four history members, and ``lane_route_1`` showed its buses crossing the inner two members at low height, where the capacity is zero.
The band above the memories is the only relief, so the outline was made taller and narrower at the same core area, and the history pairs were kept side by side.

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - 248 x 55
     - 216 x 64
     - 196 x 70
     - 196 x 70
   * - pair gap (um)
     - 20
     - 20
     - 16
     - 16
   * - band above the 64 x 64 memories (um)
     - 25
     - 34
     - 40
     - 40
   * - routing margin M2 / M3 / M4 / M5
     - 0.25 on all
     - 0.25 on all
     - 0.25 on all
     - 0.25, 0.25, 0.10, 0.10
   * - setup WNS at placement (SS)
     - +56.6 ps
     - +64.9 ps
     - +68.1 ps
     - +68.1 ps
   * - utilization
     - 53.3%
     - 52.4%
     - 53.0%
     - 53.0%
   * - overflow M2 / M3 / M4 / M5
     - 1,553 / 259 / 259 / 111
     - 3,130 / 154 / 2,147 / 21
     - 91 / 24 / 781 / 26
     - 0 / 0 / 0 / 0
   * - total overflow
     - 2,182
     - 5,452
     - 922
     - 0
   * - route time
     - 20.6 min
     - 21.5 min
     - 19.5 min
     - 14.8 min

The 216 x 64 outline had to take a 1.28 um halo, because its 2.56 um channels between the pairs left rows too narrow to reach a supply strap, and the power-grid check failed on them::

    [ERROR PSM-0069] Check connectivity failed on VSS.

Its channels between the pairs closed, and the history buses then crossed the memories in both directions, which is why it came out worse than the wide lane.
At 196 x 70 um the band above the memories is 40 um and the same crossing found room there, apart from 781 overflows on M4 between the history pairs (x 140 to 170 um).
M4 was only 32% used, so its margin, and M5's, went from 0.25 to 0.10, and the route came out clean::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              282338        152469           54.00%             0 /  0 /  0
    M3              366797        174190           47.49%             0 /  0 /  0
    M4              331924        100760           30.36%             0 /  0 /  0
    M5              302362         40185           13.29%             0 /  0 /  0
    Total          1283421        467604           36.43%             0 /  0 /  0

A fourth outline, 190 x 76 um with 14 um gaps (50.3% utilization, +66.6 ps at placement), was stopped before its route once the third had passed.

Change
======

``flow/cpe_lane.tcl`` now gives the lane 196 x 70 um, 16 um pair gaps and the lower margin on M4 and M5 (commit ``5d7c0bb``).
The top's die grows taller to match (eight lanes of 70 um and seven 8 um channels).
Detailed routing was not run on these databases, and the clock trees were not built, so the route with clock nets and repair buffers is still to be judged in the flow's own stage.
