=====================================================
lane_signoff_5: the ECO's route ends clean by make
=====================================================

This run takes the detailed route of :doc:`lane_signoff_4` (RTL of ``6dde6d8``, flow of ``9d23e0b``; the route stage was up to date) through the ECO of ``433da98``, fill, extraction, GDS, the six timing views and sign-off, all by ``make -f flow/flow.mk LEVEL=cpe_lane THREADS=8 eco`` and ``... gds views`` on 8 threads, with the top's detailed route of :doc:`top_signoff_3` running beside it on 7 threads.
The question was whether a scripted last step can clear the few markers that the ECO's incremental route leaves.
It can: the ECO stage passed, and ``signoff run signoff/cpe_lane.toml -j 8 --record`` ends ``SIGNOFF OPEN cpe_lane``: 26 checks pass, and slack and clocks fail only under rows of ``tb/pending``.

The ECO
=======

Up to its route the ECO repeated :doc:`lane_signoff_4` exactly, as its inputs had not changed: 26 slew nets (17 splits, 9 larger drivers), 51 threshold swaps for setup, 37 hold swaps, then 208 hold buffers for 230 endpoints; 234 cells new, resized or moved, and the nets of 3,670 cells (5,879 nets) routed again with no congested g-cell after the incremental global route.

The detailed route is now capped at 20 rounds.
It met 17,038, 2,332, 1,606, 301, 131, 98 and 60 violations after rounds 0 to 6, 8 after round 9 and 3 from round 15 to round 19, in 36 minutes, the same sequence as the uncapped route of :doc:`lane_signoff_4` up to there.
The three markers lay on the edges of two history memories: an M3 spacing at the top right corner of ``g_macro[2]`` (net ``_16267_``) and an M4 spacing and end-of-line spacing on the left edge of ``g_macro[1]`` (``net5974``, the same net as the two markers that :doc:`lane_signoff_4` ended with).

The last step (``flow/eco_route_fix.tcl``, in a session of its own) takes up the wires of the nets named in the markers, of the nets of every cell within 2 um of a marker, and of every net, clock nets aside, whose wire passes within 2 um of a marker, and routes again for up to 20 rounds:

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Attempt
     - Taken up
     - Result
   * - 1
     - 268 nets around the 3 markers, 156 of them passing by
     - stopped in round 0 after 3 minutes with DRT-1231: no access point on ``u_compressor.compare_bytes[130]/SE``, the pin of :doc:`lane_signoff_4`
   * - 2
     - 573 nets around the 3 markers and that flop, 276 of them passing by
     - 8,210, 1,256, 931, 212, 107 and 35 violations after rounds 0 to 5, 3 after round 7, 1 after round 11 and none after round 13, in 25 minutes

Two hand trials on the failed database of :doc:`lane_signoff_4` came first, each on 8 threads in a session of its own.
Taking up the nets of the cells within 2 um of the two markers and of the SE flop (215 nets) gave 2,036 violations after round 0 and held the same two markers from round 6 to round 16, when it was stopped: the wires that hemmed ``net5974`` in belong to nets that only pass by.
Taking up the passing nets too (94 nets, 64 of them passing by) without the SE flop stopped on DRT-1231 at its pin; with the flop's neighbours as well (410 nets) it went from 6,093 to 2 violations by round 11, two new markers on the same memories' edges, and to 1 at round 28, and was stopped after round 33; so the stage caps each route at 20 rounds and takes up the wires around what is left.
The markers that the router cannot clear all sit on the history memories' edges, where the memory's M4 pins line the edge every track and M1 to M3 are blocked over its whole outline; why the router brings other nets' wires that close was not found.

After the route, the swaps session found setup at 6.0 ps and hold at -1.1 ps on its extraction, with no slew or capacitance miss, and made no swap.
The whole ECO stage took 75 minutes.

Sign-off
========

A first sign-off run on these databases ended ``SIGNOFF FAIL`` only because two rows of ``tb/pending`` no longer had a miss under them: setup now passes (5.96 ps at SS, ``g_macro[3]`` read data into ``u_compressor.u_matcher.kept[15]``) and so does every slew and capacitance item (worst 300.4 ps against 320 ps at SS).
Both rows were removed, and the run of record repeats it.

What is left:

* Hold in func: -288.0 ps at SS, -239.7 ps at TT and -212.8 ps at FF on 4, 4 and 6 endpoints, all scan chain heads fed from the ``scan_in`` ports (worst ``scan_in[0]`` to ``u_compressor.u_buffer.g_first[9].u_flit.stored_n[15]/SI``).
  Every hold repair of the flow runs with the shift paths open, where ``scan_clk`` and the functional clocks are logically exclusive, so this path, which the SDC keeps in func against ``core_clk``, never came before a repair.
  A probe session on the final database with the functional SDC read as sign-off reads it found the same -288.0 ps; with the shift paths opened the path meets hold against ``scan_clk`` (+7.6 ps), and after ``close_shift_paths`` the worst func hold slack reads -171.7 ps, since it references the ports to ``scan_clk``'s arrival on the extracted wires rather than to the SDC's reference taken when the SDC is read.
* Hold in shift: -1.1 ps at FF on 2 endpoints, worst ``stored_n[14]`` to ``stored_n[12]/SI`` in ``g_first[1]``.
* Clock slew: 86.8 ps at TT at ``u_compressor.u_buffer.g_first[1].u_flit.stored_n[12]/CLK``, 7 of 5,270 clock pins over 60 ps in both modes.
  The ECO resized that flop and ``stored_n[15]`` on the same leaf net from SDFHx1 to SDFHx2 (compared by hand between ``5_2_route.odb`` and ``6_final.odb``), and the ECO routes the clock nets of the cells it changes again; the other six pins were not traced.

Figures
=======

From the run of record (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup slack at SS
     - 5.96 ps
   * - hold slack at SS
     - -288.0 ps (the chain heads above)
   * - cells at synthesis
     - 33,832
   * - cell area
     - 5,070.2 um2 in a 13,720 um2 outline (core 13,134 um2)
   * - wire length
     - 282,470 um
   * - power
     - 49.3 mW
   * - timed endpoints
     - 24,084, 80 of them under 12 exceptions
   * - line rate, bench
     - 1,819 bytes per 1,000 cycles (goal 2,000, ``tb/pending``)

The lane's mutant check passed at 8 jobs in this run (26 of 30 and 18 of 20), the equivalence proof of survivor 6 within its time.

What is open
============

The func hold of the chain heads calls for a hold repair in the state that the SDC leaves, before the shift paths are opened; ``flow/common.tcl`` also re-references the scan ports on every open and close of the shift paths, which makes every later stage kinder than sign-off on those ports.
The clock slew calls for the ECO not to route a resized flop's clock net again, or to size flops only where their clock pin is not the net's worst.
