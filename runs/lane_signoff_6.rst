=====================================================================
lane_signoff_6: func-state hold repair, and the scan chain heads pass
=====================================================================

This run rebuilds the lane of the current RTL from synthesis to its six timing views by ``make -f flow/flow.mk LEVEL=cpe_lane THREADS=8 views``, with the flow of ``f2a751a`` (``flow/cts.tcl``, ``flow/global_route.tcl``, ``flow/eco.tcl`` and ``flow/cpe_lane.eco.tcl`` changed since :doc:`lane_signoff_5`; ``flow/common.tcl`` still that of ``433da98``), and then runs ``signoff run signoff/cpe_lane.toml -j 6 --record``.
The question was whether a hold repair in the state that the func SDC leaves, ahead of the repair with the shift paths open, clears the scan chain heads that :doc:`lane_signoff_5` found 288.0 ps short.
It does: func hold passes at every corner, and the run ends ``SIGNOFF OPEN cpe_lane`` with 26 checks passing and two items under rows of ``tb/pending``.

How the run went
================

* Synthesis to global route took about 20 minutes and the detailed route 20 minutes (0 violations), on 8 threads, with a trial top running beside them on 6.
* The tree stage's func-state pass found 1,026 endpoints short of its 5 ps margin (worst -303.3 ps at ``dz_data_q[18]/SI``, a chain head) and added 1,632 hold buffers; its pass with the shift paths open then found 11 and added 16.
  These figures were read from the stage's log while the run went on. The log, and the databases of the stages up to the tree, were later overwritten by an interrupted rebuild (see below); the tree's database and every later one are this run's.
* The global-route stage's func-state pass found 526 endpoints and added 59 buffers; its shift pass found 11 and added 21.
* The first ECO, without the lock below, changed 1,061 cells and routed the nets of 8,047 cells again; its route stood at 168 markers from round 8 to round 11, all in the band above the history memories (x 135 to 165 um, y 25 to 35 um), where eight of its slew split buffers stand on the memories' top edge at y 30.1 um.
  It was stopped.
  The hold repair legalises the whole lane after it adds its buffers, so the ECO now locks every placed cell while it repairs hold; the next ECO, with the same repairs, changed 522 cells.
  The lane's ECO now ends its route after 12 rounds and lets its last step take up to 200 markers.
* The ECO that stands: 47 threshold swaps for setup (-50.1 to +21.9 ps on its extraction), 17 slew splits and 3 larger drivers, then 2 hold buffers for 529 endpoints under the 10 ps margin (worst -5.0 ps); 522 cells changed and 10,442 nets of 6,906 cells routed again, with no congested g-cell.
  The route met 21,286, 2,952, 1,945, 457, 257, 174, 114, 75, 75, 9, 8 and 8 violations in rounds 0 to 11.
  The last step's first attempt (366 nets, 193 passing by) stopped on a pin without an access point on ``u_decompressor.u_window.bypass[78]``; its second (561 nets, 259 passing by) ended clean after 10 rounds.
  The swaps session then read setup at +7.1 ps and hold at +0.1 ps and made no swap. The whole stage took 75 minutes.

The GDS was written by the gds stage's own command (``flow/gds.sh`` with the environment that ``flow/flow.mk`` gives it), not by make.
After the views were written, ``flow/common.tcl`` took the change of ``acbe474`` for the top, and a ``make ... gds`` on the lane then found every stage's inputs changed and began to rebuild the lane from its floorplan on 4 threads; it was stopped in the tree stage.
Its outputs replaced this run's floorplan, placement and stitch databases and the tree stage's log; ``4_cts.odb`` and everything after it, the GDS's input ``6_final.def`` among them, are this run's.
Until the lane is rebuilt on the current flow, ``make`` sees every lane stage as out of date.

Sign-off
========

``SIGNOFF OPEN cpe_lane``: 26 checks pass, among them DRC, LVS, equivalence, the ``rtl`` check, gate-level simulation, mutants, crossings, power (49.3 mW) and IR; setup is +7.1 ps at SS (``g_macro[3]`` read data into ``u_compressor.u_matcher.kept[48]``), every slew and capacitance item passes, and func hold is +11.6 ps at SS, +11.4 ps at TT and +2.3 ps at FF.

What is left, each under its row of ``tb/pending``:

* Hold in shift: -5.2 ps at FF on 40 of 11,870 endpoints, 105.3 ps in all, worst ``dz_error`` into ``dz_error_q/D``; the same path has +2.3 ps in func.
  In shift the ports are timed against scan_clk's mean arrival, and the flow of this run repaired the functional ports against their func references only; ``flow/common.tcl`` of ``acbe474`` gives them scan_clk's delays while the shift paths are open, which this lane has not been built with.
* Clock slew: 81.7 ps at TT at ``u_link_tx.flit_valid/CLK``, 7 of 5,270 clock pins over 60 ps in both modes.
  That flop hangs on the tree's third-level net ``clknet_3_0_0_clknet_free_u_core_clock_mux_u_mux`` beside eleven leaf buffers, a load inverter and the transmit stage's two feed buffers, 87 um (Manhattan) from its BUFx12 driver at (46.5, 53.5) um; the net has the same pins in ``5_2_route.odb`` and ``6_final.odb``, so the ECO did not make it.
  The clock slew of :doc:`lane_signoff_5` (86.8 ps at a flop that the ECO had resized) is gone with the ECO's rule that registers keep their size.

Figures
=======

From the run of record (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup slack at SS
     - 7.1 ps
   * - hold slack
     - -5.2 ps (shift, FF; func +2.3 ps at FF)
   * - cells at synthesis
     - 33,832
   * - cell area
     - 5,073.5 um2 in a 13,720 um2 outline (core 13,134 um2)
   * - wire length
     - 276,501 um
   * - power
     - 49.3 mW
   * - line rate, bench
     - 1,819 bytes per 1,000 cycles (goal 2,000, ``tb/pending``)

What is open
============

The shift hold of the functional ports should go with a rebuild on the current ``flow/common.tcl``.
The clock slew calls for the tree stage to keep registers off the upper levels of the free-running tree, or to give the transmit stage's feed its own buffer near the west edge.
