=====================================
top_signoff_1: the top's first sign-off
=====================================

The top of :doc:`top_route_3`, after its ECO of threshold swaps, was taken through extraction and GDS, with the lane of :doc:`lane_signoff_2` merged in eight times, and ``signoff run signoff/cpe_top.toml -j 9 --record`` judged it.
The flow scripts and the pending list are those of ``63a2fec``, whose list had no row for the top's misses.
The run started at 23:40 and used the lane's own sign-off folder for the levels check.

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

The 162 open nets are the same nets that have no full parasitics.
The detailed route reported no violation, so these nets were either left partly unrouted by the router, which does not count that as a violation, or lost a segment in a later stage; this was not traced.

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
   * - ``make flat-timing``, ``make clock-targets``
     - failed in every session on their own annotation check: 5,404 drivers without parasitics and 2,060 partly without

The flat scripts stop before timing anything.
In a session that read one lane's parasitics under ``u_lane_0``, the unannotated drivers were outputs that drive nothing, such as memory read bits that are not used and the clock tree's load cells.
The script counts drivers with no load, which it should not, and the partly annotated ones were not traced.
Flat timing, the clock targets over both levels, idle power, IR drop over both levels and the four-state check have no figure from final data.
