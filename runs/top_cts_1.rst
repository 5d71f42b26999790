=================================
top_cts_1: the top's clock trees
=================================

The clock tree stage ran on the stitched placement of :doc:`top_place_4`, with ``flow/cts.tcl`` and two lines that source ``flow/cts_blocks.tcl`` for a level with hardened blocks, one before the tree builder and one after it.
The lanes' placement views have no clock insertion, so lane outputs seemed to arrive some 470 ps early against the top's propagated clock, and hold repair stopped at its buffer limit (``RSZ-0060``, 12,492 buffers, -310 ps left at ``cmd_line[16]``).
This run therefore read views of the lane written by ``flow/views.tcl`` with ``VIEWS_FROM=4_cts`` from the lane's clock tree database of 01:03, in a folder of its own (``build/topflow_tree/cpe_lane``), beside the lane's LEF.
Those views carry the lane's clock tree paths, 422 to 520 ps at SS and 261 to 331 ps at FF from its ``core_clk`` pin.
The stage took 32 minutes on 4 threads.

How the tree is built
=====================

The lanes take ``core_clk`` straight from the port, and the top's own registers sit behind ``u_core_clock_mux``.
Left on the port net, the lanes' pins went to the builder's macro tree, which delayed them to the latency of the register tree:

The first two trials below ran on the placement of :doc:`top_place_3`, around the 248 x 55 um lane, and the last two on this one.

.. list-table::
   :header-rows: 1

   * - Trial
     - lane pins (SS)
     - top registers (SS)
   * - stage as for the lane, lanes without insertion
     - 856 to 973 ps
     - from 408 ps
   * - the lane's insertion (432 ps) given as a clock tree path in its view
     - 396 to 503 ps
     - 768 to 907 ps
   * - clock gates among their registers, builder's balancing
     - 384 ps, after a hand balance
     - 722 to 936 ps
   * - this run
     - 281.1 to 282.1 ps
     - 715 to 801 ps

``prepare_block_clocks`` takes the lanes' clock pins off the port net and puts each clock gate that drives only registers back at the middle of its registers, where the stage had put every gate beside its mux.
With 231 gates at the root, each gated tree would start with a trunk across the 618 um band.
``connect_block_clocks`` then works on the builder's result.
The two gates that drive other gates (``u_staging_clock_gate`` and ``u_return_clock_gate``) go straight onto the mux output, since the builder had built their trees behind a leaf of the tree above them.
The builder's 162 delay buffers come out, and every register group (those of each gate and the ungated ones) is delayed, ahead of its gate or its own tree, to the latest group's mean arrival, 748.4 ps at SS (``u_axi_manager.u_w_clock_gate``).
That took 1,182 BUFx4 of 25.4 ps, and every group's mean ended within 30.2 ps of the target.
The eight lane pins get a binary tree of seven BUFx12 from the port, one buffer at the middle of each half of the stack, just east of the lanes.
The lanes' insertion is the middle of their clock tree paths at SS, 470.8 ps, and with the pins at 281.6 ps the registers came out 7.6 ps ahead of the lanes' registers, less than a delay buffer, so nothing more was added.

``rx_fwd_clk`` reaches each lane from its pin unbuffered, since the builder skips nets with one sink (``CTS-0041``), and ``tx_fwd_clk`` leaves each lane through one port buffer, as each transmit data pin does.
The nets from the lanes' transmit pins to their port buffers, and the forwarded clocks' own port nets and buffers, are kept out of repair, because with both corners loaded the forwarded clocks' latency mixes them.
Without that, hold repair stopped on a lane's transmit pin (``RSZ-3009``).

Results
=======

Each figure comes from a session with one corner loaded and the func constraints.
The lane figures add the lane pins' arrival to the clock tree paths of the lane's views, so they rest on those views.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - core_clk, top registers (11,315)
     - 715.3 to 801.0 ps, mean 744.7
     - 384.3 to 449.0 ps, mean 405.0
   * - core_clk, memory clock pins
     - 756.6 to 832.4 ps
     - 403.2 to 451.7 ps
   * - core_clk, lane clock pins
     - 281.1 to 282.1 ps
     - 179.5 to 180.5 ps
   * - core_clk, lane registers (views)
     - 703 to 802 ps
     - 441 to 511 ps
   * - core_clk skew, top and lane registers
     - 98 ps
     - 127 ps
   * - reg_clk registers (117)
     - 186.7 to 194.5 ps
     - 101.4 to 107.5 ps
   * - rx_fwd_clk, pin to lane pin
     - 12.4 ps
     - 5.6 ps
   * - transmit data pins' spread per lane
     - 32.5 to 35.1 ps
     - 19.2 to 20.8 ps
   * - setup WNS / TNS
     - -85.1 ps / -2,796 ps
     - +67.9 ps / 0
   * - hold WNS / TNS
     - -56.9 ps / -6,710 ps
     - -79.4 ps / -79.4 ps

By group at SS, setup is -85.1 ps in core_clk, -24.9 ps on the ``core_rst_n`` bound to lane 0, +28.4 ps on the transmit pins and +361 ps or more on the receive pins.
The core_clk misses are the AXI write-ready paths into ``u_write_staging.free_row``.
Their input delay counts from the reference register's late clock arrival (787.5 ps), while the capturing register's clock is taken early (644.6 ps after the edge), so the 5% derates on a tree of some 750 ps take most of the margin::

    625.0 1412.5 ^ input external delay
          1922.6   data arrival time
          1894.6 ^ u_write_staging.free_row[0][21]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    -85.1   slack (VIOLATED)

Hold misses at SS are the transmit pins (-56.9 ps, every lane alike) and one scan input, ``u_registers.u_read_data.stored_n[30]/SI`` (-45.6 ps, -79.4 ps at FF), at the head of a chain, whose hold check in func counts from a scan_clk arrival of zero.
Before hold repair 7,060 endpoints failed, and repair added 12,384 buffers.
With the tree and the delay buffers, the stage ends with 77,306 cells and 10,100 um2 of cell area (8,598 um2 before it), 67.7% of the logic band.

What is open
============

Insertion is about 745 ps at SS for every register, against 600 ps.
The lanes' own trees take 422 to 520 ps against a plan of 300 ps, and the lane pins 281.6 ps against 250 ps.
The top's own groups take 400 to 750 ps unbalanced, as the band is 618 um tall and the gates' trees hang from a leaf of the builder's tree, so the top alone cannot bring the total under 600 ps.
Skew over the lanes' and the top's registers is 98 ps at SS and 127 ps at FF, and the memories' clock pins come up to 31 ps after the latest register: the balance is made at SS, and at FF the lanes' registers come about 70 ps after the top's, since their trees shrink less between the corners.
The transmit pins' hold miss at SS is the lanes' own window, which the top passes through unchanged.
Flat timing (``make flat-timing``) and sign-off were not run on this stage, and shift mode was not timed.
