==================================================
top_route_3: the top on the routed lane's views
==================================================

The top was built again from synthesis in a clean clone at commit ``eb13af5``, on 8 threads, with the views of the routed lane of :doc:`lane_signoff_1` (one corner a session, from an SDC without a driving cell on the clock).
Those views give the lane's clock tree paths as 217.1 to 460.7 ps at SS from its ``core_clk`` pin, where the clock tree views of :doc:`top_cts_2` gave 338.5 to 457.5 ps.
During the detailed route the lane's files were replaced by those of :doc:`lane_signoff_2`, for the stages after it. That lane's ECO changed its timing views and GDS but not its abstract (the two LEF files are equal byte for byte). The clone's flow scripts were brought to ``63a2fec`` at the same time, so the ECO stage and those after it run with that flow.

Changes
=======

Two fixes proposed in :doc:`top_cts_2` went into ``flow/cts_blocks.tcl`` and ``flow/cpe_top.tcl``:

* ``scan_clk`` gets a port buffer (``muxed_clock_ports``) and, after the tree, a tree of BUFx16f_ASAP7_75t_SL to the two clock muxes and the eight lanes' ``scan_clk`` pins, built as the lanes' ``core_clk`` tree is. Its slew at the core_clk mux fell from 1,808 ps to 22.7 ps at SS.
* The reg_clk tree's shift-mode delay goes onto its mux's ``scan_clk`` input instead of ahead of its root buffer, so the functional reg_clk tree keeps its length. The delay took 14 buffers where 43 were needed before, since scan_clk now reaches both muxes at the same time.

Clock tree
==========

The stage took 1 hour on 8 threads (2 hours 5 minutes on 4 in :doc:`top_cts_2`)::

    cts: scan_clk: 10 pins on a tree of 11 buffers
    cts: cpe_lane insertion 338.9 ps at SS, from the clock tree paths of .../cpe_lane_SS.lib, 217.08183 to 460.72516 ps
    cts: round 1: block pins 248.8 ps, registers 582.3 ps (555.4 to 659.5), registers -5.4 ps from the blocks' registers
    cts: scan_clk: u_reg_clock_mux.u_mux tree 367.2 ps ahead of the core registers, 14 delay buffers
    cts: scan_clk: u_reg_clock_mux.u_mux tree -4.1 ps from the core registers after them

Hold repair started from 6,642 endpoints at -851.7 ps and added 11,166 buffers.
On the stage's database, with one corner a session, the func constraints and the transmit pins left out:

.. list-table::
   :header-rows: 1

   * - Figure
     - top_cts_2
     - this run
   * - setup, SS
     - -101.7 ps
     - -77.5 ps (``m_axi_wready`` into ``u_write_staging.free_row``)
   * - hold, SS / FF
     - -158.0 / -165.5 ps
     - -9.9 / -6.8 ps
   * - ``reg_rst_n`` bound
     - -86.6 ps
     - +1,020.5 ps
   * - scan_clk slew at the core_clk mux
     - 1,808 ps
     - 22.7 ps

One slew miss is new: the scan_clk tree's root buffer stands 320 um from the port buffer on the south edge, and its input had 482.9 ps of slew at SS.
Commit ``4d16cc1`` puts repeaters every 80 um on that wire; this run was already past the tree when it was made, so it carries the miss.

Global and detailed route
=========================

The global route had no overflow on any layer (19.9% of the capacity used, the most 42.0% on M3), 71,763 nets and 1.10 m of wire, in 4 minutes 27 seconds.
Repair on it took setup to its margin and added 615 hold buffers, and the incremental route after it left no congested g-cell.

The detailed route is the longest stage at this level.
Its first three passes, on 8 threads, took 45, 51 and 27 minutes and left 29,302, 5,748 and 4,656 violations, most of them end-of-line keep-outs on M2 and spacing on M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Metal Spacing       29     87      0    831      0     20      0     11      0     43      0
    Short                0    187      3    183      0     15      0     21      0      8      0
    eolKeepOut           0   1806      0    321      0     62      0      9      0      0      0

The passes after the fourth settled on the last few dozen violations, all on M5 and M6, and stayed at 55 for several passes and at 18 to 20 after 25 to 40, 9 of them shorts on M5.
The route reached no violation and no antenna break after 51 passes, in 3 hours 32 minutes::

    route: 0 routing violations, 0 nets break antenna rules

Those layers carry the south pins (M5) and the east pins (M6), and the grid's M5 and M6 straps ran out to the die's edge across them.
On the clock tree database, 1,504 pins lay within 0.1 um of a strap on their own layer, some of them inside it, which is the likely cause of the slow last passes; it was not traced violation by violation.
Commit ``6fb7805`` ends those straps at the core's edge, and on the top's tap database the new grid has no pin within 0.1 um of a strap.
This run was floorplanned before that change.

ECO
===

The ECO kept every wire (``eco_reroute 0``) and took 8 minutes.
With both corners loaded and the transmit pins left out, setup swaps took 93 failing endpoints to one, the root gate's enable ``u_staging_clock_gate.u_icg/ENA`` at -87.2 ps, and hold swaps took 176 cells one flavour slower::

    hold swaps: 176 cells one flavour slower in 2 rounds, 364 endpoints still short of hold
    worst slack min -29.7
    eco: wires kept, 105 slew and 0 capacitance misses left

Fill ran under make. Extraction and GDS were run by hand with the make file's commands, because the ``eco_reroute`` setting sits in ``flow/cpe_top.tcl``, which synthesis reads too, and make would have rebuilt the top from synthesis.

What is open
============

The sign-off run of this top is in its own record once it has ended.
A new top run from synthesis with the straps, the scan_clk repeaters and the lane of :doc:`lane_signoff_2` was started at ``d32b00b``.
