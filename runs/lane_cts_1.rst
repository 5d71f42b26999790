==========================================
lane_cts_1: the lane's clock trees
==========================================

``flow/cts.tcl`` builds the lane's trees on the stitched database of commit ``2e19647`` (20 um pair gaps), sources the func SDC again with ``::clock_tree_built`` set, and repairs setup and then hold with SS and FF loaded.
The figures below are from its last run, on 4 to 6 threads; the stage took about 6 minutes.

What the stage does, and why
============================

Four runs led to the present script.

The first run built the trees as the placer left the clock gates, beside their registers, and hung each memory clock pin on its nearest register's leaf net after the tree.
Core_clk came out at 175 to 701 ps at SS with 526 ps of skew, and the tree builder balanced nothing::

    [INFO CTS-0033] Balancing latency for clock scan_clk
    [INFO CTS-0036]  inserted 0 delay buffers
    [WARNING CTS-0179] No paths found for pin u_link_rx.u_buffer.read_pointer_gray\[3\]$_SDFFE_PN0P_/CLK.

``scan_clk`` reaches both clock muxes, so the builder takes both trees as scan_clk's, and the func SDC's case analysis blocks scan_clk there, so it finds no arrival to balance by.
The stage now deletes scan_clk before the tree; the SDC is read again afterwards.
The builder then balanced core_clk and rx_fwd_clk with 14 and 4 delay buffers.

Each unit's clock gate sat at the head of a trunk of its own, with the compressor's pipeline gate behind the compressor gate, and the RTL's ICGx1 drove its tree's root wire with a 200 ps slew.
The stage now puts each clock mux beside its clock pin and every clock gate beside its mux, so that each unit's tree starts at the root, and swaps the gates to ICGx4.

The memory pins were hung on the nearest register's net, but the pin's position was read wrongly, and all eight compressor memory clocks landed on one leaf (273 fF, 1,034 ps).
They now go on the leaf whose buffer is nearest among their own registers' leaves; clock gates no longer count as registers there.

With two corners loaded, the forwarded clock's latency mixes them, and hold repair strung fourteen buffers on each transmit pin, which cost 970 ps of setup there.
The output stage's gates, port buffers and the nets they drive are now dont-touch during repair, and ``flow/transmit.tcl`` judges the transmit pins with one corner loaded (``make -f flow/flow.mk transmit``).

Results
=======

Latencies are the latest arrivals at SS, counted from the clock's edge at the input driver; the driver and port take about 54 ps of that.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Plan
   * - core_clk, registers: median / 95th percentile / latest
     - 491 / 504 / 557 ps
     - 300 ps from the pin
   * - core_clk, memory clock pins
     - up to 679 ps (``u_table0``)
     - on the register tree
   * - rx_fwd_clk, the 19 capture flops
     - 261 to 266 ps
     - 200 ps from the pin
   * - rx_fwd_clk skew (report_clock_skew, SS)
     - 146 ps
     -
   * - transmit data pins' arrival spread, SS / FF (one corner loaded)
     - 46.9 / 20.5 ps
     - matched
   * - setup WNS / TNS, SS, all groups
     - -257.3 ps / -13,161 ps
     -
   * - setup, core_clk group
     - -51.9 ps
     -
   * - hold, inside the lane (SS and FF)
     - -0.5 ps
     -
   * - transmit pins, one corner: setup SS / FF
     - -0.6 / +69.3 ps
     -
   * - transmit pins, one corner: hold SS / FF
     - -11.4 / +84.8 ps
     -
   * - cells / utilization
     - 39,654 / 56.1%
     - 36,161 / 53.3% before
   * - hold buffers
     - 2,390 (+2.5% area)
     -

The stage's WNS of -257.3 ps and hold of -272 ps are the transmit pins with both corners loaded, which the one-corner check replaces.
Most hold buffers sit on SI pins, whose paths in func are the shift paths of one clock root, and on the four ``scan_in`` nets, whose input delay counts from scan_clk's mean arrival, which is zero in func since scan_clk reaches no register there.

Open
====

Insertion is about 440 ps from the pin for core_clk and 210 ps for the capture flops, against the plan's 300 and 200 ps.
The deepest branch is the compressor's pipeline gate behind the compressor gate; the builder still puts two buffers on the short net between the mux and the gates and two between the gates, and then delays every other branch by up to five buffers (about 105 ps) to match it.
The memories are clocked up to 190 ps after their registers (``u_table0``), which is likely part of the -51.9 ps on the compressor's core paths.
The transmit pins miss by 0.6 ps of setup and 11.4 ps of hold at SS, judged alone, and are kept out of repair, so they need a hand balance of the output stage.
Sign-off was not run on this stage, and shift mode was not timed.
