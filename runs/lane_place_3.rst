=========================================================
lane_place_3: the CI path with scan_en buffered
=========================================================

The lane's CI target ran from synthesis on the RTL as of commit ``eaf0996`` with the placement stage that releases ``test_mode`` and ``scan_en`` while ports and nets are buffered (see :doc:`lane_place_2`).
It took 547 s on 4 threads beside a top-level run.

The first attempt stopped in the floorplan check, which now saw every scan enable behind the new buffer tree::

    FAIL scan: _57701_/SE is not on scan_en
        al_class\[0\]$_DFF_P_/SE is not on scan_en
        and 4932 more

The check now follows each scan enable back through buffers to the port, and the same database passes all seven items.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_place_2
     - lane_place_3
   * - setup WNS / TNS (SS)
     - +54.8 ps / 0
     - +58.6 ps / 0
   * - hold WNS
     - -9.3 ps
     - -8.3 ps
   * - cells
     - 37,790
     - 35,357
   * - utilization
     - 55.4%
     - 52.7%
   * - placer density overflow / congestion estimate
     - 0.10 / 1.33
     - 0.10 / 1.30

The lower cell count comes from RTL changes between the runs.
No global route was tried on this database.

The same target run again with the final scripts of this stage, on the RTL as of ``8c69f34``, passed in 566 s at +38.5 ps of setup slack, -8.4 ps of hold, 36,195 cells and 53.3% utilization.
