=================================================
top_place_4: the top around the 196 x 70 um lane
=================================================

The lane's abstract changed from 248 x 55 um to 196 x 70 um, so the top's floorplan was redone from it with no change to the scripts.
The same formula as in :doc:`top_place_3` now gives a core 618.2 um high and a band 23.9 um wide, and a die of 241 x 621 um.
The RTL is that of commit ``6b09797``, whose top differs from ``af9e7ba`` only in the AXI manager's ``wlast`` reset; it synthesised to 50,510 cells and 7,029 um2.
The lanes' views are the placement views of the new lane, which now have arcs to the lanes' ``scan_out`` pins.

Synthesis to stitched placement took 22 minutes on 4 threads, and both the placement and the stitching stage passed all their checks.
Timing is at SS for setup and at SS and FF for hold, with ideal clocks and against the lanes' placement views.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_3 (248 x 55 um lane)
     - placed
     - stitched
   * - die (um)
     - 299 x 501
     - 241 x 621
     - 241 x 621
   * - logic band (um)
     - 30.1
     - 24.1
     - 24.1
   * - cells, taps included
     - 59,725
     - 61,134
     - 61,191
   * - cell area (um2)
     - 8,438
     - 8,587
     - 8,598
   * - logic band density
     - 56.2%
     - 57.5%
     - 57.6%
   * - utilization, lanes counted as macros
     - 84.6%
     - 85.3%
     - 85.3%
   * - setup WNS / TNS (SS)
     - +1.3 ps / 0
     - +2.4 ps / 0
     - +2.3 ps / 0
   * - hold WNS (SS and FF)
     - -12.2 ps
     - -11.5 ps
     - -10.5 ps
   * - placer density overflow / congestion estimate
     - 0.10 / 1.08
     - 0.10 / 1.16
     - 

The worst setup path is again from ``m_axi_wready`` to a write staging row register (``free_row[0][23]``).
The taller core leaves about 24 um between neighbouring memories, and the placer fills those gaps with logic, as the picture ``cpe_top_place.png`` shows.

The chains are four of 2,857 flops, ending on ``ss_valid``, ``u_read_return.issue_address[7].u_base.stored_n[12]``, ``u_write_staging.lines_left[1][6]`` and ``reg_rdata[15]``.
``make scan-shift STAGE=place TOP_NETLIST=build/topflow/cpe_top/3_place.v`` was run on this netlist and the lane's stitched netlist of the same outline.
A copy of ``scripts/check_floorplan.tcl`` that starts the chains at ``scan_first_port`` passed all seven items, the scan item with four chains of 2,857 flops.
No global route was tried on this placement before the clock tree.
