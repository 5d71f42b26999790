=====================================================
lane_route_4: the history gaps and the clock roots
=====================================================

Detailed routing of :doc:`lane_route_3` stalled at 24 to 41 violations, shorts on M4 over the inner history memories.
This record finds their cause in the global route and gives three floorplan trials on the frozen RTL (``dc0cb00``), each run from the floorplan through the global route with the stage scripts on 8 threads.

Cause
=====

The 122 overflows that the global route of :doc:`lane_route_3` left were one unit over a capacity of zero, on about twenty nets between the two history gaps, low down (x 140 to 150 um, y 1 to 15 um)::

    violation type: Horizontal congestion
        srcs: net:_11300_
        comment: capacity:0 usage:1 overflow:1
        bbox = (144.7800, 12.5400) - (145.3500, 13.1100) on Layer -

Net ``_11300_`` joins a NAND2 at (136.2, 9.2) in the first history gap to an AO21 at (168.8, 9.5) in the second.
Every compare reads all four history memories through a four-way select (``cpe_lz_matcher``, stage 9), so the placer spreads that logic over both gaps, where the straight line between them is short.
No layer below M5 runs horizontally across a memory, so such a net must climb out of one gap, cross the band and come down into the other.
The router found no room for that climb: counting the guides that cross a line at y = 25 um, near the memories' top edge, the M3 and M5 demand in the gaps' g-cells was 23 to 31 against about 24 tracks.
The detailed router then kept the guides across the memories, and its last violations were those shorts.
The gaps themselves were not crowded with cells (32% and 36% below 23 um).

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement WNS (ps)
     - Global route overflow
     - Wirelength (um)
   * - :doc:`lane_route_3`: pairs in one row, 16 um gaps
     - +45.3
     - 122
     - 337,455
   * - second history pair at the north edge, east of the first
     - +70.0
     - 14,730
     - 395,910
   * - 30% density cap in the gaps below 23 um
     - +5.4
     - not routed
     -
   * - pairs in one row, 20 um history gaps
     - +68.6
     - 0
     - 327,543

The second history pair at the north edge (``R180`` and ``MX``, pins still facing its gap) left the compares free space on all sides, and placement gained 25 ps.
But the path between the two gaps then ran through the 12 um between the first pair's top and the second pair's bottom, the placer packed the whole compare into it, and the route overflowed by 14,730 there (x 140 to 170 um, y 20 to 60 um, up to 47 over on one g-cell edge).

A placement blockage with a 30% density cap over the gaps' low rows was taken as a full blockage: no cell was placed there, the endcaps in those rows failed the placement check (``DPL-0033``), and setup fell to +5.4 ps.

Widening the two history gaps from 16 to 20 um adds a quarter to their vertical tracks.
The width came from the two core ends, which now keep 6 um each instead of 12 and 8: the transmit launch flops at the west end need a few rows only, and the top's ports reach the band through the east end's 6 um.

Clock roots
===========

The tree builder moves each clock mux to the middle of its tree, which left the core_clk port driving 99 um of wire into the mux (30 fF, an 82 ps port delay with a 133 ps slew, and then 79 ps in the mux).
``flow/cts.tcl`` now moves the mux back beside its port after the tree is built and puts a root buffer beside it for the trunk.
The capture flops, whose buffer hangs on the mux output, are now clocked 39.5 ps after the rx_fwd_clk pin instead of 59 ps.

Repair on the global route
==========================

With 20 um gaps the first global route had no overflow, and neither had the route after repair.
Its estimate still missed setup by 189 ps, 139 ps of it on the history compares (``g_macro[2]`` to ``select_high_head``), where an INVx1 on a memory's read pin drove 18 fF at a 295 ps slew.
Repair had barely started on them::

    final |       0 |     157 |       24 |      0 |     9 |    +0.0% | -188.545 |   -19078.9 |    -3438.9 |     19 | tx_valid
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst endpoints were the transmit pins, which with both corners loaded read up to 300 ps off and which repair may not touch, so ``repair_timing`` stopped there.
The tree, global route and ECO stages now set those pins false while they repair, and restore them after, since they are judged one corner at a time (``flow/transmit.tcl``).

With the pins left out, repair at the tree found no setup miss on its placement estimate and added 2,102 hold buffers, most of them ahead of the memories' data and address pins.
On the global route it reached +1.4 ps on the first route's estimate, but the fresh route after repair put the history read nets back at -201.6 ps (TNS -7.2 ns with the transmit pins).

Detailed route and ECO
======================

Detailed routing (``flow/route.tcl``, 8 threads, 58 minutes beside other runs) ended clean:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations
     - 13,286
     - 2,679
     - 2,345
     - 259
     - 45
     - 0

and no net breaks an antenna rule.
The first extraction then stopped on net names that the tree stage had made from escaped instance names::

    [ERROR STA-1670] .../5_3_eco_before.spef line 28567, syntax error

``flow/cts.tcl`` now drops the escapes; on this database the 16 names were corrected by a one-off script before the ECO stage ran.
On the extracted wires the history compares missed by 231.8 ps at SS (96 endpoints, TNS -5.35 ns).
``repair_timing`` on the routed database first crashed in buffer removal (signal 11 in ``rsz::Resizer::stitchTrees``) and then stopped in buffering (``RSZ-0074``, no global route to build a tree from), so the ECO stage now only sizes cells and swaps their threshold voltage::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -231.807 |   -16470.9 |    -5351.9 |     96 | ...select_high_head\[15\]$_DFF_P_/D
    final |       0 |     169 |        0 |      0 |     0 |    +0.0% |    0.865 |   -15579.6 |        0.0 |      0 | ...select_open\[0\]$_DFF_P_/D

Hold repair then added 165 buffers, and the 1,305 nets that changed were rerouted.

The first ECO cleared only the changed nets' wires and routed again, and the detailed router's first pass reported 558,022 violations, since it took every net from its guides again while the old wires stood.
A second try cleared every wire and kept the guides; its first pass had 2,908 violations, and the machine was replaced before it ended, so no routed ECO result of this run was kept.
The lane's first sign-off run read the database before that ECO.

Changes that follow
===================

- ``flow/global_route.tcl``: with no overflow left, repair runs on the first route and only the nets that it changes are routed again, with a setup margin of 30 ps for what detailed routing adds.
- ``flow/eco.tcl``: threshold swaps first, which keep every wire, then sizing and hold buffers with a full reroute only if a miss is left.
- Hold repair at the tree, the global route and the ECO frees ``test_mode`` and ``scan_en``, so that the shift paths are repaired too (the first sign-off run missed shift hold by 39.5 ps at ``u_link_rx.u_buffer.u_write_pointer_sync``).
