=================================================================
top_route_6: the top's global route with its shift paths referenced
=================================================================

This run takes the top of commit ``9d23e0b`` from floorplan through placement, its tree and global routing, with ``make -f flow/flow.mk LEVEL=cpe_top THREADS=7 global_route`` in a clone of its own; synthesis is that of :doc:`top_route_5` (same RTL and synthesis script, so make kept it).
The lane views are those of the lane's run of record, :doc:`lane_signoff_3`, copied into the clone's build folder.
Against :doc:`top_route_5` the flow differs in two places: the flow's shift paths now reference the scan ports to scan_clk's mean arrival, as the shift SDC does (``08e77d1``), and repair at global route keeps slew and capacitance 30% and 20% under their limits (``9d23e0b``).
The figures are estimates: every wire is estimated before routing, and the memories have typical views only.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - :doc:`top_route_5`
     - this run
   * - cells after placement / tree / global route
     - 57,764 / 68,910 / 72,306
     - 57,765 / 71,228 / 73,096
   * - utilization after the tree (lanes as macros)
     - 85.5%
     - 85.6%
   * - hold repair in the tree stage
     - 4,332 endpoints, worst -861.4 ps at ``read_data[129]/SI``, 7,776 buffers
     - 4,675 endpoints, worst -315.1 ps at ``u_read_return.credits[27]/SI``, 10,090 buffers, to +5.0 ps
   * - hold repair at global route
     - 3,440 endpoints, -342.7 to -299.3 ps, 80 minutes on 3 threads, not ended
     - 1,370 endpoints, -47.4 to +3.3 ps with 7 buffers
   * - global route after repair
     - no congested g-cell
     - no congested g-cell; 410 buffers on 292 nets for 309 slew and 2 capacitance misses under the margins
   * - stage times (tree, global route)
     - 25 minutes on 3 threads, over 80 minutes
     - 28 and 28 minutes on 7 threads

The tree put the eight lane pins on a trunk of 12 buffers and measured the lane's registers 277.4 to 379.5 ps after its pin at SS (mean 334.0) from the lane database, as in :doc:`top_route_5`; 613 delay buffers of 23.2 ps balance the gate groups.
Hold repair at global route stopped with RSZ-0064 (not every check within its 5 ps margin), at +3.3 ps.
The worst register-to-register setup path after global route is -28.5 ps, ``u_write_staging.cz_valid_q[2]`` to ``lane_cz_credit[7]``; the flow's own summary lines (-294.5 ps setup, -427.8 ps hold) include the transmit pins with both corners loaded, which the flow judges one corner at a time.

The scan inputs no longer lead the hold list: the chain heads that :doc:`top_route_5` found up to 861 ps short were timed against the ideal scan_clk source, which shift mode does not do.
The tree stage still adds 10,090 hold buffers, from 4,675 endpoints. Whether the root gates' subtrees are again fed through repair buffers on the clock mux's net, the cause found in :doc:`top_route_5`, was not checked in this run, and the tree script is unchanged.

Detailed route
==============

``make ... route`` was started on 7 threads beside the lane's ECO and met 30,323 violations after its first round, 49 minutes in.
It could not end before the session's stop, so it was stopped there; the top has no detailed route on this RTL.
