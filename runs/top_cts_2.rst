=============================================
top_cts_2: a shorter core_clk tree at the top
=============================================

The clock tree stage ran on the stitched placement of :doc:`top_place_5` with the flow scripts of commit ``8af8269``, whose hold repair also times the shift paths (``open_shift_paths``).
It read the lane's views written from the clock tree database of the lane being rebuilt (``VIEWS_FROM=4_cts``, one corner a session).
Those views give the lane's clock tree paths as 338.5 to 457.5 ps at SS and 217.5 to 303.7 ps at FF from its ``core_clk`` pin, and the stage takes the middle of the SS range, 398.0 ps, as the lane's insertion.
Views from the lane's clock tree stage read some 40 ps over a routed lane, so every lane figure below is an estimate.

Causes
======

In :doc:`top_cts_1` the top's registers came 715 to 801 ps after the ``core_clk`` pin at SS, and a first tree on this placement, with the same scripts, gave 639 to 737 ps.
Its clock paths showed three causes:

* The clock mux (``u_core_clock_mux.u_mux``, AO22x2) drove both root gates (``u_staging_clock_gate``, ``u_return_clock_gate``) across some 60 um of wire each, 28 fF in all, and took 119 to 135 ps at SS with a 248 ps slew. Every register of the top pays for that stage.
* The tree's buffers and gates were LVT.
* In the shift paths that hold repair now times, the reg_clk tree and the core_clk tree are on one clock, ``scan_clk``. The reg_clk tree is some 1.1 ns shorter, and the paths from its registers into the configuration registers of ``u_registers`` missed hold by 881 to 1,193 ps at 1,576 endpoints. Hold repair started from 8,521 failing endpoints at -1,350 ps and had not finished after an hour, so that run was stopped.

Fixes
=====

The tree's buffers and the clock gates are SLVT (``clock_buffers``, ``clock_root_buffer``, ``clock_gate_master`` in ``flow/cpe_top.tcl``), and the lanes' pins get BUFx16f_ASAP7_75t_SL in their own tree (``block_clock_buffer``).
Two changes were made to ``flow/cts_blocks.tcl`` for this run, which commit ``21da951`` holds:

* The root gates go onto the root buffer's output rather than the mux's, so that the mux drives only the root buffer beside it.
* After the core registers are balanced to the lanes, the reg_clk tree is delayed ahead of its root buffer, with ``test_mode`` held at 1, until its registers' mean arrival on scan_clk meets that of the core registers. That took 43 BUFx4_ASAP7_75t_L of 25.7 ps, and the two means ended 21.8 ps apart.

The SLVT cells and the mux change were not tried apart.
In the lane, a tree of SLVT buffers clocked the registers later than one of LVT buffers, so the SLVT share of the gain here is not established.

Results
=======

The stage took 2 hours 5 minutes on 4 threads, 1 hour 37 minutes of it in hold repair, and passed all its checks.
The figures below come from sessions with one corner loaded and the func constraints, on the tree before repair (``4_1_tree.odb``) and on the stage's result, with clock wires estimated on M5.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_cts_1 (SS)
     - before repair (SS)
     - after repair (SS)
     - after repair (FF)
   * - core_clk, top registers (11,315)
     - 715.3 to 801.0 ps
     - 568.3 to 638.0 ps, mean 596.0
     - 531.6 to 613.5 ps, mean 573.3
     - 327.2 to 422.5 ps, mean 359.9
   * - core_clk, memory clock pins
     - 756.6 to 832.4 ps
     - 598.9 to 676.4 ps
     - 581.0 to 658.5 ps
     - 359.9 to 412.1 ps
   * - core_clk, lane clock pins
     - 281.1 to 282.1 ps
     - 192.9 to 193.3 ps
     - 192.9 to 193.3 ps
     - 137.1 to 137.5 ps
   * - core_clk, lane registers (views)
     - 703 to 802 ps
     - 531 to 651 ps
     - 531 to 651 ps
     - 355 to 441 ps
   * - skew over top and lane registers
     - 98 ps
     - 120 ps
     - 120 ps
     - 114 ps
   * - reg_clk registers (117)
     - 186.7 to 194.5 ps
     - 1,285.6 to 1,291.6 ps
     - 1,285.6 to 1,291.6 ps
     - 752.4 to 759.2 ps
   * - setup WNS / TNS
     - -85.1 / -2,796 ps
     - -198.1 / -733 ps
     - -101.7 / -2,017 ps
     - +76.9 ps / 0
   * - hold WNS / TNS
     - -56.9 / -6,710 ps
     - -454.0 / -48,820 ps
     - -158.0 / -12,683 ps
     - -165.5 / -1,523 ps

The latest register group, ``u_axi_manager.u_w_clock_gate`` with 268 registers, arrives at 566.6 ps before any delay, and the ungated registers at 513.4 ps.
The register groups were balanced within 28.4 ps of the latest with 1,365 delay buffers, and one more went ahead of the register tree, after which the registers were 4.9 ps after the lanes' registers (``reports/cts_blocks.rpt``)::

    round 0: block pins 193.0 ps, registers 568.9 ps (541.2 to 610.9), registers -22.1 ps from the blocks' registers
    round 1: block pins 193.2 ps, registers 596.0 ps (568.3 to 638.0), registers +4.9 ps from the blocks' registers
    scan_clk: u_reg_clock_mux.u_mux tree 1100.5 ps ahead of the core registers, 43 delay buffers

Hold repair started from 8,197 endpoints at -1,019.7 ps and added 11,501 buffers.
It stopped with ``RSZ-0064`` at the head of chain 0, ``read_data[133]/SI``, whose path from ``scan_in[32]`` counts from a scan_clk arrival of zero.
The stage ends with 77,131 cells, 10,048 um2 of cell area and 82.8% utilization with the lanes counted as macros.

At SS the worst setup paths are ``m_axi_wready`` into ``u_write_staging.free_row`` (-101.7 ps), as in :doc:`top_cts_1`, and the ``reg_rst_n`` bound to its reset synchronizer (-86.6 ps).
The transmit pins meet setup by 62.7 ps at SS and hold by 41.8 ps at FF, and miss hold by 90.3 ps at SS.

What is open
============

Insertion stays above 600 ps at the lanes' latest registers (651 ps at SS), because the lane's own registers spread over 119 ps in its views, which is also most of the 120 ps of skew.
The top's own registers are at most 613.5 ps at SS.

The ``reg_rst_n`` miss follows from the longer reg_clk tree: its input delay counts from the reg_clk registers' mean arrival, which ``-ignore_clock_latency`` does not remove.
Delaying scan_clk at the reg_clk mux's scan input instead of the whole tree would leave the functional reg_clk tree as it was, and was not tried.

``scan_clk`` has no port buffer at the top, and its port net reaches both clock muxes and all eight lanes, with a slew of 1,808 ps at the core_clk mux.
The lane sets ``muxed_clock_ports`` for that, and the top does not yet.

Flat timing, the transmit stage's own report (``make transmit``), the shift mode and sign-off were not run on this stage.
