==========================================================
lane_route_3: the frozen RTL from synthesis to routing
==========================================================

The lane was built from the frozen RTL (commit ``dc0cb00``) with the flow of commits ``a159e19`` to ``7a008ca``: ``make -f flow/flow.mk LEVEL=cpe_lane THREADS=6`` through the clock tree, then the later stages one by one with the same scripts on 8 threads, since the settings file changed in between (the overflow limit) and make would have redone every stage.
This record gives what each stage found and what it changed in the flow.

Floorplan and placement
=======================

The first detailed route of the new outline (on the database of :doc:`lane_cts_2`) stopped in its first pass::

    [WARNING DRT-0418] Term u_compressor.u_heads.g_links.u_even_links.u_macro/rdata_out[0] has no pins on routing grid
    [ERROR DRT-0255] Maze Route cannot find path of net u_decompressor.u_window.even_data\[4\] ...

The memories stood at the core's lower edge, 1.08 um, which puts their M4 pins half a track off the M4 grid (tracks at 0.012 + 0.048k um).
``flow/floorplan.tcl`` now moves every macro and hard block so that each pin's centre is on an M4 track and its outer edge on a 0.144 um grid, which holds both an M3 and an M5 track.
The memories moved by at most 0.14 um, and the narrow channels between pairs then left 0.6 um slivers of rows that crossed no M5 strap::

    [ERROR PSM-0069] Check connectivity failed on VDD.

so ``flow/tap.tcl`` drops rows narrower than the strap pitch (``-row_min_width 3.0``).
Placement then gave +45.3 ps at SS with ideal clocks, 35,666 cells and 53.3% utilization, and the floorplan check and the early sign-off checks passed on it.

Clock tree
==========

With the compressor's pipeline gate on the free clock, the tree builder added 10 delay buffers to core_clk instead of 15, and the lane's registers moved from 480 to 506 ps to 400 to 434 ps after the clock edge at the input driver (about 46 ps of which lie before the pin).
The memory clock pins are clocked up to 471 ps.
The transmit pins, judged with one corner loaded (``make -f flow/flow.mk transmit``), now meet their window:

.. list-table::
   :header-rows: 1

   * - Transmit pins
     - lane_cts_2
     - lane_route_3
   * - setup SS / FF
     - +29.7 / +80.9 ps
     - +39.7 / +86.9 ps
   * - hold SS / FF
     - -14.0 / +83.8 ps
     - +16.4 / +96.9 ps
   * - data spread SS / FF
     - 21.4 / 10.6 ps
     - 22.0 / 11.0 ps

The stage ends with 38,774 cells (1,899 hold buffers) at 55.9%; its worst setup (-198.6 ps) and hold (-221.2 ps) figures are the transmit pins with both corners loaded, which the one-corner check replaces.

Global route
============

Twenty rounds against overflow left 122, about a hundred of them nets that cross the inner history memory (x 140 to 150 um) below its top edge, where no horizontal layer is free.
The first version of the stage repaired with the router working incrementally after every change, and on this route with overflow ``repair_design`` had not finished its first pass after 25 minutes.
The stage now repairs on the routed estimate and then routes the repaired netlist afresh: 151 buffers for 83 slew violations, setup repaired everywhere but the transmit pins, and 30 hold buffers, in about 15 minutes in all.
The second route left 139 overflows, within the 150 that the lane's settings leave to the detailed router.

On the second route's estimate the compare paths from the history memories miss setup by up to 344 ps (``u_compressor.u_history.g_macro[0]`` to ``u_matcher.select_open[2]``), because their read buses now detour over the band above the memories, and TNS is -20.1 ns.

Detailed route
==============

``flow/route.tcl`` started on this database at 04:08 on 8 threads and had not finished when this record was written:

.. list-table::
   :header-rows: 1

   * - Iteration
     - violations
   * - 0
     - 14,657
   * - 1
     - 3,309
   * - 2
     - 2,809
   * - 3
     - 350
   * - 4
     - 142
   * - 5
     - 111
   * - 6
     - 105
   * - 11
     - 67
   * - 13
     - 33

Each of the first three passes took 10 to 15 minutes beside other runs, the later ones a few minutes each.
The later passes work on the stubborn tiles, and the count then moved between 29 and 41 without reaching zero while this record was written; the stage fails if any violation is left at the end.
The ECO stage, fill, extraction, GDS and the routed views of the lane follow it in a script of the same stages (``flow/eco.tcl``, ``fill.tcl``, ``final.tcl``, ``gds.sh``, ``views.tcl``), and the full sign-off run of the lane waits on them.

Open
====

The routed timing is not known yet; the global route's estimate of -344 ps on the history compare paths is the figure to watch, and the ECO stage is the first repair on the extracted wires.
The global route still leaves about 120 to 140 overflows over the inner history memory, where a placement region for the compare logic between the two history pairs may serve better than the router's detours.
Shift mode was not timed after the tree, and no picture of the routed lane exists yet.
