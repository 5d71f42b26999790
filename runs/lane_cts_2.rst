==================================================
lane_cts_2: the lane's trees on the 196 x 70 lane
==================================================

``flow/cts.tcl`` of commit ``9be4fa5`` built the trees on the stitched database of the new outline (:doc:`lane_route_2`, +68.1 ps at placement, 36,414 cells), on 4 threads in about 8 minutes.
Three things changed since :doc:`lane_cts_1`: the receive capture flops leave the tree and hang on a buffer of their own at the clock mux's output, every memory clock pin gets its own buffer beside it at the leaves' level, and the clock mux's select inverter moves with the mux.

Results
=======

Latencies are at SS from the clock's edge at the input driver, which with the port takes about 46 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_cts_1 (248 x 55)
     - lane_cts_2 (196 x 70)
   * - core_clk registers, median / latest
     - 491 / 557 ps
     - 490 / 506 ps
   * - core_clk memory clock pins, latest
     - 679 ps
     - 540 ps (``u_table0``)
   * - rx_fwd_clk capture flops
     - 261 to 266 ps
     - 59 ps
   * - rx_fwd_clk FIFO registers, latest
     - 266 ps
     - 281 ps
   * - setup WNS, core_clk group, after repair
     - -51.9 ps
     - +27.6 ps
   * - hold WNS inside the lane, after repair
     - -0.5 ps
     - -4.6 ps (shift paths into the output stage)
   * - transmit data spread, SS / FF (one corner)
     - 46.9 / 20.5 ps
     - 21.4 / 10.6 ps
   * - transmit pins, setup SS / FF (one corner)
     - -0.6 / +69.3 ps
     - +29.7 / +80.9 ps
   * - transmit pins, hold SS / FF (one corner)
     - -11.4 / +84.8 ps
     - -14.0 / +83.8 ps
   * - slew over the limit
     - not listed
     - test_mode at the receive clock mux, 359 ps against 320
   * - cells / hold buffers
     - 39,654 / 2,390
     - 39,378 / 1,809

The memory clock pins no longer load a leaf: in ``lane_cts_1`` one leaf carried a memory's two 25 fF clock pins and seven flops, with a 189 ps slew.
Of the 1,809 hold buffers, 571 end on a scan flop's SI pin and 657 drive another hold buffer, so most of them pad shift paths between neighbours in a chain.
The kit's delay cells were allowed for hold repair, but the repair chose none of them.

The core_clk path to a compressor pipeline register shows where the insertion goes::

      46.3 ^ core_clk (in)
      73.5 ^ u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
      40.9 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
      28.2 ^ clkbuf_1_1__f_clk/Y (BUFx12_ASAP7_75t_L)
      38.6 ^ u_compressor_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
      42.1 ^ clkbuf_0_compressor_clk/Y (BUFx12_ASAP7_75t_L)
      24.6 ^ clkbuf_1_0__f_compressor_clk/Y (BUFx12_ASAP7_75t_L)
      20.8 ^ u_compressor.u_pipeline_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
     175.2   five levels of BUFx12 and a BUFx8 leaf
     490.3 ^ u_compressor.u_matcher.select_next_word[24]$_DFF_P_/CLK

The compressor's pipeline gate sits behind the compressor's unit gate, so its branch is two gates and two buffers deeper than the others, and the builder delays the decompressor's branch by four buffers and the free-running one by seven to match it.
The tree builder also moved the core clock mux from its pin to the middle of the lane (x 97 um), so the 98 um wire from the pin is driven by the port.

Open
====

Insertion is still about 440 ps from the pin against the plan's 300 ps.
Driving the pipeline gate from the free clock, with the unit gate's enable folded into its own, would remove about 90 ps from the deepest branch and most of the balancing buffers; that is an RTL change in the compressor, not yet made.
The transmit pins miss hold by 14.0 ps at SS: the clock's rising edge comes from a falling-edge flop through the tree's falling edge, which is about 175 ps slower than the data's rising-edge path at SS, and 5% derates on paths that CRPR does not share (a rising and a falling edge) leave 15.7 ps of window in all.
Shift mode was not timed.
