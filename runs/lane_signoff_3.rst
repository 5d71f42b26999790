=====================================================
lane_signoff_3: the lane of 6dde6d8 with a locked ECO
=====================================================

This run takes the detailed route of :doc:`lane_route_6` (RTL of ``6dde6d8``) through the ECO of ``d03afd6`` (later commits change only its comments), fill, extraction, GDS, the six timing views and two sign-off runs.
The earlier ECO had not converged in its reroute, so the question was how to put its cells in and still route the lane in one stage.
The lane now has a final database and views, and ``signoff run signoff/cpe_lane.toml -j 8 --record`` ends ``SIGNOFF OPEN cpe_lane``: 25 checks pass, and slack, clocks and electrical fail under rows of ``tb/pending``.

What the ECO changes
====================

On the extracted wires of the first route the ECO found 104 nets over 272 ps of slew or 90% of their capacitance limit and mended them with 51 splits, 51 larger drivers and one buffer beside its driver.
It swapped thresholds on 112 cells for setup and added 148 hold buffers for 130 endpoints; 245 cells were new, resized or moved.
Every other cell is now locked while the new and resized ones are legalized, so none moved more than 11 um and no old cell moved at all (637 cells had moved in :doc:`lane_route_6`).

Four ways to route the changed lane were tried, all from that same set of 245 cells:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reroute
     - Result
   * - changed nets only, other wires kept
     - 1,536,009 violations after the first pass and the router's memory at 16 GB, in the session whose extraction had stripped the router's patches from the wires; stopped
   * - every wire removed, first route's guides kept
     - 16,912, 4,659, 1,026, 454 and 194 violations after rounds 0, 1, 3, 6 and 14, about 4 minutes a round on 12 threads; stopped
   * - fresh global route (11 overflows), no repair
     - no violation after about 50 rounds (first round 16,546); 159 slew misses up to 884 ps on the extracted wires, against 140 up to 413 ps on the first route, and -121.6 ps of setup after threshold swaps
   * - fresh global route, then ``repair_design`` on its estimate
     - no violation after 20 rounds on 11 threads, about 20 minutes; this is the run of record

With the fresh route, ``repair_design`` found 34 slew and one capacitance miss on the global-route estimate and mended them with 57 buffers and 7 resized drivers.
The extracted wires then showed 77 slew misses, and threshold swaps on the new wires (288 cells) left 67.
The worst slew in the fresh route without repair is on ``_09732_``, an INVx2 whose five loads sit 24 um apart in two gaps of the history memory pairs; it carries 52 fF of wire.

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - :doc:`lane_signoff_2` (RTL ``dc0cb00``)
     - this run (RTL ``6dde6d8``)
   * - setup, func SS / TT / FF
     - +11.3 / +237.3 / +353.7 ps
     - -36.6 (4 endpoints) / +54.2 / +71.6 ps
   * - hold, func SS / TT / FF
     - +20.2 / +9.8 / +0.7 ps
     - +5.7 / -45.8 (8) / -72.0 (151) ps
   * - hold, shift FF
     - +0.7 ps
     - -72.0 ps (201 endpoints)
   * - slew over 320 ps, SS / TT / FF
     - 0 / 0 / 0
     - 31 / 23 / 59 (worst 554.1 ps at ``_38515_/B``)
   * - clock slew at TT
     - 48.0 ps
     - 266.9 ps at ``u_compressor.u_matcher.compare_source[1]/CLK``, 7 of 5,270 pins over 60 ps
   * - cell area
     - 4,901 um2
     - 5,010 um2 (57.2% of the core)
   * - power at TT, workload
     - 49.17 mW
     - 49.25 mW (estimate, memories from Liberty only)
   * - IR drop
     - 0.31%
     - 0.31%

The worst hold path runs from ``u_compressor.u_buffer.g_first[0].u_flit.stored_n[7]`` into the scan input of ``compare_source[1]``, the flop whose clock pin has the 266.9 ps slew.
The fresh route also routed the clock nets again, and one leaf net took a detour that the tree stage's routes did not have.
The ECO's hold buffers and setup swaps were chosen on the first route's wires, so both moved with the new route.

DRC, LVS, equivalence, the ``rtl`` check, gate simulation, crossings, IR, power, the bench (workload 1,819 and incompressible 955 bytes per 1,000 cycles), coverage (99.0% of lines, 99.2% of branches) and mutants (26 of 30, 18 of 20) pass.
The first sign-off run, without ``--record``, also failed ``record``, because the workload and area figures had moved since :doc:`lane_signoff_2`; the second run wrote them to ``runs/signoff.csv``.
The mutant step passed in both runs while the top's global route ran beside them.
The new layout picture is ``runs/cpe_lane_layout.png``.
On the final netlist, ``scripts/scan_shift.py`` shifts the lane's 4 chains (5,249 flops) without a wrong bit, and ``make four-state-netlist STAGE=final``, with the top's placed netlist of :doc:`top_route_5` above it, finds every control output known 160 cycles after reset.

An incremental route
====================

After the run, the changed nets alone were routed again from a session without extraction.
On the routed database of this run, a trial that gave 23 inverters a larger size and rerouted their 37 nets reached no violation in 7 rounds (311 after the first), about 6 minutes on 10 threads.
The lane's ECO with its extraction moved to a session of its own, so that its SPEF is read and the wires stay as routed, rerouted the 524 nets of its 245 cells and met 7,582, 1,707, 848, 494 and 423 violations after rounds 0, 1, 3, 5 and 8, about 2 minutes a round, and was stopped. With the place stage's padding of one site on each side of the new cells it met 7,670, 1,754, 754, 546 and 457 after rounds 0, 1, 3, 5 and 9, and was stopped too.
The incremental route therefore works, but the ECO's new cells, many of them split buffers along the memory row's top edge, still crowd it.

A second round
==============

A second ECO round on this database, keeping its guides, found 62 slew nets and 263 hold endpoints and added 507 hold buffers, 33 splits and 22 larger drivers (562 cells).
Its first detailed route pass left 31,413 violations, and it was stopped.
The round was a trial in a folder of its own and is not part of the flow.

What is open
============

The lane needs an ECO whose reroute keeps the clock nets' routes and most signal routes, and still converges.
The incremental route with the extraction in a session of its own does the first, and the small trial shows that it converges when the new cells have room.
Padding the new cells changed little, so the split buffers that gather along the memory row's top edge are the next suspect.
The flow's own summary lines after the ECO include the transmit pins under mixed corners, so the figures above are sign-off's.
