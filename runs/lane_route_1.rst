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
The pair gap grows from 12 to 20 um, so that each pair's gap can hold the compare lanes and address logic that read both of its members, and the inter-pair channels shrink from 20.5 to about 10.5 um, which carry only the narrower address and pointer paths.
The history pairs stay side by side, so that the matcher's four read buses meet between them.
The result at global route follows in the next run record.
