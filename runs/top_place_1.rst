=============================================
top_place_1: first placement of the top level
=============================================

The top was placed with the lane's placement views and a stand-in for the allocator, whose RTL had not landed; its two cache memories were in place under their final names.
Synthesis gave 74,803 cells and 9,512 um2 for the top's own logic, with 13,178 flops, against the 16,000 cells of the first estimate.
The die was widened to 310 x 500 um for the logic band (see :doc:`../doc/plan_physical`).

The placement stage failed its checks, as it should have:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS (SS)
     - -133.0 ps / -6,802 ps, 185 endpoints
   * - hold WNS
     - -793.3 ps
   * - cells after repair
     - 87,164
   * - utilization, lanes counted as macros
     - 83.7%

Three causes, three changes:

1. Hold of -793 ps on every lane output, for example ``u_lane_0/cz_data[2]`` arriving at -782.9 ps at FF.
   The lane's views had been written from its placed database, whose clock nets are single unbuffered nets, and ``write_timing_model`` measured clock tree paths of 0.4 to 4.6 ns (10.5 ns at SS) on them.
   With ideal clocks OpenSTA subtracts those paths from every arc.
   ``flow/views.tcl`` now leaves the tree paths out until the lane has a tree; a one-flop test against the new FF view gives +60 ps from ``core_clk`` to ``cz_data[1]``.
2. The first views also gave ``tx_fwd_clk`` arcs related to itself, because the lane SDC defined the forwarded clock on that port.
   The SDC now leaves the forwarded clock out when views are written (``::block_views``), and the view has ``core_clk`` to ``tx_fwd_clk`` rising- and falling-edge arcs of 187 and 201 ps at SS, through which the top's ``tx_fwd_clk_i`` runs.
3. ``check_setup`` listed 40 unconstrained endpoints, the 32 lane scan outputs among them, which the lanes tie low until the chains are stitched.
   The check now passes over ``scan_out`` while a level's ``chains_stitched`` is 0, and the report says so.

The setup miss is in the RTL and was not changed here.
The worst path starts at the AXI input ``m_axi_wready``, 625 ps into the cycle by its input delay, and ends at the write staging counter ``u_write_staging.owed[1][23]`` after 27 cells, a chain of XOR gates among them::

    625.0  683.6 ^ m_axi_wready (in)
           ...
          1317.0 ^ u_write_staging.owed[1][23]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
    -133.0   slack (VIOLATED)

``repair_timing`` brought it from -371 ps to -133 ps and no further.
