=========================================================
top_cts_3: one core_clk trunk for the lanes and the top
=========================================================

The top's clock tree was rebuilt to the clock plan in ``doc/plan_physical.rst`` with the flow scripts of commit ``e0675dd``, on 4 threads.
The top was synthesized and placed afresh from the current RTL (60,183 cells, 81.8% utilization with the lanes counted as macros), and ``make -f flow/flow.mk LEVEL=cpe_top cts clock-groups transmit cts-image`` ran on it.
No final lane exists for this RTL, so the top read trial views of the routed lane of ``078d702`` (its ``5_2_route.odb``, without ECO or fill), extracted once and written by ``flow/views.tcl`` in one session per corner and mode.
The lane's outline and pins are unchanged since then, but its timing is not that of the current lane, and every figure below rests on estimated clock wires (M5) and on the memories' typical-only views, so all of them are estimates.
Figures are counted from the ``core_clk`` pin's rising edge, one corner a session, unless a line says otherwise.

Cause
=====

On the data of ``top_signoff_2`` the top's registers came 517 to 687 ps after the pin at SS, and the tree stage of :doc:`top_cts_2` shows why:

* The lanes' clock pins had a tree of their own from the port, so a path between a top register and a lane register shared only the port and took the full OCV derate on both branches.
* The top was balanced at SS only, to the midpoint of the lane view's earliest and latest clock tree paths, which lies above the lane's mean.
* Every register group was padded to the latest one (1,365 delay buffers), and the delays sat on the gates' inputs, where they run every cycle.
* All but two gates sat among their registers, so an ungated trunk from the root crossed the band to each of them.
* The top used SLVT clock buffers, the lane LVT ones, so the two levels did not move alike between SS and FF.

Fix
===

``flow/cts_blocks.tcl`` now builds one trunk for both levels, and ``flow/cpe_top.tcl`` uses the lane's LVT family (BUFx4 to BUFx12 in the builder's trees, ICGx4 gates) with a tree below each gate (``clock_gate_heads``), as in the lane.

* Before the builder runs, the lanes' clock pins come off the clock, every gate that feeds only registers goes to its registers' centre, and the enable flops of the two root gates go beside them.
* The builder makes one tree below each gate and one for the 2,450 free-running registers. The script cuts the free-running tree at its first level with 24 or more buffers, which gave 35 heads, and takes out the 24 buffers above them.
* The root buffer (now a BUFx16f) moves from beside the mux to the lane stack's middle height, and drives the root gates, a buffer for their enable flops, and both halves of the trunk. Each half runs to a node between two pairs of lanes, with one repeater on its 190 um, and on to a node between the two lanes of a pair. All trunk buffers are BUFx16f LVT and placed by the script.
* A tap buffer beside each of the four lower nodes feeds the top's share of its two lanes: the gates and free-running heads that lie nearest each lane, under a head buffer and one buffer for every eight sinks.
* The target is the lane pins' mean plus the lane's mean register insertion, measured on the lane's database in a session per corner (316.0 ps at SS, 283.1 to 363.8, and 196.6 ps at FF, 174.1 to 230.7). The view's clock tree paths (281.3 to 379.7 ps at SS, 170.9 to 266.5 ps at FF) have their midpoint 14.5 and 22.1 ps above the mean.
* Each lane's share gets a chain of 4 to 7 BUFx12 ahead of its head buffer. Then every group is brought to the target: padded behind its gate or head buffer when early, or fed from higher up its own path, up to its tap, when late. The root gates are padded behind their outputs, and their trees' branches, the gates behind them and the memories are balanced the same way.

The delays are set at SS.
FF is not balanced apart, since one set of buffers serves both corners, and its figures below show where it lands.

``flow/flow.mk`` now redoes the tree stage when ``cts_blocks.tcl`` or ``block_insertion.tcl`` changes.

Trials
======

The trunk was shaped on the same placement in runs by hand that stopped after the tree (``4_1_tree.odb``).

.. list-table::
   :header-rows: 1

   * - Trunk
     - Lane pins at SS
   * - BUFx12, a first buffer at the root, a node at the stack's middle, repeaters every 80 um and a node beside each pin
     - 361.0 to 361.4 ps
   * - BUFx12, no first buffer, a tap at each pair's node in place of the nodes beside the pins
     - 306.8 to 307.4 ps
   * - BUFx16f, no node at the middle (the root buffer drives both halves)
     - 258.7 to 263.5 ps
   * - as above, with the root buffer a BUFx16f (``55bd41f``, a whole stage)
     - 254.7 to 259.7 ps
   * - as above, with the root buffer at the stack's middle height (``e0675dd``)
     - 258.0 to 260.6 ps

On the last trial's tree, taking out the two repeaters gave 8 ps more, and a BUFx24 trunk without them 13 ps more again.
The trials also found the memories below the free-running tree padded twice (659 to 663 ps at SS), which the script no longer does.

Results
=======

The stage took 18.4 minutes on 4 threads and passed all its checks.
The whole stage ran at ``55bd41f`` too, with the root buffer beside the mux, and gave lane pins at 254.7 to 259.7 ps at SS, the top's registers at 545.6 to 627.6 ps at SS and 328.6 to 407.7 ps at FF, and 103.4 ps of skew at SS through the views.
The top's registers below are the 11,332 register and memory clock pins of ``make clock-groups`` without the three root-gate enable flops, which are listed apart.
The lane's registers are the lane pins' arrival plus the trial view's clock tree paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - :doc:`top_cts_2`, after repair
     - top_cts_3, after repair
   * - lane clock pins, SS / FF
     - 192.9 to 193.3 / 137.1 to 137.5 ps
     - 258.0 to 260.6 / 164.8 to 167.3 ps (stage report, before repair)
   * - top registers, SS
     - 531.6 to 613.5 ps, mean 573.3
     - 546.8 to 630.9 ps, mean 580.1
   * - top registers, FF
     - 327.2 to 422.5 ps, mean 359.9
     - 328.5 to 409.0 ps, mean 356.6
   * - top memory clock pins, SS / FF
     - 581.0 to 658.5 / 359.9 to 412.1 ps
     - 585.1 to 623.1 / 359.0 to 392.6 ps
   * - root-gate enable flops, SS / FF
     - (not on the root)
     - 183.0 / 118.8 ps
   * - lane registers through the views, SS / FF
     - 531 to 651 / 355 to 441 ps
     - 539.3 to 640.3 / 335.7 to 433.8 ps
   * - skew over both levels without the enable flops, SS / FF
     - 120 / 114 ps
     - 101.0 / 105.3 ps
   * - skew with the enable flops, SS / FF
     -
     - 457.3 / 315.0 ps
   * - top against the lanes' register mean, SS / FF
     - +4.9 ps at SS, to the view's midpoint
     - +3.3 / -7.0 ps (stage report, before repair)
   * - trunk and tap buffers
     - the lanes' own binary tree from the port, BUFx16f SLVT
     - 12 BUFx16f LVT and the root buffer
   * - delay buffers
     - 1,366 BUFx4, on the gates' inputs and ahead of the register tree
     - 484 BUFx12 (41 in the lanes' chains), and 25 more from ``flow/cts.tcl``'s padding of gated trees
   * - hold buffers
     - 11,501
     - 8,903
   * - core_clk setup / hold after repair
     - -101.7 / -158.0 ps at SS
     - -28.1 ps (TNS -146.3) / +3.4 ps, both corners, transmit pins left out
   * - transmit pins, setup / hold at SS, one corner
     - +62.7 / -90.3 ps
     - -2.9 / +4.6 ps
   * - transmit pins, setup / hold at FF, one corner
     - hold +41.8 ps
     - +50.9 / +69.8 ps
   * - stage run time, 4 threads
     - 2 h 5 min
     - 18.4 min

The stage report reads::

    target 575.1 ps at SS: block pins 259.1 ps plus the blocks' mean insertion
    trunk: 12 buffers; groups: 137 none, 314 padded, 7 moved, 7 late; 484 delay buffers of 22.0 ps
    SS: block pins 258.0 to 260.6 ps, blocks' registers mean 575.2; 11334 registers and memories 183.0 to 623.2 ps, mean 578.6 (+3.3)
    FF: block pins 164.8 to 167.3 ps, blocks' registers mean 362.6; 11334 registers and memories 118.8 to 407.6 ps, mean 355.6 (-7.0)
    scan_clk: u_reg_clock_mux.u_mux tree 333.0 ps ahead of the core registers, 15 delay buffers

After the stage ``flow/cts.tcl`` pads every gate that lies more than half a buffer before the gated registers' mean (577.9 ps at SS), which put one buffer behind 25 gates.
The largest groups (the staging and return root gates, 577 and 534 registers) lie at 546.8 to 595.9 and 565.2 to 585.8 ps at SS.
The latest top registers are those of ``u_tracker.u_map.u_free`` (630.9 ps) and ``u_tracker.u_map.entry_word[0]`` and ``[2]``, whose own trees spread their registers over 49 to 61 ps, and the write staging bank ``u_bank_0`` (623.1 ps).
Hold repair started from 4,037 endpoints at -856.2 ps, the worst at ``read_data[143]/SI`` from ``scan_in[32]``, whose input delay counts from a scan_clk arrival of zero while its capture clock comes through the scan tree, the mux and the trunk, as in :doc:`top_cts_2`.
The enable flops, clocked at the root, also drive unit logic and their scan successors, and on the tree of ``55bd41f`` before repair those paths missed hold by up to 317.0 ps (``return_gate_enable_q`` to ``u_read_return.arrive_row[46]/SI``) and 144.3 ps (to ``u_tracker.u_fetch.state[2]/D``).
The worst setup path is ``u_write_staging.free_row[17]/D`` (-28.1 ps), the path from ``m_axi_wready`` that missed in :doc:`top_cts_2` too.
The stage ends with 72,265 cells, 9,811.3 um2 of cell area and 82.7% utilization, and its own setup and hold lines (-291.6 and -287.5 ps) are those of the transmit pins read with both corners loaded.
Read one corner at a time (``make transmit``), those pins spread 39.1 to 40.5 ps at SS and 25.5 to 26.4 ps at FF per lane.
The picture ``runs/cpe_top_cts.png`` shows the clock buffers, gates and muxes of this stage in green.

What is open
============

The 600 ps limit is missed at the lanes' latest registers, 640.3 ps at SS through the trial view (624.4 ps by the lane's database), and at the top's latest, 630.9 ps.
The trunk reaches the lane pins about 35 ps later than the plan's 220 ps, because the mux and the root buffer take 90 ps at SS before it begins and each later level 45 to 55 ps over 78 to 190 um of M5; the lane's own tree spreads its registers over 98.4 ps at SS in the view, which is nearly all of the 100 ps skew limit.
Without the enable flops the skew over both levels is 101.0 ps at SS and 105.3 ps at FF.
With them it is 457.3 and 315.0 ps: the plan puts those flops on the root's own branch, and they are core_clk registers, so that rule and the skew limit over every register cannot both be met.
At FF the top's latest register (409.0 ps) lies 25 ps before the lanes' latest and its earliest (328.5 ps) 7 ps before theirs, so the top could sit a little later at FF than the SS balance puts it.

The lanes' clock pins now hang behind the top's clock mux, so in shift mode they see scan_clk where they saw the core_clk port.
The lane's own mux selects its scan_clk pin then, but the equivalence, LVS and shift-mode timing of the changed connection have not been run.
``scripts/clock_targets.tcl`` was not run: it reads the sign-off run's final netlists and SPEF, or placed netlists without a tree, and the tree stage has neither, so the figures above come from the flow's own sessions.
Routing, extraction, flat timing, the shift mode and sign-off were not run on this tree, and the lane views are trial views from a routed lane without ECO or fill.
