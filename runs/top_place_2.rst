==================================================================
top_place_2: the top on its full RTL, and the forwarded clocks
==================================================================

With the allocator's RTL in place, the top synthesised to about 75,000 cells and 9,600 um2.
The first placement stopped on 251 AXI outputs that the RTL ties to constants, which the check now passes over (:doc:`place_checks_1`).
The next one passed every check of the stage.
Its worst setup slack was -111.9 ps, all of it on the transmit pins of lanes 1 to 7::

    Startpoint: u_lane_1 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: tx_data[31] (output port clocked by tx_fwd_clk_1)
     625.00  625.00   clock tx_fwd_clk_1 (rise edge)
       0.00  625.00   clock network delay (ideal)
     -96.40   slack (VIOLATED)

Lane 0's pins had 256.8 ps of forwarded clock latency and the other lanes none.
``set_forwarded_clock_latency`` set each clock's latency as soon as it had measured it, and the new latency dropped the arrivals that the next clock was measured from.
It now measures all eight before setting any; on the same database the transmit pins then met and the worst slack was -23.4 ps, from ``u_allocator.depth[4][18]`` to ``sf_address[18]``.

The run after the fix, on the RTL as of ``9f735a0`` (67,114 cells and 8,541 um2 from synthesis), took 2,142 s on 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - first run
     - after the fix
   * - setup WNS / TNS (SS)
     - -111.9 ps / -11,872 ps
     - +7.7 ps / 0
   * - hold WNS
     - -10.8 ps
     - -10.5 ps
   * - cells after repair
     - 86,899
     - 77,419
   * - utilization, lanes counted as macros
     - 83.8%
     - 82.9%
   * - placer density overflow / congestion estimate
     - 0.10 / 1.10
     - 0.10 / 1.09

The worst path is now inside the tracker, from ``u_tracker.u_complete.scan[0]`` to ``discard_ok`` (+7.7 ps).
The floorplan check first failed its scan item on the top: ``scan_en`` comes from the south edge through more repeaters than the 32 the trace allowed.
The trace now follows up to 1,000, and the check passes all seven items.

The top is timed against the lanes' placement views (:doc:`top_place_1`), so paths inside the lanes and their clock insertion are not in these figures.
No global route was tried on the top.
