=======================================================
lane_place_2: the lane's CI path, and a global route
=======================================================

The CI target (``make -f flow/flow.mk ci``: synthesis through placement and the floorplan check) ran from an empty build on 4 threads, with another OpenROAD run beside it, on the RTL as of commit ``793ac8a``.
It took 629 s, inside the 15 minutes aimed at, and every check passed::

    setup_wns_ps 54.8
    setup_tns_ps 0.0
    hold_wns_ps -9.3
    cells 37790
    utilization_pct 55.4
    check_floorplan cpe_lane: 7 passed, 0 failed

Because the placer again reported a congestion estimate of 1.33 that it could not lower, the placed database was global-routed once outside the flow (the platform's 25% layer adjustment, M2 to M5):

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 60.3%
     - 2,189
   * - M3
     - 62.9%
     - 221
   * - M4
     - 33.7%
     - 939
   * - M5
     - 17.4%
     - 91
   * - total
     - 45.2%
     - 3,440

The overflow sits on the lower layers while M4 and M5 are barely used, so the lane's routing will need layer adjustments that move wires up, and possibly a lower placement density near the memory pins; the route took 24 minutes.
A second trial on the same database, with adjustments of 0.5, 0.3, 0.15 and 0.15 on M2 to M5, left more congested g-cells (2,797 against 2,064 in the congestion report), nearly all horizontal and in the compressor's compare logic above the history memories.
Below M5 only M2 and M4 run horizontally, and the matcher's four 64-bit history reads and their compare lanes run along the lane, so the fix is more likely in the floorplan (pair order, gap width, density over the compare logic) than in the router's settings.
This is left to the routing stage.

The same global route showed that ``scan_en`` reached its 5,480 scan flops unbuffered: the func SDC holds it by case analysis, and ``buffer_ports`` and ``repair_design`` pass over held nets.
``flow/place.tcl`` now releases ``test_mode`` and ``scan_en`` while ports and nets are buffered and holds them again for timing.
That change has not yet been through a full lane run.
