=================================================================
top_route_5: the top of the current RTL to its global route
=================================================================

This run takes the top of commit ``51c4e0b`` from synthesis through placement, its one-trunk tree and global routing, with ``make -f flow/flow.mk LEVEL=cpe_top THREADS=3 global_route`` in a clone of its own.
The lane views come from a trial of the lane's ECO (fresh global route without its slew repair, the third row of the table in :doc:`lane_signoff_3`), taken through fill, extraction and ``flow/views.tcl`` by hand.
The lane's run of record differs from it only in that ECO's later repair, and its LEF is identical, so the figures below stand for the final lane up to the clock and hold details of one compressor region; they are estimates, since every clock wire before routing is estimated and the memories have typical views only.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Placement
     - Clock tree
   * - cells
     - 57,764
     - 68,910
   * - cell area (um2)
     - 8,407
     - 9,660
   * - utilization, lanes as macros
     - 84.7%
     - 85.5%
   * - setup / hold at the flow's corners (ps)
     - +7.7 / -18.2 (ideal clocks)
     - -286.6 / -312.9 (transmit pins included)
   * - placement overflow
     - 0.10 / 1.09
     -

The tree stage measured the lane's registers 277.4 to 379.5 ps after its pin at SS (mean 334.0) and 173.8 to 232.0 ps at FF (mean 204.7), from the lane database.
It put the eight lane pins at 251.9 to 262.7 ps at SS on a trunk of 12 buffers, so the lanes' registers lie about 529 to 642 ps after the top's pin at SS.
The top's 11,366 registers and memories came 191.5 to 635.2 ps after the pin at SS (mean 599.0) and 126.7 to 410.4 ps at FF; the early end is the root gates' enable flops.
685 delay buffers of 23.2 ps balance the gate groups, and the tree stage took 25 minutes on 3 threads.
Its hold repair found 4,332 endpoints, worst -861.4 ps at ``read_data[129]/SI``, and added 7,776 hold buffers.

The first global route had no overflow on any layer, and setup repair on its estimate reached +0.2 ps with 25 buffers and 23 resized cells.
Hold repair then found 3,440 endpoints, worst -342.7 ps at ``u_lane_2/scan_in[3]`` and -152,588.8 ps in all, and took 80 minutes on 3 threads to reach -299.3 ps at ``u_lane_2/scan_in[1]`` and -3,273.8 ps in all (``RSZ-0064``, not every hold check mended).
The incremental route after repair left no congested g-cell, and the global-route database has 72,306 cells, 9,918 um2 of cell area and 85.7% utilization.
The flow's summary after it, -290.9 ps of setup and -326.1 ps of hold, includes the transmit pins, whose generated clocks mix the corners in the flow's session.
The global route is drawn in ``runs/cpe_top_route.png`` (``make -f flow/flow.mk LEVEL=cpe_top route-image``), with the lanes at the west, the logic band and the memory column at the east, and no congested g-cell.

Causes found
============

The worst hold endpoints are chain heads fed from ``scan_in`` ports.
The flow opens the shift paths by releasing ``test_mode`` and ``scan_en`` on the functional constraints, where ``at_mean_arrival scan_clk`` found no register clocked by ``scan_clk`` and so gave the scan ports no reference pin.
Their minimum input delay of 0 then counts from ``scan_clk``'s source, while the chain head's clock arrives through the clock muxes 855 ps later at FF.
On the tree stage's database before its repair, with one corner loaded, ``scan_in[32]`` into ``read_data[129]/SI`` reads -743.2 ps; after the stage's hold buffers, 26 endpoints fed from scan ports still miss at FF, to -190.3 ps, 22 of them lane scan inputs.
Sign-off's shift mode references these ports to ``scan_clk``'s mean arrival, so these misses are the flow's alone, and the buffers that mend them are wasted.

The other 1,830 misses at FF on the same database are between registers, up to -77.5 ps, for example from ``u_read_return.issue_address[1].u_base`` under the return root gate into the scan input of ``u_write_staging.lane_registers[6].u_base_address`` under the staging root gate.
Both root gates are fed through three or four SLVT buffers that the tree stage's net repair put on the net from the clock mux, so their outputs are 114.9 and 135.7 ps after the pin at FF. The launching flop behind the return side's second-level gate is clocked at 317.8 ps and the capturing flop behind the staging side's at 479.3 ps, and five hold buffers on the path are not enough.
With both corners loaded, the same path reads the same slack, so these are not the corner mixing that ``signoff help closing`` describes.

What is open
============

The port reference in the flow's shift paths, the repair buffers on the root gates' clock net and the hold repair's run time at global route are to be fixed before the top is routed in detail.
No detailed route, ECO or sign-off run of the top was made on this RTL.
