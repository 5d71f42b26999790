=====================================================================
lane_route_7: the lane of the mended RTL, and an ECO route that stalls
=====================================================================

The RTL of ``2e0dd18`` changes the lane (the command parser and the lane's output registers hold an EVICT's fourth allocation request until its last data flit has been judged, and a header's second flit waits for ``lane_enable``), so the lane was rebuilt from synthesis by ``make -f flow/flow.mk LEVEL=cpe_lane THREADS=8 gds views`` with the flow of ``f4eca10``, whose ``flow/common.tcl`` gives the functional ports scan_clk's delays while the shift paths are open (``acbe474``).
The RTL of ``700ef17`` changes only the top; a synthesis of the lane on it gave the same netlist, byte for byte, so the lane's stages were not redone for it.
The run did not reach its final database, and there is no sign-off run of it.

How the run went
================

* Synthesis to the tree stage took about 8 minutes and global route another 15.
  The tree stage's func-state hold pass found 978 endpoints and added 1,684 buffers, and its pass with the shift paths open found 64 and added 79.
  The global-route stage's func-state pass found 540 endpoints and added 999 buffers, its shift pass 11 and 38; no overflow, 40,958 cells.
* Detailed route: 20,023 violations after its first pass and 2 at its end, both a short on M4 between ``net6178`` and the edge of the history memory ``g_macro[3]`` (VSS) at (188.8, 18.1) um, so ``flow/route.tcl`` stopped and wrote ``5_2_route.failed.odb``.
  The ECO's last step, ``flow/eco_route_fix.tcl``, was run by hand on that database (its nets near the two markers taken up and routed again): 0 violations in 10 minutes, and its output stands as ``5_2_route.odb``.
* ECO: 30 nets split, 5 drivers resized and one buffered for slew, no slew or capacitance miss left on its own timing; the hold pass found 605 endpoints under the lane's 10 ps margin, worst -2.5 ps at ``u_compressor.u_buffer.return_data[20]/SI``, and added 552 buffers (2 in :doc:`lane_signoff_6`, where the shift paths gave the functional ports no scan_clk delays).
  589 cells changed, 11,961 nets of 7,797 cells were routed again, and the incremental global route left no congested g-cell.
* The ECO's detailed route met 26,399 violations after its first pass and 4,168 after its first round, and then stopped in its second round on a pin without an access point (DRT-1231, ``u_compressor.u_heads.table1_present[122]`` SI pin); the stage wrote ``5_3_eco.failed.odb`` and failed.
  That database holds no wire for the 12,222 nets that the ECO had taken up.
* Continued by hand on it: a session took up the nets of the cells within 4 um of that flop as well (390 nets) and routed for 12 rounds with the ECO's settings, from 26,333 violations to 92, without the access stop.
  Then the ECO's last step ran by hand as the stage runs it: its first attempt took up 1,220 nets around the 92 markers (411 of them passing by) and ended its 20 rounds at 7 (91 from round 10 to 12, then 19, 11, 8 and 7).
  Its second attempt took up 633 nets around those 7 (281 passing by) and was stopped in its third round at the end of the session, so the database that stands, ``5_3_eco_routed.odb``, is the first attempt's, with 7 markers: 5 at x 160 um, y 29 to 37 um, above the history memories, and 2 at the M4 short against the edge of ``g_macro[3]`` at (188.8, 18.0) um that the route stage had also ended on; the ECO's threshold swaps, fill, final, GDS and views were not run.
  The markers (shorts, spacing and end-of-line rules on M2 to M4) lie almost all in the band above the history memories, x 140 to 170 um and y 25 to 40 um, where :doc:`lane_signoff_6` had its 168 markers before the ECO locked the placed cells.

What it shows
=============

With the functional ports timed against scan_clk in shift, the ECO's hold repair to 10 ps places hundreds of buffers rather than a handful, and the band above the history memories, already the lane's most crowded, takes the ECO's own rounds and two more passes of its last step to come near a clean route.
The next try should leave that band fewer cells: a lower hold margin for the ECO (the worst endpoint was -2.5 ps), more hold repair before routing, or a placement blockage over the band's densest strip in the tree and global-route stages.
The access stop in the ECO's first route should be handled by the stage as its last step already handles one, by taking up the neighbours' nets and routing again.
