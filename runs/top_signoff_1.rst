=====================================
top_signoff_1: the top's first sign-off
=====================================

The top of :doc:`top_route_3`, after its ECO of threshold swaps, was taken through extraction and GDS, with the lane of :doc:`lane_signoff_2` merged in eight times, and ``signoff run signoff/cpe_top.toml -j 9 --record`` judged it.
The flow scripts and the pending list are those of ``63a2fec``, whose list had no row for the top's misses.
The run started at 23:40 and used the lane's own sign-off folder for the levels check. Its DRC had not ended at 00:55, so its verdict is not recorded here.

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, structure, equiv, gatesim, bench, coverage, placement, grid, corners, macros, power, ir
     - passed
   * - size
     - failed: 48,379 of the top's own cells against 48,000, buffers and ties aside
   * - crossings
     - failed: the scan_out entry named chain tails that stitching had changed (read_data[54], reg_rdata[12] and u_axi_manager.w_data_n[217] are the tails now); with the entry taking any tail, as the lane's does (``ce8bb85``), ``--only crossings`` passed all 10 items on this layout
   * - parasitics
     - failed: 162 of 74,113 loaded nets without full parasitics
   * - lvs
     - failed: 162 nets open on M1 in the logic band, and 2 shorts of VDD and VSS to east AXI pins on M6
   * - routing
     - failed: the same 162 opens, and in the items printed 7,529 rule markers, most of them corner spacing on M2 to M5 (900, 4,777, 1,740 and 70)
   * - clocks
     - failed: clock slew 192.1 ps at TT at ``u_axi_manager.u_aw.stored_n[40]/CLK`` (38 pins over 60 ps), core_clk port skew 86.2 to 110.2 ps against 62.5 ps
   * - electrical
     - failed: 90 pins over the 320 ps slew limit at SS, worst ``u_axi_manager.u_aw.stored_n[24]$_DFF_P_/D`` at 540.9 ps
   * - slack
     - failed: 8 of 42 items

The slack items that failed::

    setup/func/SS:        -83.9 ps, u_lane_7/cz_restart to u_staging_clock_gate.u_icg/ENA; 1 endpoint
    output_hold/func/SS:  -25.6 ps, u_lane_2/tx_data[0] to tx_data[32]; 135 of 529 endpoints
    hold/func/TT, FF:     -18.5, -38.3 ps, u_allocator.g_class[0].u_cache_pointers.stored_n[4]
                          to u_allocator.u_cache_0.u_macro/addr_in[4]; 10 and 186 endpoints
    setup/shift/SS:       -221.3 ps, core_rst_n to u_lane_0/core_rst_n; 4 endpoints
    hold/shift/SS, TT, FF: -32.0, -36.6, -39.3 ps, m_axi_rdata[167] to read_data[167]; up to 405 endpoints

Causes
======

The two shorts are the straps found in :doc:`top_route_3`: the M6 straps ran out to the die's edge across the east pins, some of which lay inside a strap.
``flow/pdn.tcl`` now ends them at the core's edge (``6fb7805``).

The 162 open nets are the same nets that have no full parasitics, and they come with thousands of corner-spacing markers that the detailed route, which ended with none, did not have.
The top's ECO extracted its wires in the session that wrote its database, and extraction drops the router's patches, as the lane's first sign-off run had shown for the final stage.
The database grew from 143 MB to 188 MB in that stage.
``flow/eco.tcl`` now writes the swaps to a list and puts them onto the routed database as it was read, in a session of its own (``a03c3c8``, ``flow/eco_apply.tcl``); on the lane's route that wrote a database 140 bytes larger than the route.
No top run has used it yet.

Most hold misses and all slew misses are what a top ECO with buffers would mend, and the top's ECO keeps its wires.
The setup miss is the root gate's enable, which is clocked at the root while the path into it starts at a lane's register.

Project scripts on this data
============================

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make vt-share``
     - passed: SLVT 6.4% of the design's cells (lane 5.2%, top 11.4%, at most 25%)
   * - ``make utilization``
     - passed: lane 56.4%, top 82.9%, channels 8.0 um
   * - ``make scan-shift``
     - passed for the lane's four chains (1,268 to 1,269 flops each, 1,333 cycles); the top's chains were still running when this was written
   * - ``make flat-timing``, first try
     - failed in every session on its own annotation check: 5,404 drivers without parasitics and 2,060 partly without
   * - ``make flat-timing`` with the check of ``9e31739``
     - failed in all four sessions: func SS setup -10.8 ps (the root gate's enable) and hold -32.3 ps (``tx_data[1]``), func FF hold -81.5 ps, shift SS setup -139.9 ps and hold -87.5 ps, shift FF hold -108.0 ps, and 1,412 loaded pins on the open nets without parasitics
   * - ``make clock-targets``
     - failed on the first check; with the new one it had not ended when this was written

The first check stopped before timing anything.
In a session that read one lane's parasitics under ``u_lane_0``, the unannotated drivers were outputs that drive nothing, such as memory read bits that are not used and the clock tree's load cells, and the partly annotated ones were top nets that run on into a lane, whose lane side is in the lane's own SPEF.
The check now passes over both kinds, times the design, and fails on any other loaded pin without parasitics.
A top net that runs into a lane is then timed without the wire of its lane side, since the timer does not join the two SPEF files at the lane's pin.
The clock targets over both levels, idle power, IR drop over both levels, the top's scan shift and the four-state check have no figure from final data.
