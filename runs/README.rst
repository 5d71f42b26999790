====
Runs
====

Each run that decided something has a record in this folder, failed ones too.
Placement figures are at the slow corner (SS) for setup and over SS and FF for hold, with ideal clocks, scan flops, the RTL's clock gates, 5% OCV (10% on the memories, whose views are typical only) and the 38 ps setup uncertainty.
Overflow is the placer's final density overflow and, after the slash, its weighted routing congestion estimate; where a global route was tried, its total overflow follows.
DRC is not run before routing.
Area is the standard-cell area without the memories.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 9 10 9 18 6 12

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`lane_place_1`
     - cpe_lane
     - place
     - +11.2
     - 0
     - -11.4
     - 0.10 / 1.33
     - not run
     - 5,019
   * - :doc:`lane_place_2`
     - cpe_lane
     - place
     - +54.8
     - 0
     - -9.3
     - 0.10 / 1.33; global route 3,440
     - not run
     - 4,731
   * - :doc:`lane_place_3`
     - cpe_lane
     - place
     - +58.6
     - 0
     - -8.3
     - 0.10 / 1.30
     - not run
     - 4,388
   * - :doc:`top_place_1`
     - cpe_top
     - place
     - -133.0
     - -6,802
     - -793.3
     - not kept
     - not run
     - 11,351
   * - :doc:`top_place_2`
     - cpe_top
     - place
     - +7.7
     - 0
     - -10.5
     - 0.10 / 1.09
     - not run
     - 10,187
   * - :doc:`lane_stitch_1`
     - cpe_lane
     - scan stitching
     - +38.1
     - 0
     - -7.8
     -
     - not run
     - 4,471
   * - :doc:`lane_route_1`
     - cpe_lane
     - global route, floorplan test
     - +55.4
     - 0
     - -10.6
     - 0.10 / 1.30; global route 2,944
     - not run
     -
   * - :doc:`lane_cts_1`
     - cpe_lane
     - clock tree
     - -51.9 (core_clk)
     - -13,161
     - -0.5
     -
     - not run
     -
   * - :doc:`top_place_3`
     - cpe_top
     - place
     - +1.3
     - 0
     - -12.2
     - 0.10 / 1.08
     - not run
     - 8,438
   * - :doc:`lane_route_2`
     - cpe_lane
     - global route, outline test
     - +68.1
     - 0
     - -8.9
     - 0.10 / 1.29; global route 0
     - not run
     - 
   * - :doc:`top_stitch_1`
     - cpe_top
     - scan stitching
     - -2.6
     - -4.1
     - -10.6
     -
     - not run
     - 8,449
   * - :doc:`lane_cts_2`
     - cpe_lane
     - clock tree
     - +27.6 (core_clk)
     - 
     - -4.6
     - 
     - not run
     - 
   * - :doc:`lane_cts_3`
     - cpe_lane
     - clock tree
     - +7.3 (core_clk)
     - 
     - +1.6
     - 
     - not run
     - 4,836
   * - :doc:`lane_cts_3` (078d702)
     - cpe_lane
     - global route, detailed route
     - +25.0 (core_clk, global route)
     - 
     - +4.6
     - 0
     - 0
     - 4,916
   * - :doc:`line_rate_2` (b3ea12d)
     - cpe_lane
     - global route, failed
     - 
     - 
     - 
     - 9,936
     - not run
     - 
   * - :doc:`line_rate_3` (6dde6d8)
     - cpe_lane
     - global route, 8-word output buffer
     - +19.6 (core_clk)
     - 
     - +5.0
     - 0 (224 with 16 words)
     - not run
     - 4,093 at synthesis
   * - :doc:`top_place_6`
     - cpe_top
     - global route after the tree, 248 x 607 um
     - 
     - 
     - 
     - 1.09; 0 (74 at 243 x 621 um)
     - not run
     - 8,387
   * - :doc:`lane_route_6` (6dde6d8)
     - cpe_lane
     - global route, detailed route; ECO reroute not converged
     - +19.6 (core_clk, global route)
     - 
     - +5.0
     - 0
     - 0 after detailed route; 112 in the ECO's reroute
     - 5,047
   * - :doc:`lane_route_3`
     - cpe_lane
     - global route, frozen RTL
     - -344.1
     - -20,126
     - -244.4
     - 0.10 / 1.25; global route 139
     - not run
     - 4,970
   * - :doc:`lane_route_4`
     - cpe_lane
     - global route
     - -189.0
     - -5,672
     - -312.5
     - 0.10 / 1.27; global route 0
     - not run
     - 4,956
   * - :doc:`top_place_4`
     - cpe_top
     - place
     - +2.4
     - 0
     - -11.5
     - 0.10 / 1.16
     - not run
     - 8,587
   * - :doc:`top_cts_1`
     - cpe_top
     - clock tree
     - -85.1
     - -2,796
     - -79.4
     -
     - not run
     - 10,100
   * - :doc:`top_route_1`
     - cpe_top
     - global route
     -
     -
     -
     - global route 695
     - not run
     - 10,100
   * - :doc:`top_place_5`
     - cpe_top
     - place, wider band
     - +45.8
     - 0
     - -53.9
     - 0.10 / 1.14; global route 0
     - not run
     - 8,591
   * - :doc:`top_cts_2`
     - cpe_top
     - clock tree
     - -101.7
     - -2,017
     - -165.5
     -
     - not run
     - 10,048
   * - :doc:`top_cts_3` (e0675dd)
     - cpe_top
     - clock tree
     - -28.1 (core_clk)
     - -146
     - +3.4
     -
     - not run
     - 9,811
   * - :doc:`top_route_2`
     - cpe_top
     - global route
     - -102.1
     - -204
     - -88.4
     - global route 0
     - not run
     - 10,221
   * - :doc:`lane_route_5`
     - cpe_lane
     - global route
     - +142.7
     - 0
     - -26.3
     - global route 6, none after repair
     - not run
     -
   * - :doc:`lane_signoff_1`
     - cpe_lane
     - sign-off
     - -6.4
     - -12.6
     - +0.98
     -
     - passed
     - 4,896
   * - :doc:`lane_signoff_2`
     - cpe_lane
     - ECO, sign-off
     - +11.3
     - 0
     - +0.7
     -
     - passed
     - 4,901
   * - :doc:`top_route_3`
     - cpe_top
     - tree, route, ECO
     - -77.5 after the tree
     - 
     - -9.9 after the tree
     - global route 0; detailed route 0 violations
     - not run
     - 
   * - :doc:`top_signoff_1`
     - cpe_top
     - sign-off
     - -83.9
     - -83.9
     - -38.3 (FF)
     -
     - 162 opens; DRC not ended
     - 
   * - :doc:`top_route_4`
     - cpe_top
     - tree, route, ECO
     - -69.2 after the ECO (flow's own timing)
     - 
     - -70.4 after the ECO (flow's own timing)
     - global route 0; detailed route 0 violations after 9 passes
     - not run
     - 10,123 after the global route
   * - :doc:`top_signoff_2`
     - cpe_top
     - sign-off
     - -69.2
     - -69.2
     - -41.8 (shift, SS)
     -
     - passed (328 of 1,638 windows); no open, no short
     - 9,927
   * - :doc:`top_size_1`
     - cpe_top
     - synthesis
     -
     -
     -
     -
     - not run
     - 6,757 (7,029 before)
   * - :doc:`top_size_2`
     - cpe_top
     - synthesis
     -
     -
     -
     -
     - not run
     - 6,875 (6,985 before)
   * - :doc:`place_checks_1`
     - both
     - place checks
     -
     -
     -
     -
     -
     -
   * - :doc:`check_floorplan_1`
     - cpe_lane
     - floorplan check
     -
     -
     -
     -
     -
     -
   * - :doc:`rtl_check_1`
     - cpe_top
     - synthesis, rtl check
     -
     -
     -
     -
     -
     -
   * - :doc:`lane_signoff_3`
     - cpe_lane
     - ECO, sign-off
     - -36.6
     - -104.6
     - -72.0
     - 11 (ECO's global route)
     - passed
     - 5,010
   * - :doc:`top_route_5`
     - cpe_top
     - place, tree, global route
     - +7.7 (placement)
     - 0
     - -299.3 (global route)
     - 0.10 / 1.09; global route 0
     - not run
     - 9,660 (tree)
   * - :doc:`lane_signoff_4`
     - cpe_lane
     - route, ECO (failed)
     - not timed
     - not timed
     - not timed
     - global route 0; ECO 0 congested g-cells
     - route 0; ECO 2
     - not measured
   * - :doc:`top_route_6`
     - cpe_top
     - place, tree, global route
     - +2.1 (placement)
     - 0
     - +3.3 (global route repair)
     - global route 0
     - not run
     - 9,824 (tree)
   * - :doc:`lane_signoff_5`
     - cpe_lane
     - ECO, sign-off
     - +6.0
     - 0
     - -288.0 (func, scan chain heads)
     - ECO 0 congested g-cells
     - passed
     - 5,070
   * - :doc:`top_signoff_3`
     - cpe_top
     - route, ECO, sign-off (lane views of lane_signoff_3)
     - -3.7
     - -4.7
     - -460.3 (func, scan chain heads)
     - route 0 violations after 8 rounds
     - passed; 442 opens
     - 9,842
   * - :doc:`lane_signoff_6`
     - cpe_lane
     - every stage, sign-off
     - +7.1
     - 0
     - -5.2 (shift, functional ports; func +2.3)
     - ECO 0 congested g-cells
     - passed
     - 5,074
   * - :doc:`top_route_7`
     - cpe_top
     - every stage to GDS, no sign-off; trial of the ECO's lost wires
     - not judged
     - not judged
     - -12.2 (ECO's own timing)
     - route 0 violations after 6 rounds
     - routing check passed on the trial
     - 10,009 (global route)
   * - :doc:`lane_route_7`
     - cpe_lane
     - every stage to the ECO's route, stalled; RTL of 2e0dd18
     - not judged
     - not judged
     - -2.5 (ECO's own timing, before its hold repair)
     - ECO route 7 markers, continued by hand, unfinished
     - not run
     - not judged
   * - :doc:`top_route_8`
     - cpe_top
     - to detailed route, stopped; tree-stage lane views
     - not judged
     - not judged
     - -100.8 (global route, func state)
     - global route 0; detailed route stopped at 14,932
     - not run
     - not judged
   * - :doc:`lane_route_8`
     - cpe_lane
     - ECO again (hold swaps first, 5 ps margin, access stops handed on); failed
     - not judged
     - not judged
     - -2.5 (ECO's own timing, before its hold repair)
     - ECO route 34 markers after the last step's 4 attempts (5 after the third)
     - not run
     - not judged
   * - :doc:`lane_signoff_7`
     - cpe_lane
     - ECO with 1 ps and 5% margins, final, views, sign-off
     - +4.0
     - 0
     - -0.3 (FF, 1 endpoint, func and shift)
     - ECO 0 congested g-cells; ECO route 0 markers after its last step's first attempt
     - passed
     - 5,109
   * - :doc:`top_route_9`
     - cpe_top
     - tree stage mended twice, then to global route; lane views of lane_signoff_7
     - +0.2 (global route, stage's estimate)
     - not judged
     - -56.5 (global route, func state)
     - global route 0
     - not run
     - 10,297 (global route)
   * - :doc:`lane_signoff_8`
     - cpe_lane
     - ECO with two edits by name, final, views, sign-off; failed, taken back
     - +7.1
     - 0
     - -10.5 (FF, 13 endpoints, func and shift)
     - ECO 0 congested g-cells; ECO route 0 markers after its last step's third attempt; 1 net without a wire
     - passed
     - not read

The routed lane's picture is ``cpe_lane_layout.png`` (``lane_signoff_7``), drawn from its GDS by ``make -f flow/flow.mk LEVEL=cpe_lane layout-image`` (``scripts/layout_image.py``); the memories have an abstract only and show empty.
The routed top's picture is ``cpe_top_layout.png`` (``top_route_7``, the rebuild on the lane GDS of ``lane_signoff_6``), drawn the same way at 800 pixels wide.
Placement pictures: ``cpe_lane_place.png`` (``lane_route_3``, 196 x 70 um) and ``cpe_top_place.png``, drawn by ``make -f flow/flow.mk LEVEL=... image`` from the placed database (``scripts/placement_image.tcl`` and ``scripts/placement_image.py``).

Records of runs that have no flow stage: :doc:`line_rate_1` (lost cycles by cause in the bench's workload run) and :doc:`line_rate_2` (the read-back beside compression), and :doc:`handoff_1` (the hand-off scripts tried on placed data).
The lane after its clock tree, ``cpe_lane_cts.png`` (:doc:`lane_route_6`, RTL of ``6dde6d8``), shows the clock buffers, gates and muxes in green among the cells (``make -f flow/flow.mk LEVEL=cpe_lane cts-image``).
The top after its tree, ``cpe_top_cts.png`` (:doc:`top_route_9`, RTL of ``ebe82e3``), is drawn the same way (``make -f flow/flow.mk LEVEL=cpe_top cts-image``).
The top's global route of :doc:`top_route_6` is ``cpe_top_route.png`` (``make -f flow/flow.mk LEVEL=cpe_top route-image``), congested g-cells in red, of which it has none.
