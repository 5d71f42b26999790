=================================================
place_checks_1: the placement stage's own checks
=================================================

Each check that stops ``flow/place.tcl`` has been seen to fail on a bad input.

Constraints that match nothing.
  With the first version of the lane SDC, which named the receive buffer's Gray pointer registers by a name that synthesis had not kept, reading the SDC stopped the stage::

      [WARNING STA-0349] instance 'u_link_rx.u_buffer.write_pointer_gray*' not found.
      FLOW ERROR: .../constraints/cpe_lane.func.sdc: [WARNING STA-0349] instance ...

  The crossing is now bound by the synchronizers' first stages and the buffer's storage flops, whose names synthesis keeps.

Unconstrained endpoints.
  :doc:`top_place_1` stopped on the 32 lane scan outputs, and a later lane run stopped on 96 memory write-data bits that the RTL ties low, which OpenSTA had listed as unconstrained after the repairs although a fresh session sees their constant.
  The check now passes over a port that carries a generated clock, an endpoint whose driver is a tie cell or whose value is constant, and, until the chains are stitched, the scan outputs.

Macros and supplies.
  On the placed lane, one decode window memory was unfixed and moved onto its neighbour and one cell's VDD pin was disconnected, in a session that then ran the stage's procedures::

      problem: macro u_decompressor.u_window.u_window_even.u_macro is PLACED, not fixed
      problem: macros u_decompressor.u_window.u_window_odd.u_macro and u_decompressor.u_window.u_window_even.u_macro overlap
      problem: supply pin _33310_/VDD is not on a power net

  On the database as placed, both procedures report nothing.

``check_placement`` was not given a bad input here; it is OpenROAD's own check.
