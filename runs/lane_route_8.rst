======================================================================
lane_route_8: the ECO with fewer hold buffers, and the memories' corners
======================================================================

This run redoes the lane's ECO stage on the routed database of :doc:`lane_route_7` (the RTL of ``2e0dd18``; ``5_2_route.odb`` is the route stage's output after the ECO's last step, run by hand, cleared its 2 markers) by ``make -f flow/flow.mk LEVEL=cpe_lane THREADS=8 eco``, with the flow of ``424eca2`` and the lane's ECO settings of ``f419a9d``.
The ECO stage of ``424eca2`` hands a stop of its route on a pin without an access point (DRT-1231) to its last step instead of failing, and takes threshold swaps before hold buffers in its func-state pass; ``flow/cpe_lane.eco.tcl`` of ``f419a9d`` repairs hold to 5 ps rather than 10.
The question was whether fewer hold buffers leave the band above the history memories routable.
They do not: the stage failed with 34 markers after the four attempts of its last step, and no final database, GDS, views or sign-off run of this RTL exists.

How the run went
================

* A first try of ``424eca2`` with the 10 ps margin: the swaps took 45 cells one flavour slower and left 5 endpoints under 0, so the buffer pass still ran and found 550 endpoints under the margin and added 518 buffers; 555 cells changed and the nets of 7,363 cells were to be routed again.
  It was stopped before its route, and the margin went to 5 ps.
* The run that stands: setup repair by 115 threshold swaps and 3 larger cells; slew by 30 net splits, 5 larger drivers and one buffer beside a driver, with no slew or capacitance miss left on its timing.
  The func-state hold swaps took 14 cells one flavour slower and left 5 endpoints under 0 (worst -2.5 ps at ``u_compressor.u_buffer.return_data[20]/SI``); the buffer pass found 106 endpoints under 5 ps and added 103 buffers (552 in :doc:`lane_route_7`).
  140 cells changed, the nets of 2,112 cells (3,814 nets) were routed again, and the incremental global route left no congested g-cell.
* The ECO's route met 18,335 and 3,171 violations in its first two passes and stopped in its third on the same pin as in :doc:`lane_route_7`, ``u_compressor.u_heads.table1_present[122]`` SI (DRT-1231).
  A trial of the stage on a copy at 7 threads stopped at the same pin after the same counts.
  The stage read the pin's cell from its log and went on to its last step.
* The last step (``flow/eco_route_fix.tcl``), 20 rounds an attempt:

  1. the nets within 4 um of the stop cell (451 nets, 67 passing by): 15 markers;
  2. 1,062 nets around those 15 (347 passing by): stopped on a pin without an access point, ``u_compressor.u_buffer.entry_data[136]`` SE;
  3. 1,716 nets around the 15 markers and both stop cells (501 passing by): 5 markers;
  4. 1,442 nets around those 5 (422 passing by): 34 markers, so the stage failed and wrote ``5_3_eco.failed.odb``.

  Each attempt took 45 to 60 minutes, most of it in rounds that stood at the same count.
* Two hand trials on copies of the third attempt's database, with the flow's scripts apart from one setting each, did no better: the last step with a reach of 4 um rather than 2 (2,880 nets) was stopped at 2,218 markers after its second round, and a route of only the 4 nets that the 5 markers name, with another seed and 30 rounds, ended at 5; their scripts were scratch copies and are not in the tree.

Where the markers are
=====================

In every attempt the markers that last lie at two corners: the top of the west edge of ``g_macro[1]`` (141.3, 25 to 29.1 um) and the top of the east edge of ``g_macro[2]`` (160.6, 28 to 29.1 um), the ends of the two memories' pin columns, where their read data leave and the nets of the band above come down to M2 to M4.
Of the ECO's 30 split buffers, 19 stand in the band x 130 to 170 um, y 22 to 42 um, 13 of them in the four rows from y 30.2 to 31.1 um, just above these memories' top edge at 29.1 um (``flow/eco.tcl`` puts a split buffer whose place falls on a memory 1 um above or below it, and the legaliser spreads them), and the third attempt's markers in its 13th round name two of their nets.
The route stage of :doc:`lane_route_7` ended likewise at the east edge of ``g_macro[3]``.

What it shows
=============

A smaller ECO is not enough while its split buffers and the band's wires meet the memories' pin columns at their corners.
The next run should keep ECO buffers off the rows beside those corners (a split buffer that falls on a memory placed towards the memory's middle, away from its pin edge, or a placement blockage there from the tree stage on), and should not take up more nets on each attempt than the markers need, since the fourth attempt ended worse than the third.
