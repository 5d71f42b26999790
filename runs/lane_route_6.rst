==============================================================
lane_route_6: the lane with the 8-word buffer, through routing
==============================================================

This is the lane's run of record on the RTL of ``6dde6d8``, the first with the read-back beside compression, the 8-word output buffer (:doc:`line_rate_3`), the gate enables from flops and the new transmit stage, and the clock tree of :doc:`lane_cts_3`.
It was started as ``make signoff-cpe_lane THREADS=5`` from a clean lane build, so every stage is the flow's own.
The lane's RTL has not changed since, so the run stands for the later commits too.

The lane places at 53.8% in its 196 x 70 um outline, routes globally with no overflow and routes in detail with no violation in 42 minutes.
Its ECO then mended 104 slew and capacitance nets (51 nets split, 51 drivers sized up, 637 cells changed) and, as ``flow/eco.tcl`` does after any cell change, routed every net again.
That reroute did not converge in the session: it fell to 155 violations by its 16th round and then stood at 112 to 117 (spacing and shorts on M2 to M4) from round 19 to round 24, each round taking about 10 minutes, 2 h 45 min after the ECO began.
So the lane has no final database, views or sign-off verdict yet, and the top could not be built on it.

Figures
=======

Setup is at SS and hold over SS and FF.
The flow's summary lines after the tree and the global route include the transmit pins, whose generated clock mixes the corners, so core_clk is read from the timing report and the transmit pins from ``make -f flow/flow.mk LEVEL=cpe_lane transmit``, one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Placement
     - Clock tree
     - Global route
   * - cells
     - 36,419
     - 39,337
     - 40,239
   * - cell area (um2)
     - 4,633
     - 4,958
     - 5,047
   * - utilization
     - 53.8%
     - 56.3%
     - 57.0%
   * - core_clk setup / hold (ps)
     - +60.5 / -8.0 (ideal clocks)
     - 
     - +19.6 / +5.0
   * - overflow
     - 0.10 / 1.27 (placer)
     - 
     - 0

Synthesis gave 4,102 um2 of cells.
The tree reaches the core_clk pins 279.4 to 381.4 ps after the lane's pin at SS (mean 336.0) and 174.8 to 233.0 ps at FF (``make -f flow/flow.mk LEVEL=cpe_lane clock-groups``), a spread of 102.0 ps at SS against the plan's 60 ps.
The transmit window after the tree has +34.1 ps of setup and +31.2 ps of hold at SS and +79.3 and +100.1 ps at FF, with a data spread of 20.9 ps at SS and 9.7 ps at FF.
The detailed route used 13.5 GB at its peak on 5 threads.
The placement after the tree is drawn in ``runs/cpe_lane_cts.png`` (``make -f flow/flow.mk LEVEL=cpe_lane cts-image``), clock cells in green.

Not done
========

The ECO's reroute was left running at the end of the session, so fill, extraction, GDS, the views and the sign-off run are still to come, and no timing after routing is given here.
The ECO clears every wire and routes the whole lane again whenever a cell changes, which took 2 hours 3 minutes in :doc:`lane_signoff_2`, with rounds stuck at a few violations before it reached none, and had not converged here; an incremental route of the changed nets, with the wires of the others kept, is the faster form and is not written.
