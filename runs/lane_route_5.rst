=====================================================
lane_route_5: the transmit stage and the tree's root
=====================================================

The lane's first sign-off run (:doc:`lane_route_4`) missed output hold on the transmit pins by 87.3 ps at SS.
This record follows the fix through the clock tree and the global route, on the frozen RTL (``dc0cb00``), with every stage run by ``flow/flow.mk`` on 8 threads from a clean build.

Transmit pins
=============

The hold check at a transmit pin compares the next data change, launched on core_clk's rising edge, with tx_fwd_clk's rising edge, which comes from core_clk's falling edge through ``u_clock_fall``.
On the clock tree database the path at SS read::

    1059.0 v u_link_tx.u_output_stage.u_clock_fall/CLK (SDFLx1_ASAP7_75t_R)
     148.7 v u_link_tx.u_output_stage.u_clock_fall/QN (SDFLx1_ASAP7_75t_R)
      98.7 ^ u_link_tx.u_output_stage.u_clock_pin/Y (XOR2x2_ASAP7_75t_R)
     -70.9   slack (VIOLATED)

Three things delayed the clock's rising edge against the data.
Through the ten stages of the tree the falling edge arrived 88 ps later than the rising one (432 against 344 ps), and the two edges share no pessimism removal, so the derates on the whole tree count too.
``u_clock_fall`` had become a scan flop whose QN also drove a 27 um wire to the next flop of its chain.
Its slow edge then slowed the XOR.

Trials on the clock tree database, one corner loaded, setup and hold at the transmit pins (ps):

.. list-table::
   :header-rows: 1

   * - Trial
     - SS hold
     - SS setup
     - FF hold
     - FF setup
   * - as built
     - -70.9
     - +60.6
     - +66.1
     - +93.3
   * - clock flops in x4
     - -7.5
     - +62.6
     -
     -
   * - chain wire taken off
     - -14.4
     - +54.8
     - +91.9
     - +90.6
   * - output flops on a buffer at the clock mux
     - -12.0
     - +79.5
     - +65.6
     - +108.0
   * - both
     - +75.6
     - +94.6
     - +91.4
     - +105.3

The flow now does both.
``flow/scan.tcl`` leaves the flops named in ``scan_exempt`` plain, which on the lane are the forwarded clock's toggling pair, and ``flow/cts.tcl`` takes the 21 output flops (``launch_flops``) off the tree as it does the receive capture flops, and clocks them from a buffer of their own on the core_clk mux.

The tree's root
===============

With that change every register of the lane was clocked about 120 ps later than before (a mean of 500 against 380 ps at SS).
The launch buffer sits at the output flops, 203 um from the core_clk mux, and the mux (AO22x2) drove that wire with the tree's root buffer, which took its edge from 30 to 111 ps.
Two other causes were ruled out first on the same placement: a tree of SLVT buffers put the registers at 434 to 488 ps, and clusters of 10, 8 or 40 sinks instead of the builder's own choice changed the mean by less than 20 ps, except 40, which was slower.
An early branch far from its mux now gets a feed buffer beside the mux, and the registers are back at 331 to 414 ps.
The transmit pins then meet hold by +26.6 ps and setup by +65.8 ps at SS (+89.4 and +98.4 ps at FF), with a data pin spread of 44.4 ps at SS and 25.6 ps at FF.

That is still over the lane's 300 ps from its clock pin to its registers.

Shift paths
===========

Hold repair now times the shift paths as well (``open_shift_paths`` in ``flow/common.tcl``).
On the first global route with it, the chain branches of the early-clocked launch flops missed hold by up to 155 ps, at ``u_decompressor.u_sender.next_data[9]``, because the transmit stage's nets were kept out of repair.
The flops' output nets are now left free.

Global route
============

Repair on the global route now follows the first route incrementally where fewer than 100 overflows are left (6 on this lane), with a setup margin of 30 ps.
The first route left 6 overflows, and after repair (setup reached its 30 ps margin, 457 hold buffers) the incremental route left no congested g-cell.
On the route's estimate, with the transmit pins left out, setup met by +142.7 ps at SS and hold missed by 26.3 ps at worst (``rsp_status_q``, the shift paths timed with it), since the incremental route after legalization moved some wires.
The level then had 39,315 cells at 56.2% utilization.

Detailed route and ECO
======================

Detailed routing took 68 minutes on 8 threads and ended clean, with no antenna violation:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8 to 10
     - 11
   * - violations
     - 14,217
     - 3,231
     - 2,829
     - 443
     - 144
     - 44
     - 31
     - 5
     - 2
     - 0

On the extracted wires the compressor's compare paths missed setup by 80.9 ps at SS (171 endpoints).
The estimate had put them at +142.7 ps, and the worst path shows why: a placement buffer that fans the second macro's select out to 16 loads took 266.6 ps, nearly all of it in the wire that reaches it across the history memories, and the launching flop was clocked 75 ps after the capturing one::

     24   60.3   34.1   73.4  619.0 v place3247/Y (BUFx10_ASAP7_75t_L)
     16   14.6   64.2  266.6  885.6 v place3246/Y (BUFx3_ASAP7_75t_SL)

The ECO's threshold swaps alone (75 cells) met setup, +0.1 ps.
Its first try crashed in the router's change callback, since the incremental mode was started only after the swaps; it now starts first.
``repair_design`` then stopped at once on 184 slew misses (``RSZ-0074``, no global route to buffer along), so those are left and reported.
Hold repair added 219 buffers and met hold with its 5 ps margin, and every wire was cleared for a full reroute of the level.

The reroute took 58 minutes and ended clean (14,351, 3,142, 2,910, 276, 29, 5, 5 and 0 violations by iteration).
Fill, extraction, the GDS and the views followed, and :doc:`lane_signoff_1` judged the result: setup -6.4 ps at SS on 3 endpoints, hold met everywhere, and 166 slew misses at SS.
