==========================================
top_signoff_2: the top's first whole run
==========================================

The top of :doc:`top_route_4`, with the lane of :doc:`lane_signoff_2` merged in eight times, was judged by ``signoff run signoff/cpe_top.toml -j 12 --record`` in its clone at ``04cabca``, with the lane's own sign-off folder for the levels check.
The run took 1 hour 13 minutes and ended with a verdict, the first at this level: ``SIGNOFF FAIL cpe_top``, 19 checks passed, 6 failed (rtl, routing, lvs, parasitics, slack, electrical) and 3 open under pending rows (size, clocks, goals).
Routing, lvs and parasitics failed only because their pending rows from :doc:`top_signoff_1` no longer had anything under them; those rows are gone from ``tb/pending``.

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - :doc:`top_signoff_1`
     - this run
   * - design, structure, bench, coverage, mutants, gatesim, equiv, crossings, macros, placement, grid, corners, power, ir, sdc, constrained, exceptions, levels
     - passed (rtl, drc, levels not ended)
     - passed; coverage 99.5% of lines and 99.0% of branches, mutants 29 of 30 and 16 of 20, IR 0.93% on VDD and 1.19% on VSS against 2%, 430.5 mW at TT on the workload
   * - drc
     - not ended
     - passed on 328 of the die's 1,638 windows (the command's draw); 187,610 markers in 17 rules that stock blocks break too are not judged
   * - routing, lvs, parasitics
     - 162 nets open, about 7,500 corner-spacing markers, 2 supply shorts at east pins
     - no open, no short, every loaded net with parasitics
   * - rtl
     - not ended
     - failed: 1 of 629 outputs, 3,230 of 10,942 registers and 96 of 1,757 macro inputs do not match the RTL
   * - size
     - 48,379 cells against 48,000
     - the same
   * - electrical
     - 90 slew pins at SS
     - 71 slew pins at SS (17 at TT, 19 at FF), worst ``place13949/A`` at 404.8 ps; 1 pin over its capacitance limit at FF, ``_61031_/Y`` with 23.1 fF against 23.04
   * - clocks
     - clock slew 192.1 ps, port skew 86.2 to 110.2 ps
     - clock slew 190.4 ps at TT at ``u_axi_manager.u_aw.stored_n[16]/CLK`` (21 pins over 60 ps), core_clk port skew 64.5, 77.7 and 88.6 ps at SS, TT and FF against 62.5 ps (2 to 4 of 667 port registers)
   * - slack
     - 8 of 42 items failed
     - 8 of 43 items failed: the seven below, and the pending row of shift setup, under which nothing failed
   * - goals
     - 1,769 bytes per 1,000 cycles against 2,000
     - the same

The slack items that failed::

    setup/func/SS:         -69.2 ps, rst_n (the core reset synchronizer) to u_staging_clock_gate.u_icg/ENA; 1 endpoint
    output_hold/func/SS:   -32.0 ps, u_lane_0/tx_data[0] to tx_data[0]; 103 of 529 endpoints
                           (output setup +39.0 ps at SS)
    hold/func/TT, FF:      -10.6, -26.9 ps; 19 and 472 endpoints, worst at FF sw_lane[2] to
                           u_axi_manager.w_data_n[254]/SI
    hold/shift/SS, TT, FF: -41.8, -35.0, -30.8 ps; 47, 212 and 631 endpoints, worst reg_wdata[1]
                           to access_wdata[1]/D at SS and m_axi_rdata[140] to read_data[140]/D at FF

Shift setup now passes: the reset ports' bound in shift is one scan_clk period (``8521ccd``), where :doc:`top_signoff_1` had -221.3 ps with one core_clk period.

Causes
======

The opens and corner-spacing markers are gone with the ECO that puts its swaps onto the routed database as read (``a03c3c8``), and the shorts with the straps that end at the core's edge (``6fb7805``).

The setup miss is a root gate's enable again: the gate is clocked at the root, about 400 ps ahead of the registers that drive its enable.
The hold, slew, capacitance and clock-slew misses are what an ECO with buffers and a reroute would mend; the top's ECO keeps its wires.
The transmit pins' window is narrow: a uniform delay of the data by 32 ps would leave output setup 7 ps; the lane alone has 18.9 ps of output hold, and the top's port buffers and wires add skew between the data and the forwarded clock.

The rtl check ended at this level for the first time.
``m_axi_awid[5]`` is a tie cell in the synthesised netlist: the RTL register behind it (``u_axi_manager.u_aw``) is only ever loaded with 0 and has no reset, so synthesis took its unset start value as 0, and the check, which pairs registers from equal start states, finds no partner for it.
Most other points lie in ``u_write_staging``, ``u_read_return`` and ``lane_data_n``, where 613 registers of the RTL and 538 of the netlist have no partner; they are not traced.
The same run proves the final netlist equal to the synthesised one and passes the bench on both.

Project scripts on this data
============================

Each ran in the clone on the final data of this run, with 2 threads where it takes a count.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make scan-shift``
     - passed: the lane's 4 chains (5,073 flops, 1,333 cycles) and the top's 36 chains through the lanes (52,012 flops, 2,921 cycles) shift without a wrong bit
   * - ``make vt-share``
     - passed: SLVT 6.4% of the design's cells (lane 5.2%, top 11.7%)
   * - ``make utilization``
     - passed: lane 56.4%, top 82.9%, channels 8.0 um
   * - ``make ir-total``
     - passed: lane and top together 1.24% on VDD and 1.49% on VSS against 3%, an estimate resting on the memories' stated power
   * - ``make idle-power``
     - failed: idle standard-cell power 28.737 mW is 21.32% of the full load's 134.819 mW (at most 15%), with TT parasitics; the placed netlists without parasitics read 14.91%
   * - ``make four-state-netlist`` and ``make four-state``
     - failed: tx_fwd_clk[7:0] unknown for 4 cycles after reset, on the final netlists as on the RTL
   * - ``make flat-timing``
     - failed in all four sessions: func SS setup -69.2 ps (the root gate's enable) and hold -32.3 ps (``tx_data[16]``), func FF hold -88.0 ps (``u_lane_1/dz_len_q[2]/SI``), shift SS hold -66.2 ps with setup met, shift FF hold -69.2 ps
   * - ``make clock-targets``
     - failed: core_clk 438.4 to 740.3 ps after the pin at SS over both levels (at most 600), skew 301.9 ps at SS and 191.1 ps at FF (at most 100), transmit spread 85.3 to 96.8 ps at SS and 53.6 to 65.6 ps at FF (at most 60); rx_fwd_clk insertion 89.0 ps at SS and capture spread 27.5 to 42.7 ps pass

Flat timing first failed on its own annotation check, on 1,258 loads in the top of nets that a lane drives out.
Those nets, like top nets that run on into a lane, are split at the lane's pin between the two SPEF files, which the timer does not join; the check now counts both kinds apart (``6859a12``), so such a net is timed without the wire beyond the pin.
On the data of :doc:`top_signoff_1`, whose ECO had left 162 top nets open, one func SS session with the new check still failed on 159 loaded pins without parasitics; the other 3 opens lie on nets that a lane drives out, which the check now passes over, and only sign-off's routing, lvs and parasitics checks find such an open.
The worst func FF hold, at a lane's chain head driven from the top, lies 61 ps below the worst that this sign-off run finds through the lane's views.
The lane's own tree spreads its registers from 220.7 to 459.4 ps after its pin at SS, which alone is more than the skew target over both levels.
