=====================================================
top_place_6: the top's outline within 151,000 um2
=====================================================

The top's die was 251 x 621 um (155,871 um2) against the outline goal of 151,000 um2.
Its logic band had been widened from 24.1 to 34.1 um together with the AXI pin spans (:doc:`top_place_5`), after the 695 overflows of :doc:`top_route_1`, and the two changes had never been tried apart.
We kept the pin spans and tried narrower bands, first alone and then with narrower channels between the lanes.

With the spans and a band at 53% density (25.7 um), the die is 243 x 621 um and the placement itself routes globally with no overflow.
After the clock tree and its repairs, which add some 13,600 cells, 74 overflows are left, all on M4 and M6 within 12 um inside the east edge of lanes 2 to 5, where the band's nets reach the lanes' pins.
That is the spot of :doc:`top_route_1`'s overflow, on a tenth of its scale, so the band still sets the pin access of the middle lanes.
The channels between the lanes carry no pins and no bus, since every lane pin faces the band, so we took the height from them instead: 6 um channels (the specification allows up to 12) and a band at 45% density (30.3 um) give a die of 248 x 607 um, 150,536 um2, and that layout routes globally with no overflow after its tree and repairs.

``flow/cpe_top.tcl`` now has ``band_density 0.45`` and ``block_channel 6``.
The band is sized from the top's synthesized area, so it shrinks a little further with the smaller top of :doc:`top_size_2`.

Runs
====

Each trial ran ``make -f flow/flow.mk LEVEL=cpe_top global_route`` in a clone of its own on 2 or 3 threads, with trial lane views written from the routed lane of ``078d702`` (no ECO, no fill) and the tree script as of ``8ca6d8b``, since no final lane of the current RTL existed.
The 53% trial has the top's RTL of ``6dde6d8``, the 45% trial that of ``75f6937`` (the smaller top).
A global route of each placement alone, without tree or repair and in a session of its own with the stage's layer adjustments, judged the floorplan before the tree.
Timing at these stages is not judged here: it rests on the old top tree and on trial views.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Figure
     - 34.1 um band, 8 um channels (``top_place_5``)
     - 25.7 um band, 8 um channels
     - 30.3 um band, 6 um channels
   * - die (um)
     - 251 x 621
     - 243 x 621
     - 248 x 607
   * - die area (um2)
     - 155,871
     - 150,903
     - 150,536
   * - cell area at placement (um2)
     - 8,510
     - 8,554
     - 8,387
   * - placer congestion estimate
     - 1.03
     - 1.04
     - 1.09
   * - global route of the placement alone
     - 0 overflows, 3 extra rounds
     - 0 overflows, 16 extra rounds
     - 0 overflows, 6 extra rounds
   * - global route after tree and repair
     - 0 (``top_route_2``)
     - 74 (M4 36, M5 2, M6 36)
     - 0
   * - cells after the global route's repair
     - 
     - 73,834
     - 72,614

The first column's placement is that of the tree trials of :doc:`top_cts_3`, routed globally here in the same way.

With the new trunk
==================

The outline was then taken through the tree and the global route again with the top's trunk of :doc:`top_cts_3`, the top's RTL of ``e8ed2f3`` (lanes on the mux's output) and the same trial lane views, in a clone of its own on 6 threads.
The tree stage first stopped with ``EST-0104`` (inconsistent parasitics state) after an ``insert_buffer`` on a net with one load, which the 34.1 um layout had not met, and ends since the tree script makes those buffers in the database (``e6a3210``).
Its lane pins are 254.4 ps after the ``core_clk`` pin at SS, and the balance target is 570.4 ps.
The first global route had no overflow (21.6% of the capacity used).
Repair on it took 64 setup endpoints from -155.6 ps, the worst at ``u_write_staging.free_row[5]``, to the repair's margin, and then began on 2,852 hold endpoints, the worst -355.0 ps at ``u_lane_3/scan_in[1]``, which had not ended when this record was written.

Not done
========

No trial was routed in detail, and none used views of a final lane.
The narrower channels leave less room for the trunk's vertical wires between the lanes, which run in the band and did not need the channels in :doc:`top_cts_3`.
