==========================================================
lane_cts_3: a tree below each gate, fed from the clock mux
==========================================================

The lane's trees were rebuilt to the clock plan in ``doc/plan_physical.rst`` on the placed lane of main at ``6df7b3b`` (38,679 cells after the tree, 55.7% utilization), with ``flow/cts.tcl`` as committed with this record, on 4 threads.
The figures below are at placement, with clock wires estimated on M5, one corner a session (``make -f flow/flow.mk LEVEL=cpe_lane clock-groups``, ``flow/clock_groups.tcl`` and ``scripts/clock_groups.py``), counted from the ``core_clk`` pin's edge.
They rest on the memories' typical-only views and are estimates until the lane is routed and extracted.

Cause
=====

The earlier tree put every gate beside the clock mux and let the builder balance the gated branches against the free-running one.
The builder did so with a two-level tree in front of the gates and four delay buffers on the free branch, which run every cycle, so a register sat about 160 ps after the pin before its own tree began.
Two groups lay outside the band: the transmit launch flops hung straight on the mux (212 ps) and the memory clock pins came 25 to 50 ps after their registers (up to 438 ps at ``u_table0``).

Fix
===

Each gate's output and one buffer for the free-running registers now sit straight on the mux's output, and the builder makes one tree below each (``-clk_nets``), with no balancing across them.
A gate inside another gate's tree (the twelve flit gates of the token buffer and the matcher's ``u_kept_gate``) is placed among its own registers and fed as many levels above the first tree's leaves as its own tree is deep.
After the tree, every gate whose registers come out more than half a buffer early gets delay buffers right behind it, where they run only while it is open; the twelve flit gates got one each.
The memory clock pins keep their own buffer, fed one level higher than before.
The transmit launch flops hang on a buffer beside them, fed like the nearest leaf buffer of the free-running tree, and the forwarded clock's two flops get a second, lightly loaded buffer from the same net, which clocks them about 25 ps ahead of the data flops.
With both on one buffer the clock's uncommon edges through the deeper tree cost the output hold at SS 27 ps (-2.4 ps, with +45.7 ps of setup), and feeding the clock flops one level higher overshot (hold +93.0, setup -41.0 ps).

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure (placement estimate)
     - before (main at ``6df7b3b``)
     - after
   * - core_clk registers and memory pins, SS
     - 211.5 to 438.0 ps, mean 371.9
     - 277.7 to 350.7 ps, mean 311.0
   * - core_clk registers and memory pins, FF
     - 140.9 to 266.7 ps, mean 222.3
     - 171.7 to 222.1 ps, mean 190.8
   * - transmit launch flops, SS
     - 211.5 to 215.3 ps
     - 312.9 to 340.5 ps
   * - memory clock pins, SS
     - 392.2 to 438.0 ps
     - 292.9 to 350.7 ps
   * - rx_fwd_clk capture flops, SS
     - 89.3 to 92.8 ps
     - 89.3 to 92.8 ps
   * - transmit pins at SS (one corner): hold / setup
     - +24.5 / +66.8 ps
     - +31.8 / +11.8 ps
   * - transmit pins at FF (one corner): hold / setup
     - +88.6 / +98.9 ps
     - +102.4 / +63.9 ps
   * - transmit data spread, SS / FF
     - 44.7 / 25.8 ps
     - 46.7 / 28.3 ps
   * - core_clk setup and hold after the stage's repair (both corners)
     - +3.2 / +2.2 ps
     - +7.3 / +1.6 ps

The largest groups (the pipeline, decompressor and compressor gates, 3,375 registers) lie between 304.6 and 338.1 ps at SS.
The spread that is left comes from single outliers: one decompressor register at 277.7 ps and the history and head memories, whose pins lie at the macros' edges up to 50 um from their leaves (292.9 to 350.7 ps).

The same script on the RTL of ``078d702`` (the forwarded clock's new stop and start, and the gates' enables from flops), through ``make -f flow/flow.mk LEVEL=cpe_lane cts transmit clock-groups`` from synthesis, gives 284.8 to 365.7 ps at SS (mean 317.8) and 175.0 to 231.7 ps at FF (mean 197.6).
Its transmit pins have +51.4 ps of hold and +16.7 ps of setup at SS, +107.0 and +72.4 ps at FF, with a data spread of 22.1 ps at SS and 11.0 ps at FF.
That lane then passed global routing with no overflow (core_clk setup +25.0 ps and hold +4.6 ps on the global route's estimate, both corners loaded) and detailed routing with no violation and no antenna miss, in 37 minutes on 4 threads.
It was not taken through the ECO, extraction or sign-off, and the RTL has changed again since (the line-rate change of ``runs/line_rate_2.rst``).
With that RTL the lane places at 65.6% and the same tree reaches 308.5 to 387.7 ps at SS and 183.1 to 231.2 ps at FF, with the transmit data spread at 26.2 ps at SS and 11.4 ps at FF.

What is open
============

The spread of 73 ps at SS is above the plan's 60 ps for the lane tree, and the mean of 311 ps is above its 260 ps.
The gates still sit beside the mux at the lane's east end.
A trial with every gate placed among its own registers gave the same arrivals to 0.1 ps, because the builder starts each tree at its registers' centre either way, so the wire from the mux is paid in front of the gate or behind it.
What is left of the insertion lies in the depth of each large gate's tree (five buffer levels of 27 to 33 ps below the gate at SS) and in the 70 ps from the pin through the mux and the root buffer.
The stage's own setup and hold lines still show the transmit pins at -180.1 and -162.0 ps, because they are read with both corners loaded; ``make transmit`` judges them one corner at a time (above).
The lane has not been routed with this tree, and the top's tree is unchanged.
