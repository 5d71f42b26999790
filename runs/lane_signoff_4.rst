=============================================================
lane_signoff_4: an ECO that keeps the routed wires
=============================================================

This run rebuilds the lane of RTL ``6dde6d8`` from its floorplan with ``make -f flow/flow.mk LEVEL=cpe_lane THREADS=8 gds views``, on the flow of ``9d23e0b`` with the ECO of the commit that adds this record.
The question was whether the ECO can mend the routed lane and route only what it changed, so that the wires its repairs were made for stay where they are.
The ECO stage ends with 2 routing violations and fails, so the lane has no new final database and no sign-off run; :doc:`lane_signoff_3` stays the lane's last sign-off run, and its figures stand in ``tb/pending``.

What the detailed route adds to the estimate
============================================

Before the run, the lane's route of :doc:`lane_signoff_3` (the database that its ECO started from) was timed twice in sessions of their own: on the global route's estimate of its ``5_1_global_route.odb`` and on the extracted wires of its ``5_2_route.odb``, both with the functional SDC and the slow and fast corners.
Per endpoint and per pin:

* Hold slack moved little. Of the 10,441 endpoints with less than 60 ps on the estimate, 1% lost more than 5.6 ps and the worst lost 13.9 ps (``u_compressor.u_matcher.compare_source[2]/D``); 2 endpoints missed hold on the wires and none on the estimate.
* Setup slack lost more than 54.7 ps at 1% of the endpoints under 100 ps and more than 26.0 ps at 5%, within the route's 30 ps margin at most of them.
* Slew moved most. Of the 158 pins over 320 ps on the wires, only 6 were over 320 ps on the estimate, 59 over 288 ps, 136 over 256 ps, and all 158 over 224 ps.

``flow/global_route.tcl`` therefore repairs slew 30% and capacitance 20% under their limits (``9d23e0b``).
The probe sessions are not part of the flow.

The stages up to the route
==========================

Floorplan to detailed route took 47 minutes on 8 threads.
The repair at global route found 327 slew and 6 capacitance misses under the new margins and added 503 buffers on 273 nets and resized 107 drivers; hold repair added 953 buffers for 640 endpoints, and the route after repair had no congested g-cell.
The detailed route reached no violation in 10 rounds (17,841 after the first), in 31 minutes.

On the extracted wires the ECO then found 26 nets over its 272 ps slew target, against 104 on the route of :doc:`lane_signoff_3`, and mended them with 17 splits and 9 larger drivers.
Threshold swaps took 51 cells faster for setup (42 endpoints under the 20 ps margin).
Hold first took threshold swaps (``flow/hold_swap.tcl``, 37 cells one flavour slower, after which 68 endpoints were still under 0 ps), then 208 hold buffers for 230 endpoints under the 5 ps margin.
234 cells were new, resized or moved, and every other cell stayed locked in place.

The ECO's route
===============

The extraction now runs in a session of its own (``flow/eco_extract.tcl``), and the ECO reads its SPEF, so the wires in the ECO's session stay as the router left them.
Three reroutes were tried in this run, each from the same ECO:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reroute
     - Result
   * - the 479 nets of the 234 changed cells
     - the router stopped in its first round: ``u_compressor.compare_bytes[130]/SE``, an unchanged scan flop, had no access point (DRT-1231); its SE net is driven by a BUFx24 4 sites away, whose input net was split
   * - the same, with the place stage's padding of one site on the new and resized cells
     - the same stop at the same pin
   * - also the nets of every cell within 2 um of a changed cell in its row and the rows above and below, their clock nets aside (5,879 nets of 3,670 cells)
     - 17,038, 2,332, 1,606, 301, 131, 98 and 60 violations after rounds 0 to 6, 8 after round 9, 3 after round 15, and 2 to 4 from then to round 54, where the router ended, 42 minutes on 8 threads

The last two markers are one metal spacing and one end-of-line spacing on M4 between ``net5974`` and the history memory ``u_compressor.u_history.g_macro[1].u_words.u_macro`` at (141.35, 25.97) um, the memory's top edge.
The ECO stage fails on them, as it must, and writes ``5_3_eco.failed.odb``.

A trial on the route of :doc:`lane_signoff_3`, with that run's ECO cells (51 splits, 148 hold buffers) and only their nets rerouted, wrote the router's markers each round: 1,330 of the first round's 1,707 lay in the band above the history memories, x 130 to 170 um and y 25 to 40 um, where 28 of the split buffers stand, 15 of them on the memories' top edge.
It met 7,582, 1,707, 1,352, 848 and 688 violations after rounds 0 to 4, the same as the trial of :doc:`lane_signoff_3`, and was stopped.
With fewer splits, hold swaps ahead of hold buffers and the neighbours' nets free, the route now ends 2 markers short, against about 420 after 8 rounds before.

What is open
============

The lane is not signed off; its open rows in ``tb/pending`` are those of :doc:`lane_signoff_3`.
The ECO needs a last step for a route that ends a few markers short: the nets named in the markers, and the neighbours of their pins, routed again, for example from their global guides, as a scripted part of the ECO stage.
The stage has not been run with such a step.
A hand trial on ``5_3_eco.failed.odb``, in a session of its own, removed the wires of ``net5974`` alone and ran the detailed router again; it stopped at once with DRT-1231 on the same SE pin of ``u_compressor.compare_bytes[130]``, which the ECO's third reroute had routed.
In the hand trial the pin's net (``net4129``, driven by the BUFx24) kept its wires; which nets at that flop the three reroutes had freed was not recorded, and only the third, which freed the most, passed the pin. The last step should therefore free the nets of the cells beside the markers too. Why that pin has no access point, 4 sites from the BUFx24, was not found.
