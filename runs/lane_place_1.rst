==========================================
lane_place_1: first placement of the lane
==========================================

The first synthesis of the full lane (RTL as of commit ``cc9f06d``) gave 36,705 cells and 4,562 um2 of standard cells, against the 22,000 cells of the first estimate.
With the ten register files (2,434 um2) and a starting utilization of 54%, the core needs 12,956 um2.
The lane's height stays at 55 um, because eight lanes and seven 8 um channels must fit the top's 500 um west edge, so the die became 248 x 55 um in place of 180 x 55.

The floorplan reported::

    [INFO IFP-0101] Core BBox: (  1.080  1.080 ) ( 246.888 53.730 ) um
    [INFO IFP-0104] Effective utilization:                0.541

Placement met setup with the scan flops swapped in and the RTL's clock gates in place:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS (SS)
     - +11.2 ps / 0
   * - hold WNS (SS, FF, ideal clocks)
     - -11.4 ps
   * - cells after repair
     - 39,574
   * - utilization
     - 57.6%
   * - routing congestion estimate (placer)
     - 1.33

The worst paths were in the decompressor's token decoder (``u_decompressor.u_token.offset[3]`` to ``offset[2]``, +11.2 ps) and from the history copy B macro to the matcher's select register (+16.9 ps).
The placer could not bring its congestion estimate to its target (``GPL-0089 ... could not reach target``), which :doc:`lane_place_2` followed up with a global route.
Hold is not repaired before the tree.
