=====================================================================
lane_signoff_8: edits by name in the lane's ECO, failed and taken back
=====================================================================

This run tried to mend the two misses that :doc:`lane_signoff_7` left, on the same routed database (``5_2_route.odb`` of :doc:`lane_route_7`, RTL of ``2e0dd18``).
It ran the flow of ``c959eb7`` in the main checkout: ``make -f flow/flow.mk LEVEL=cpe_lane THREADS=6 gds views``, which redid the ECO stage and the stages after it, then ``signoff run signoff/cpe_lane.toml -j 5 --record``.
It ended ``SIGNOFF FAIL``, so ``a70f981`` took the edits back, the lane's databases, GDS, views and sign-off folder of :doc:`lane_signoff_7` were copied back into the build folder from the clone that had made them, and the row that this run wrote to ``runs/signoff.csv`` was not kept.
The lane of record is still that of :doc:`lane_signoff_7`; the scripts of this run are those of ``c959eb7``.

The edits
=========

``flow/eco.tcl`` called a procedure ``eco_edits`` of the level's ECO settings ahead of its repairs, and ``flow/cpe_lane.eco.tcl`` defined it with two edits made in the database:

* a hold cell (``HB1xp67``) ahead of ``u_compressor.compare_bytes[10]/SI``, the chain link that sign-off found -0.3 ps short at FF and the ECO's own timing found met within its 1 ps margin;
* a clock buffer (``BUFx8``) at (24.8, 39.4) um, halfway along the wire from ``clkbuf_3_0_0_clknet_free_u_core_clock_mux_u_mux`` at (48.3, 52.9) um to the three pins at the lane's west edge that sign-off found over the 60 ps clock slew limit at TT (``u_link_tx.flit_valid/CLK``, ``launch_clock_buffer/A`` and ``forwarded_clock_buffer/A``, at x 1.2 to 1.6 um, 102.9 ps).

The ECO
=======

* Setup: 115 threshold swaps for the 25 endpoints under the 20 ps margin, then 18 cells resized for the one left.
* Slew: 11 nets over 304 ps, mended by 9 splits and 2 larger drivers, as in :doc:`lane_signoff_7`.
* Hold: 21 endpoints under 1 ps, 25 hold buffers.
* 41 cells changed, and the nets of 647 cells (1,205 nets) were routed again, with no congested g-cell.
* The route met 10,355 violations after round 0 and 50 after round 12.
* The last step met 2 (465 nets taken up, 196 passing by), then 1, an end-of-line keep-out on M3 at the top right corner of history memory ``g_macro[2]`` (160.58, 29.10) um, then 0 on its third attempt.
* On its own timing after the reroute the ECO read setup +8.8 ps and hold -10.5 ps, and made 1 threshold swap.
* The stage took 1 hour 54 minutes on 6 threads.

Sign-off
========

``SIGNOFF FAIL cpe_lane (not signed off): 23 passed; failed: routing, lvs, parasitics; open: slack, clocks``.
DRC, gate-level simulation (20 of 20), equivalence, the ``rtl`` check, mutants, crossings, power (49.1 mW) and IR (0.31%) passed.

* Routing, LVS and parasitics: the hold cell's output net ``eco_hold_compare_bytes_10_net`` has no wire.
  The cell and its net were made before the ECO puts the router in its incremental mode, so the router never took the new net, and the ECO's count of markers cannot see a net without a wire.
  The clock buffer's nets were routed.
* Hold: -10.5 ps at FF on 13 endpoints, -7.4 ps at TT on 9 and -0.9 ps at SS on 2, in func and in shift, worst ``u_link_tx.credit_out`` to ``u_compressor.u_heads.table0_present[7]/SI``, a scan chain link.
  The worst path's launch flop is clocked from ``clkbuf_leaf_7``, a leaf of the same net ``clknet_3_0_0`` whose 80 um west wire the new buffer took over, at 216.6 ps, against 274.6 ps at the capture flop, with two hold buffers between them.
  That the lighter net now clocks its leaves earlier is the likely cause; the same path was not timed on the database of :doc:`lane_signoff_7`, so the shift was not measured.
  The ECO repaired hold before its reroute, when the new nets had no extracted wires.
* Clock slew: the three west-edge pins are within the limit, but ``dz_last_q/CLK`` reads 79.4 ps at TT, 2 of 5,275 pins over 60 ps.
* Setup: +7.1 ps at SS.

What it shows
=============

An edit by name belongs after the router's incremental mode has begun, and an edit to a clock net has to be timed on the wires that it makes before hold is repaired.
The lane's two misses stay open under their rows of ``tb/pending``.
