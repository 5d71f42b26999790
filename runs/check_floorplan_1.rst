=====================================================
check_floorplan_1: the floorplan check on bad inputs
=====================================================

``scripts/check_floorplan.tcl`` was run on the placed lane from :doc:`lane_place_2` with two bad inputs, to see each item fail.

A pin file with ``cz_valid`` moved to the west edge and ``rx_fwd_clk`` listed after the byte that should follow it (``tests/cases/check_floorplan/cpe_lane_wrong_order.pins``)::

    $ LEVEL=cpe_lane PINS=tests/cases/check_floorplan/cpe_lane_wrong_order.pins \
        openroad -exit scripts/check_floorplan.tcl
    FAIL pins: rx_fwd_clk is out of the file's order
        cz_valid is not on the west edge
        cz_valid is out of the file's order
    check_floorplan cpe_lane: 6 passed, 1 failed

and the database from before scan replacement (``ODB=build/flow/cpe_lane/2_3_pdn.odb``)::

    FAIL scan: _64540_ is a plain flop
        al_class\[0\]$_DFF_P_ is a plain flop

Both runs exited with 1; the same check on the placed database passes all seven items.
A missing database or limits file stops the check with a failure too.
The chain items cannot fail yet: the chains are not stitched, which the check reports.
