==================================================================
lane_signoff_7: a smaller ECO closes the lane's route
==================================================================

This record covers two runs of the lane's ECO stage on the routed database of :doc:`lane_route_8` (RTL of ``2e0dd18``, which the lane has not changed since; ``5_2_route.odb`` as in that record), and the sign-off of the second.

* The first ran ``make -f flow/flow.mk LEVEL=cpe_lane THREADS=8 eco`` with the ECO of :doc:`lane_route_8` and a last step that starts each attempt from its best route so far and passes the attempt's number to the router as its seed.
* The second ran the flow of ``1b8f780``, which adds to that the lane's smaller margins (hold to 1 ps rather than 5, slew to 5% under the limit rather than 15%), by ``make -f flow/flow.mk LEVEL=cpe_lane THREADS=6 eco``, then ``... gds views`` and ``signoff run signoff/cpe_lane.toml -j 6 --record``.
  It ran in a clone of the repository at that commit, with the lane's databases up to ``5_2_route.odb`` and their checksum lists copied in, so that make redid the ECO stage and nothing before it.
  Its databases, GDS and views were then copied into the main build folder, where make at ``1b8f780`` found every lane stage up to date.
  After ``d74bc10`` changed the ECO's last step (no seed per attempt, and an end at an attempt no better than the best), make in the main checkout ran the ECO stage again on 6 threads: its ``5_3_eco.odb`` is byte for byte that of this run, so fill, final, GDS and views stood.

The question was why the ECO's route did not close, and whether a smaller ECO closes it.
It does: the lane of the current RTL ends ``SIGNOFF OPEN cpe_lane`` with 25 checks passing and two open, hold (-0.3 ps on one endpoint) and clock slew (3 pins).

The ECO as before
=================

The first run repeated :doc:`lane_route_8` step for step: 140 cells changed, the nets of 2,112 cells rerouted, the route stopped on ``u_compressor.u_heads.table1_present[122]`` SI (DRT-1231), and the last step's attempts met 15 markers, a stop on ``u_compressor.u_buffer.entry_data[136]`` SE, 5, and 34 from the route of 5.
The third and fourth attempts ran with seeds 3 and 4 and met exactly the counts that seed 1 met in :doc:`lane_route_8`, so the seed did not change these routes.
Two hand trials of the last step on a copy of the first attempt's database (15 markers), with a scratch copy of ``flow/eco_route_fix.tcl`` that left out the nets passing by, did no better: the first stopped in round 0 on ``u_compressor.u_buffer.entry_data[136]`` SE (DRT-1231), and the second, with that cell's neighbours' nets too (831 nets), seed 4 and 30 rounds, stood at 86 markers after round 12 and was stopped.
The stage's process was then killed by the kernel's out-of-memory handler (13.8 GB resident) while the second run's router ran beside it, so it ended without its failure message; its last route would have failed at 5 markers.

Each of its attempts routed 450 to 1,700 nets for 20 rounds, from 13,000 to 19,000 violations after round 0, and the markers that lasted lay at the pin edges of history memories ``g_macro[1]`` (x 141.3 um) and ``g_macro[2]`` (x 160.6 um), next to their top corners at y 29.1 um.
The nets there join the logic in the gaps west of ``g_macro[1]`` and east of ``g_macro[2]``; they cannot cross the memories on M2 to M4, so they climb along the pin edges to the band above and turn at the corners.
The route stage itself had stopped at 2 markers at ``g_macro[3]``'s edge (:doc:`lane_route_7`), while its own last step, taking up 90 nets, closed in 20 rounds.
So the size of the reroute decides whether the route closes.

The smaller ECO
===============

With the lane's margins at 1 ps and 5%:

* Setup: threshold swaps on the 25 endpoints under the 20 ps margin.
* Slew: 11 nets over 304 ps, mended by 9 splits and 2 larger drivers (30 splits and 5 drivers at 272 ps).
* Hold: threshold swaps on 4 cells left 5 endpoints short, and 11 hold buffers for the endpoints under 1 ps (103 buffers at 5 ps).
* 25 cells changed and the nets of 444 cells (888 nets) were routed again, with no congested g-cell.
* The route met 9,011, 1,553, 1,119, 506, 285, 167, 127, 68, 64, 64, 57, 57 and 12 violations, without a pin-access stop.
* The last step's first attempt took up 349 nets (188 passing by) and met 0 after 14 rounds.
* The ECO's own timing of the rerouted lane read setup +4.0 ps and hold -0.3 ps, and the threshold swaps after the reroute found none to make.

The stage took about 70 minutes on 6 threads; fill, final, GDS and the six views took 4 minutes.

Sign-off
========

``SIGNOFF OPEN cpe_lane (not signed off): 25 passed; open: slack, clocks``.
DRC, LVS, routing, equivalence, the ``rtl`` check, gate-level simulation (20 of 20), mutants, coverage, crossings, power and IR pass.

What is left, each under its row of ``tb/pending``:

* Hold: -0.3 ps at FF on one endpoint, in func and in shift: ``u_compressor.compare_bytes[23]`` to ``u_compressor.compare_bytes[10]/SI``, a scan chain link.
  The shift hold of 40 functional-port endpoints in :doc:`lane_signoff_6` is gone, since this lane was built with the flow that gives those ports scan_clk's delays in shift.
* Clock slew: 102.9 ps at TT at ``u_link_tx.flit_valid/CLK``, 3 of 5,275 clock pins over 60 ps in both modes (81.7 ps on 7 pins in :doc:`lane_signoff_6`); its net in this run was not traced.

Figures
=======

From the run of record (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup slack at SS
     - +4.0 ps
   * - hold slack
     - -0.3 ps (FF, one endpoint)
   * - cells at synthesis
     - 33,655
   * - cell area
     - 5,109.4 um2 in a 13,720 um2 outline (core 13,134 um2)
   * - wire length
     - 290,114 um
   * - power
     - 49.1 mW (estimate: the memories' power is what their views state)
   * - line rate, bench
     - 1,821 bytes per 1,000 cycles (goal 2,000, ``tb/pending``)

What is open
============

The one hold endpoint and the clock slew should be mended by an ECO on this routed database, as a stage of the flow, with a reroute as small as this one's.
The route stage still ends at 2 markers before its database stands, as in :doc:`lane_route_7`: its own last step ran by hand then, and the stage should run it itself.
The corners of the history memories' pin edges stay the lane's tightest routing; a blockage beside them, or a plan in which the buses between the two history gaps need not climb around the inner memories, would give the router room.
The top has not been laid out on this lane.
