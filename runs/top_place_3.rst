=====================================================
top_place_3: the top on a die sized for its own logic
=====================================================

The top's own logic now synthesises to 50,093 cells and 6,994 um2 (RTL of commit ``af9e7ba``), with 11,432 flops and 233 clock gates, against 67,114 cells and 8,541 um2 in :doc:`top_place_2`.
On the old 310 x 500 um die the logic band would have been about 40% full, so the die is now derived from the lane's abstract and the top's synthesised area (``flow/cpe_top.tcl``).

Floorplan
=========

The core is eight lane heights and seven 8 um channels high, with one row of slack for each lane, since each lane is placed on the row grid.
Its width holds one lane, the logic band, the memory column and the memories' 1 um halo on either side of the band.
The band is sized for the cells after scan replacement and placement repair, which we take as 1.2 times the synthesised area, at 57% density:

    band = 1.2 x 6,994 / (0.57 x 498.2) = 29.6 um

With the lanes' present 248 x 55 um abstract, and the die rounded up to whole microns, this gives 299 x 501 um and a band 30.1 um wide.
A new lane outline changes the die at the next floorplan without an edit, and the script fails if the lane's LEF or the synthesis report is missing.
The lanes, channels, memory column and pins are placed as before.

Results
=======

Floorplan to placement took about 15 minutes on 4 threads, and the placement stage passed all its checks.
Timing is at SS with ideal clocks against the lanes' placement views, which have no clock tree paths, so paths inside the lanes and the lanes' insertion are not in these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_2
     - top_place_3
   * - die (um)
     - 310 x 500
     - 299 x 501
   * - cells from synthesis
     - 67,114
     - 50,093
   * - cells after repair, taps included
     - 77,419
     - 59,725
   * - cell area (um2)
     - 10,187
     - 8,438
   * - logic band density
     - 49% (42 um)
     - 56.2% (30.1 um)
   * - utilization, lanes counted as macros
     - 82.9%
     - 84.6%
   * - setup WNS / TNS (SS)
     - +7.7 ps / 0
     - +1.3 ps / 0
   * - hold WNS (SS and FF)
     - -10.5 ps
     - -12.2 ps
   * - placer density overflow / congestion estimate
     - 0.10 / 1.09
     - 0.10 / 1.08

The worst setup path starts at the AXI input ``m_axi_wready``, 625 ps into the cycle by its input delay, and ends at the write staging row register after 15 cells, two of them repeaters across the band::

    625.0  642.5 ^ m_axi_wready (in)
           ...
          1182.4 ^ u_write_staging.free_row[1][23]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)
      1.3   slack (MET)

Hold is not repaired before the clock tree.
No global route was tried on this placement.
The picture ``cpe_top_place.png`` was drawn after the scan chains were stitched into this placement, which moved few cells.
``scripts/placement_image.tcl`` now reads the database of the build folder that make passes to it, which it did not before.
