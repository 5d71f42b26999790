=====================================================
top_route_4: the top with the strap fix, to GDS
=====================================================

The top was built from synthesis in a clean clone at commit ``d32b00b``, with the views of the lane of :doc:`lane_signoff_2` (one corner a session, from an SDC without a driving cell on the clock), the M5 and M6 straps ending at the core's edge (``6fb7805``), and repeaters on the scan_clk wire (``4d16cc1``).
Synthesis through global route ran under make on 6 threads.
The detailed route ran under make on 12 threads, after the clone was brought to ``5b7579c``, whose scripts for those stages are the same.
The clone was then brought to ``04cabca`` and the ECO, fill, final and GDS stages were run with the make file's commands by hand on 12 threads: ``04cabca`` changes the top's SDC (shift mode only; the flow reads func) and moves the ECO setting out of ``flow/cpe_top.tcl``, so make would have rebuilt the top from synthesis.
The func constraints that the flow reads are the same at both commits.

Clock tree
==========

The stage took 57 minutes on 6 threads::

    cts: scan_clk: 304 um from the port buffer to the tree, 3 repeaters
    cts: register tree: 233 groups under 233 gates, target 568.7 ps at SS, 1329 delay buffers of 25.8 ps, groups within 47.1 ps of the target
    cts: cpe_lane insertion 340.1 ps at SS, from the clock tree paths of .../cpe_lane_SS.lib, 220.69414 to 459.42499 ps
    cts: round 1: block pins 222.4 ps, registers 562.8 ps (537.9 to 628.5), registers +0.4 ps from the blocks' registers
    cts: scan_clk: u_reg_clock_mux.u_mux tree -6.3 ps from the core registers after them

Hold repair after the tree started from 6,761 endpoints and added 11,201 buffers.
The lanes' registers come 222.4 ps plus 220.7 to 459.4 ps after the pin, up to about 682 ps, against the 600 ps that the plan gives core_clk's insertion over both levels.

Global and detailed route
=========================

The global route had no overflow and 1.09 m of wire.
Repair on it found 1,246 hold endpoints and added 397 hold buffers (615 in :doc:`top_route_3`).

The detailed route took 1 hour 45 minutes on 12 threads and reached no violation after 9 passes, where :doc:`top_route_3` took 51 passes and 3 hours 32 minutes on 8::

    pass   0      1      2      3    4    5    6    7    8
    left   27,764 5,277  4,319  217  17   7    4    4    0

    route: 0 routing violations, 0 nets break antenna rules

The passes that had stalled on M5 and M6 near the south and east pins in :doc:`top_route_3` did not recur once the straps ended at the core's edge.

ECO
===

The ECO kept every wire (``eco_reroute 0``) and took 6 minutes.
On the extracted wires, with both corners loaded and the transmit pins left out, setup swaps repaired 102 of 111 failing endpoints, and hold swaps took 92 cells one flavour slower::

    hold swaps: 92 cells one flavour slower in 2 rounds, 815 endpoints still short of hold
    worst slack min -70.4
    worst slack max -69.2
    eco: wires kept, 72 slew and 0 capacitance misses left
    eco: 183 threshold swaps onto the routed database

The 183 swaps went onto the routed database as read (``flow/eco_apply.tcl``), which came out 192 bytes larger than the route; fill took under a minute, final 2 minutes, and the GDS 45 seconds.

Its sign-off run is :doc:`top_signoff_2`.
