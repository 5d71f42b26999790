=====================================================
lane_route_1: why the lane's global route overflows
=====================================================

The trial global route of :doc:`lane_place_2` left 3,440 overflows, 2,189 of them on M2, while M4 was a third used and M5 a sixth.
This record reads that route's congestion report, tests one floorplan change at global route, and gives the change that the flow now makes.
Every route here used the platform's 25% capacity margin on M2 to M5, so the runs compare.

Reading the report
==================

The report lists every congested g-cell (0.57 um square) with its capacity, usage and the nets through it.
Summed by position, most of the overflow is not in the logic at all but over the memories, in g-cells whose horizontal capacity is zero, since the register files block M1 to M4 and M5 runs vertically:

.. list-table::
   :header-rows: 1

   * - x (um)
     - over
     - overflow in g-cells of zero capacity
   * - 82 to 91
     - ``g_macro[1]`` (history, copy A, east member)
     - 315
   * - 111 to 120
     - ``u_table0`` (hash heads, west member)
     - 1,487
   * - 131 to 138
     - ``u_table1``
     - 166
   * - 160 to 169
     - ``u_even_links``
     - 298

The nets named there are the history read data (``u_history.g_macro[0].u_words.read_data[*]``), ``compare_bytes`` and the matcher's ``matched`` bits.
The rest of the overflow, on g-cells with capacity, sits above the heads pair (x 100 to 125, y 30 to 50), where the compare logic was placed.

The cause is the pair arrangement.
Each pair's pins face its shared 12 um gap, but the matcher that reads the history copies is too large for that gap, so the placer puts it above and beside the pairs.
A read bus that leaves its gap sideways has to cross the neighbouring memory, where no horizontal layer is free, or climb 28 um to the band above the memories, which the lane's other horizontal traffic already fills.
The router chose to cross, which is the overflow over the macros.

Test: history pairs side by side
================================

To see how much the distance between the history copies and the compare logic counts, the same RTL was placed with the pairs in the order window, heads, links, history A, history B, and global-routed the same way (a scratch copy of the flow, not committed):

.. list-table::
   :header-rows: 1

   * - Layer
     - lane_place_2 (usage / overflow)
     - history pairs side by side
   * - M2
     - 60.3% / 2,189
     - 57.2% / 1,973
   * - M3
     - 62.9% / 221
     - 57.6% / 335
   * - M4
     - 33.7% / 939
     - 27.9% / 469
   * - M5
     - 17.4% / 91
     - 16.3% / 167
   * - total demand
     - 542,685
     - 496,224
   * - total overflow
     - 3,440
     - 2,944

Setup slack at placement was +55.4 ps.
Demand fell by 8.6%, but the overflow only moved: 1,684 of it now lay over the two members of history A (x 160 to 190), whose read buses cross them to reach the compare logic beside the pair.
So shorter buses alone do not fix it; the buses must stop crossing the memories.

Fix
===

The flow now keeps both changes.
The pair gap grows from 12 to 20 um, so that each pair's gap can hold the logic that reads both of its members, and the inter-pair channels shrink from 20.5 to about 10.5 um.
The history pairs stay side by side, so that the matcher's four read buses meet between them.
The placed database of commit ``2e19647`` (+56.6 ps at SS with ideal clocks, 36,161 cells) was global-routed the same way, outside the flow:

.. list-table::
   :header-rows: 1

   * - Layer
     - lane_place_2
     - pairs side by side
     - 20 um gaps, pairs side by side
   * - M2
     - 60.3% / 2,189
     - 57.2% / 1,973
     - 55.2% / 1,553
   * - M3
     - 62.9% / 221
     - 57.6% / 335
     - 56.3% / 259
   * - M4
     - 33.7% / 939
     - 27.9% / 469
     - 27.8% / 259
   * - M5
     - 17.4% / 91
     - 16.3% / 167
     - 13.1% / 111
   * - total demand
     - 542,685
     - 496,224
     - 475,937
   * - total overflow
     - 3,440
     - 2,944
     - 2,182

::

    [INFO GRT-0018] Total wirelength: 358221 um
    [INFO GRT-0303] Global routing runtime = 00:20:36

The overflow on g-cells with capacity, in the logic, fell to 367, but 1,806 is still over the history memories, and 540 of the nets named there are history read data.
The matcher's compare logic was placed in the 10.5 um channel between the two history pairs (x 192 to 202), not in the pair gaps, so every member's read bus still crosses a macro: ``g_macro[1]`` and ``g_macro[2]`` their own body, ``g_macro[0]`` and ``g_macro[3]`` their partner's.
The compare lanes evidently read both copies, or share the lookahead bytes and the selection logic strongly enough that the placer keeps them together.

The flow's own stage (``flow/global_route.tcl`` on the clock-tree database of :doc:`lane_cts_1`, same settings) was stopped after 42 minutes.
After each round of 50 extra iterations the router took the non-default rule off one clock net and began again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_compressor.pipeline_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_u_compressor.pipeline_clk

With 680 clock nets that does not converge, so the judgement above rests on the route of the placed database, and no route picture was drawn.

Open
====

The lane does not yet route globally without overflow, so detailed routing, fill, the GDS and the routed views were not run.
The next step is to make the compare logic's place match the pins: either a placement region for each compare lane inside its own pair's gap, if the lanes are separable by copy, or the history members oriented with their pins toward the compare channel and the channel widened, so that at most the outer member of each side climbs over its neighbour.
Layer adjustments were not tried again: the overflow is on g-cells whose capacity the memories' blockages set to zero, which no adjustment changes.
