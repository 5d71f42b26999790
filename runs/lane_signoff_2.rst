===============================================
lane_signoff_2: slew and setup mended by an ECO
===============================================

The lane of :doc:`lane_signoff_1` missed setup by 6.4 ps on three history compare paths and broke the 320 ps slew limit on 166 pins at SS.
This run took that lane's detailed route (``5_2_route.odb``, flow of ``f1c8ddc``) through the ECO of commit ``63a2fec`` and then through fill, extraction, GDS and the three timing views.
The stages from the ECO on were run by hand with the make file's commands, because the clock tree script has changed since that route and make would rebuild the lane from its clock tree.

Causes
======

Most slew misses sat on nets that cross the memory row.
The memories block M2 to M4, so the detailed routes run around them, while the Steiner trees that ``repair_design`` times go straight over.
The worst pin, ``_46542_/B`` on ``net3231`` (a BUFx10 driving 25 loads), read 71 ps on the Steiner estimate and 539 ps on the extracted wires.
No slew margin on the estimate could have found it, and ``repair_design`` stopped on the routed database anyway (``RSZ-0074``).

The setup misses came back after the first ECO's full reroute, which the threshold swaps before it had met by only +0.1 ps.

Fixes
=====

``flow/eco.tcl`` now works on the extracted wires throughout:

* Threshold swaps take setup to a 20 ps margin, for what the reroute moves.
* A net with a pin above 85% of the slew limit, or a driver above 90% of its capacitance limit, is mended one step a pass. Where the wire makes most of the slew, the far loads get a BUFx6f halfway to the driver, moved off any memory, since the wires cross the row on M5. Otherwise the driver goes up one size, or to SLVT, or gets a buffer beside it.
* After the reroute, ``flow/eco_swaps.tcl`` extracts the new wires in a session of its own (extraction drops the router's patches) and returns threshold swaps for any setup or slew miss left. This run needed none.

The ECO made 142 threshold swaps, split 25 nets, resized 48 drivers, buffered 2 drivers and added 218 hold buffers::

    eco: net net3231 split, 13 of its loads at up to 539 ps driven from (146.3, 30.1)
    eco: slew pass 1, 75 nets over 272 ps or 90% of their capacitance limit, 74 mended
    eco: 25 nets split, 48 drivers resized, 2 buffered beside the driver
    eco: 480 cells moved, resized or added
    eco: 0 routing violations
    eco: rerouted, 0 slew and 0 capacitance misses

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - lane_signoff_1
     - this run
   * - setup, func SS
     - -6.4 ps (3 endpoints)
     - +11.3 ps
   * - setup, func TT / FF
     - +224.0 / +349.8 ps
     - +237.3 / +353.7 ps
   * - hold, func SS / TT / FF
     - +18.9 / +8.9 / +3.7 ps
     - +20.2 / +9.8 / +0.7 ps
   * - hold, shift SS / FF
     - +6.2 / +1.8 ps
     - +7.1 / +0.7 ps
   * - transmit pins at SS, setup / hold
     - +56.6 / +20.7 ps
     - +57.2 / +18.9 ps
   * - slew over 320 ps, SS / TT / FF
     - 166 / 50 / 52 (worst 496.4 ps)
     - 0 / 0 / 0 (worst 293.7 ps)
   * - capacitance, FF
     - 1 pin over (23.56 fF)
     - none (worst 19.68 fF)

``signoff run signoff/cpe_lane.toml -j 6 --record`` at ``4956a07``'s pending list gave ``SIGNOFF PASS cpe_lane``: 26 checks passed, and lock, frozen, antenna, rebuilt, levels, goals, faults and record had nothing to judge.
It took 34 minutes on 6 jobs.
The mutants caught 27 of 30 and 18 of 20, coverage was 98.9% of lines and 99.0% of branches, power 49.17 mW on the workload at TT and IR drop 0.31% on VDD (both estimates, since the memories' power is only what their Liberty states).
core_clk reaches the registers 387 ps after the pin at SS on average, with a port skew of 29.7 ps and a clock slew of 48.0 ps at TT.
The worst setup path is now a history read into ``u_compressor.u_matcher.u_select.extension_full``.

What is open
============

Hold at FF is +0.7 ps in both modes.
Flat timing read hold inside a block 4 to 6 ps worse than the block alone in other designs on this kit, so the top's flat run may show misses here.
The detailed route of the ECO took 2 hours 3 minutes on 6 threads, against 57 minutes on 8 in :doc:`lane_signoff_1`, and stood at 78, 18 and 4 violations for several rounds before it reached none.
The split buffers gather in the channel above the memory row, which may be the cause; that was not checked.
