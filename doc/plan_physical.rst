=================================
Floorplan, clocks and constraints
=================================

The engine is built in two levels.
The lane partition ``cpe_lane`` is placed and routed once and instantiated eight times in ``cpe_top`` as a hard block with its own LEF abstract and Liberty views.
Both levels use the same flow scripts in ``flow/``, driven by ``flow/flow.mk`` with ``LEVEL`` set to the level's name, and the settings of each level are in ``flow/cpe_lane.tcl`` and ``flow/cpe_top.tcl``.
Run records and their figures are in ``runs/``.

Lane partition
==============

Size
----

The width follows from the starting utilization of 54%, counted as standard cells and memories over the core.
The first synthesis of the full lane (run ``lane_place_1``) gave 36,705 cells of 4,562 um2, and the ten register files take 2,434 um2, so the core needs

    (4,562 + 2,434) / 0.54 = 12,956 um2

The first outline was 248 x 55 um, the height that lets eight lanes and seven 8 um channels fill a 500 um die edge.
It did not route, because the register files block M1 to M4 and every bus that crosses a memory must use the band of rows above it (runs ``lane_route_1`` and ``lane_route_2``).
The lane is therefore taller and narrower at the same area, 196 x 70 um, with a core of 193.84 x 67.84 um (a 1.08 um margin, four rows, on every side), which gives a 40 um band above the 64 x 64 memories.
Its global route at placement has no overflow, where the 248 x 55 um lane left 2,182.
The die of the top grows taller to match.
Scan replacement adds about a quarter to the flop area, and placement with its repairs brings the figure to 55 to 58%.

Memories
--------

The ten register files stand in one row on the south edge of the core, in five facing pairs.
In each pair the west member is mirrored (MY), so the pins of both, which the macro has on one edge only, face a shared gap that holds the logic reading both members.
The gaps are 16 um wide, and the two history gaps 20 um.
The pairs are, west to east:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Pair
     - West member (MY)
     - East member (R0)
   * - decode window
     - ``u_decompressor.u_window.u_window_even``
     - ``u_decompressor.u_window.u_window_odd``
   * - hash heads
     - ``u_compressor.u_heads.u_table0``
     - ``u_compressor.u_heads.u_table1``
   * - chain links
     - ``u_compressor.u_heads.g_links.u_even_links``
     - ``u_compressor.u_heads.g_links.u_odd_links``
   * - history, copy A
     - ``u_compressor.u_history.g_macro[0]``
     - ``u_compressor.u_history.g_macro[1]``
   * - history, copy B
     - ``u_compressor.u_history.g_macro[2]``
     - ``u_compressor.u_history.g_macro[3]``

The decode window sits at the west end, beside the transmit launch flops.
The heads and chain links are next to each other, because each head read addresses a chain link read in the next cycle.
The two history copies are next to each other at the east end, and the links pair is beside the first copy.
Every compare reads all four history memories through a four-way select, so half of the 256 read bits must reach the other history gap.
No horizontal layer below M5 crosses a memory, so those nets climb out of one gap over the memories' 28 um, cross the band and come down into the other.
That is why the history gaps are wider: at 16 um their M3 and M5 tracks were full near the memories' top edge, and the nets between the gaps were left across the memories (run ``lane_route_4``).
A pair is 2 x 8.36 + 16 = 32.72 um wide, a history pair 36.72 um.
Each end of the core keeps 6 um free of memories, the west end for the transmit launch flops and the east end for the top's ports, which leaves about 2.6 um between neighbouring pairs, so the pairs nearly abut.
The first floorplan, with 12 um gaps and the history copies on either side of the heads, left the global route with 3,440 overflows, most of them over the memories (run ``lane_route_1``).
The global router keeps the platform's 25% capacity margin on M2 and M3 but only 10% on M4 and M5, which are about a third and a seventh used. With 25% there, 781 overflows stayed on M4 between the history pairs (``lane_route_2``).
The memories' rows are cut 1 um around each macro, and that halo is also the cells' keep-out.
``flow/floorplan.tcl`` finds each memory by its master and wrapper name and fails if a pattern matches anything but exactly one instance or if a memory is left without a place.

Pins
----

All lane pins are on M4 and follow ``flow/pins/cpe_lane.pins``.
The link is on the west edge: receive in the north half and transmit in the south half, each with its forwarded clock between the upper and lower data byte, so that the 19 capture flops and the 20 transmit pins sit around their clock.
The 237 signals to and from the top are on the east edge, grouped by interface, with ``core_clk``, the reset and the test pins at mid height, where the top's clock spine arrives.

Power grid
----------

The lane has M1 and M2 rails on every row and M5 straps 0.12 um wide at a 2.976 um pitch, which are also its supply pins.
The register files' supply pins are M4 stripes, which the M5 straps join where they cross.
Nothing in the lane is above M5, as the specification requires.

Top level
=========

The die is 248 x 607 um (``runs/top_place_6.rst``).
The eight lanes are stacked on the west edge with lane 0 north, flush with the core's west edge, so that each lane's link pins face the die's west pins of the same lane at a distance of one core margin.
Placing each lane on the row grid leaves channels of about 6 um between them, within the 12 um allowed.
The channels carry the top's power straps and a few long nets, so they have soft placement blockages: the placer starts no logic there, while repair buffers may still land in them.

East of the lanes is the top's logic band, about 30 um wide at 45% density, next to the lanes' east pins.
The seven top memories form a column on the east edge of the core, R0, so that their pins face the band.
North to south they are the two write staging banks, the two free-slot caches, the in-flight descriptors and the two read return banks, so that the write staging banks lie beside the AXI write channels and the read return banks beside the read channels.
The column holds 462 um of memory in the 497.6 um core, about 5.8 um between macros.

The top's own logic came out of synthesis at 67,114 cells and 8,541 um2 (run ``top_place_2``), about 41% of the band, and at 10,187 um2 after scan replacement and placement repairs, 49%.
Counted with the lanes as macros, the top's core is 83% full, which is the figure that ``scripts/check_floorplan.tcl`` holds to its range of 70 to 95%.

Top pins follow ``flow/pins/cpe_top.pins``.
The link pins of each lane are spread over that lane's west edge in the lane's own order, on M4.
The AXI pins are on the east edge on M6, so that they reach the band over the memories, with ``core_clk`` at mid height between the write and the read channels.
The register port, the resets and the scan pins are on the south edge on M5.

The top's grid adds M6 straps (0.288 um at 5.4 um) and M7 straps (0.544 um at 10.8 um) over the whole die, with its supply pins on M7.
Only the M7 straps run out to the die's edge: the M5 and M6 straps end at the core's edge, since the south and east signal pins are on those layers.
The M6 straps cross every lane's M5 straps and join them with vias, and the vias between M6 and M7 use a 0.078 um cut pitch to keep V6 spacing.
The IR drop limit is shared 1% to the lane and 2% to the top.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - SDC clock
     - Source
     - Period (ps)
     - Notes
   * - ``core_clk``
     - port ``core_clk``
     - 1250
     - func only; in shift the clock muxes select ``scan_clk``
   * - ``rx_fwd_clk`` (lane), ``rx_fwd_clk_0`` to ``_7`` (top)
     - port ``rx_fwd_clk``, ``rx_fwd_clk[i]``
     - 1250
     - func only, asynchronous to every other clock
   * - ``tx_fwd_clk`` (lane), ``tx_fwd_clk_0`` to ``_7`` (top)
     - port ``tx_fwd_clk``, ``tx_fwd_clk[i]``
     - 1250
     - generated, ``core_clk`` inverted; in shift ``scan_clk`` inverted
   * - ``reg_clk``
     - port ``reg_clk`` (top)
     - 20000
     - func only, asynchronous
   * - ``scan_clk``
     - port ``scan_clk``
     - 10000
     - both modes; in func it reaches no register and only times the scan ports

Setup uncertainty is 38 ps and hold uncertainty 8 ps on every clock.
Cells and nets are derated by 5% early and late, and the memories, whose views are typical only, by 10%.

The first core_clk budget gave 300 ps inside the lane from its pin and 250 ps in the top from the ``core_clk`` pin to the lane pins, 550 ps in all against the specification's 600 ps, with the top's own registers balanced to the same 550 ps.
The trees below were built to it, and `Clock plan`_ replaces it with a budget per segment at SS and FF.
rx_fwd_clk has 200 ps from the pin to the capture flops.
The clock gates at the unit roots count inside these figures.
Placement is timed with ideal clocks.
The trees are built by ``flow/cts.tcl``.
Each clock mux is placed beside its clock pin and each clock gate, swapped to ICGx4, beside its mux, so that every unit's tree starts at the root.
``scan_clk`` is deleted while the trees are built, because it reaches both muxes and the case analysis that blocks it there leaves the builder nothing to balance by.
The memory clock pins are taken off before the tree and put on the nearest leaf of their own registers after it, since the builder would otherwise give them a tree of their own, clocked well ahead of their registers.
The transmit output stage is kept out of timing repair, because with both corners loaded the forwarded clock's latency mixes them, and ``flow/transmit.tcl`` judges its pins with one corner loaded.

The transmit stage makes ``tx_fwd_clk`` from flops and an XOR gate exactly like the data pins, so the generated clock's edges pass through that stage.
With ideal clocks its latency would be zero while the data's is not, so until the tree is built the flow gives the forwarded clock a source latency equal to the latest arrival at its own data pins from the rising edge of ``core_clk`` (``set_forwarded_clock_latency`` in ``flow/common.tcl``).
Once clocks are propagated the latency comes from the stage itself and the setting is dropped.

Clock plan
----------

The trees built so far miss the specification's core_clk targets (600 ps of insertion and 100 ps of skew over every core_clk register of both levels, at SS and FF).
On the final data of ``top_signoff_2`` core_clk reaches the registers of both levels 438 to 740 ps after the pin at SS, a skew of 302 ps, and 191 ps of skew at FF.
Three causes stand out in that run's reports.
The lane tree reaches its own registers 221 to 459 ps after its pin, because each gated branch is a full subtree behind a gate beside the mux and the builder pads the shallow branches to the deepest one.
The top balances its registers to the midpoint of the lane view's earliest and latest paths (340 ps), while the lane's registers average 387 ps, and it does so at SS only.
The lanes' clock pins get a tree of their own from the port, so a path from a top register to a lane register shares only the port and takes the full OCV derate on both branches.

The plan below splits the insertion into four segments and gives each a budget at SS and FF.
Figures are the clock arrival at the segment's end, counted from the ``core_clk`` pin's rising edge.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Segment
     - SS insertion (ps)
     - SS spread (ps)
     - FF insertion (ps)
     - Built from
   * - port to the top's clock mux
     - 40
     - 0
     - 25
     - mux beside the pin
   * - trunk to the eight lane pins
     - 220
     - 10
     - 130
     - one shared trunk, equal for all eight
   * - lane pin to lane registers
     - 260
     - 60
     - 150
     - lane tree
   * - top's own tree
     - 520
     - 60
     - 305
     - balanced to the lanes' register mean
   * - registers of both levels, in all
     - 490 to 550
     - 90
     - 290 to 320
     - against 600 and 100

The budgets leave 50 ps of insertion and 10 ps of skew for the difference between the placement estimate and extracted wires.

The trunk is one tree for the whole die.
It runs from the mux west along the band's middle and then north and south as a balanced binary tree with three levels of branching, so that every lane pin is reached through the same number of buffers over the same wire length.
The top's own tree branches off the same trunk, so that a top register and a lane register share every buffer up to the last branch point, and the common path takes no OCV derate.
Every clock buffer of both levels is of one family (LVT, BUFx12 on the trunk, BUFx4 at the leaves), so that the two levels move alike between SS and FF, and clock wires are estimated on M5.

In the lane, the root gates drive their subtrees from the head of the subtree rather than from beside the mux, and each gated subtree has at most three buffer levels.
A subtree that comes out early is padded by delay buffers placed behind its gate, where they run only while the gate is open, and the latest subtree is shortened (by a stronger driver or a split) rather than the other subtrees padded.
The transmit launch flops and the memory clock pins join the same band, so that no core_clk pin lies outside the 60 ps spread.
The launch flops hang on one buffer of their own near the output stage, fed from the root so that its arrival falls in the band, and the memory clock pins hang at the leaf level beside their own registers.
The forwarded clock leaves through the same output stage as the data, so moving the launch flops into the band shifts tx_fwd_clk and tx_data together and leaves the transmit window as it is.
In practice the deeper launch branch takes the derate on the clock's uncommon edges, so the forwarded clock's two flops hang on a lightly loaded buffer of their own beside the data's, from the same net, which centres the window.

The lane's tree is built this way by ``flow/cts.tcl`` (``clock_gate_heads`` in ``flow/cpe_lane.tcl``), with one exception: the root gates still sit beside the mux.
A trial with the gates among their registers gave the same arrivals, because the builder starts each tree at its registers' centre either way.
At placement it reaches the lane's registers and memory pins 285 to 366 ps after the pin at SS and 175 to 232 ps at FF on the RTL of ``078d702``, and 309 to 388 ps and 183 to 231 ps on the larger lane of the line-rate change (``runs/lane_cts_3.rst``), against 260 ps and 60 ps of spread in the table above.

The top's own tree is balanced to the mean arrival of the lanes' registers, not to the midpoint of the view's earliest and latest paths.
Its gates enable from flops on the root's own branch (the enable flops hang near the gate at the root's arrival), so that no enable path starts at a leaf and ends at a gate clocked 400 ps earlier.

The top's trunk and tree are built by ``flow/cts_blocks.tcl`` and differ from the plan in a few places (``runs/top_cts_3.rst``).
The lanes' ``core_clk`` pins are wired to the output of the top's clock mux in the RTL, so that the trunk starts there for both levels.
In test mode they then carry scan_clk, which the lanes' own muxes pass anyway.
The root buffer, moved to the lane stack's middle height, drives the two root gates, one buffer for their enable flops, and both halves of the trunk, with no node of its own between the halves.
Each half runs west and then north or south to a node between two pairs of lanes, with one repeater on its 190 um, and from there to a node between the two lanes of a pair.
That gives two levels of nodes rather than three, and every lane pin is four buffers from the mux: the root buffer, the repeater and two nodes.
The trunk uses BUFx16f rather than BUFx12, still LVT, because its branches are 78 to 190 um of M5 and BUFx16f took 26 ps less to the lane pins at SS in a trial.
A tap buffer beside each lower node feeds the top's share of its two lanes.
A share holds the unit gates that lie nearest that lane and the heads of the free-running tree there, which the builder makes in one piece and the script cuts at the first level that has at least 24 buffers.
Each share gets a delay chain of 4 to 7 BUFx12 ahead of its head buffer, and then every group (one gate's registers, one head's, or one memory) is padded behind its gate or buffer when early, or fed from higher up its own path when late.
So a top register shares the root buffer, the repeater and both nodes with the lanes near it, and leaves the trunk at the tap.
The target is the lanes' pins plus their registers' mean insertion, which is measured on the lane's database at each corner (316.0 ps at SS and 196.6 ps at FF for the lane of ``078d702``).
The view gives only the earliest and latest clock tree paths, whose midpoint lies 14 to 22 ps above that mean.
The delays are set at SS, and the top's registers then fall 3.3 ps after the lanes' mean at SS and 7.0 ps before it at FF.

The trunk reaches the lane pins 258 to 261 ps after the ``core_clk`` pin at SS and 165 to 167 ps at FF, about 35 ps over the budget above.
The mux and the root buffer take 90 ps at SS before the trunk begins, and each further level takes 45 to 55 ps over its wire.
With the lane's own latest register 364 ps after its pin, the lanes' registers reach about 624 ps at SS (640 ps by its timing view), so the 600 ps limit needs a shorter lane tree as well as a shorter trunk.
The three enable flops on the root's branch are clocked about 180 ps after the pin at SS, so the skew over every core_clk register, counted with them, is far above 100 ps.
The rule for the root gates and the skew limit cannot both hold as written, and the figures are given with and without those three flops.
Since the flops also drive unit logic and scan inputs, their paths into the units need hold buffers (to -317 ps at SS before repair).

Every clock gate of both levels is handled in one of two ways.
A unit gate, whose enable is a request that can be known a cycle ahead, takes it from one flop named ``*_gate_enable_q`` on the same clock wire as the gate, and takes the reset from a copy of the reset synchronizer's output (``gate_reset_n_q``), not from the reset net itself.
A gate whose enable is a load or stall of the same cycle cannot wait a cycle, so it moves to the head of its own subtree, among the registers it clocks, and its enable path then spans only that subtree's skew.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Gate
     - Enable
     - Why
   * - ``u_staging_clock_gate``, ``u_return_clock_gate`` (top)
     - flop
     - The staging takes its lane words and flags on the free clock, the read return's credits come from the lane pins, and a drain or fetch is accepted only while its gate is open.
   * - ``u_rx_write_gate`` (lane)
     - flop
     - The flop takes ``rx_valid`` and ``rx_credit`` from the pins, as the capture flops do, so the gate opens in the same cycle as before.
   * - ``u_compressor_gate``, ``u_decompressor_gate`` (lane)
     - flop
     - ``cz_credit`` and ``dz_valid`` come from the pins, and a page flit or page start is taken only while the gate is open.
   * - ``u_compressor.u_pipeline_gate``
     - head of subtree
     - The enable is the pipeline's advance in this cycle, with the compressor's enable flop folded in.
   * - ``u_compressor.u_matcher.u_kept_gate``
     - head of subtree
     - The enable is the load of the kept candidates in this cycle.
   * - ``u_axi_manager.u_w_clock_gate`` and every gated register (``cpe_gated_register``)
     - head of subtree
     - The enable is the register's load in this cycle.

A unit that wakes from idle starts one cycle later than with a combinational enable, for example a drain after an idle staging buffer.

``make clock-targets`` measures the result on final data.
The table is the budget that the trees must meet.
The lane's tree is still above its share at SS and FF, and the top's trunk is about 35 ps over its share at both corners.

Modes
=====

``constraints/LEVEL.func.sdc`` and ``constraints/LEVEL.shift.sdc`` set the mode and read the level's shared file, ``constraints/LEVEL.sdc``, which is arranged by clock and interface.
In func, ``test_mode`` and ``scan_en`` are held at 0 by case analysis, so the clock muxes pass the functional clocks and every scan flop takes its functional input.
In shift, both are held at 1: every root runs on ``scan_clk``, every chain shifts, and the clock gates pass the clock through their test pin.
The placement stage times the func mode.

Port budgets
============

The top's port budgets are the specification's:

.. list-table::
   :header-rows: 1
   :widths: 28 20 20 32

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Against
   * - ``rx_*`` of lane i
     - 440 to 810
     -
     - ``rx_fwd_clk_i`` at the pin
   * - ``tx_*`` of lane i
     -
     - -450 to 450
     - ``tx_fwd_clk_i`` at the pin
   * - ``m_axi_*``
     - 0 to 625
     - 0 to 625
     - ``core_clk``, registers' mean arrival
   * - register port
     - 0 to 8000
     - 0 to 8000
     - ``reg_clk``, registers' mean arrival
   * - ``scan_in``, ``scan_en``, ``scan_out``, ``test_mode``
     - 0 to 3000
     - 0 to 3000
     - ``scan_clk``, registers' mean arrival

The lane's link ports carry the same budgets as the top's, since the top only buffers them.

The lane's ports toward the top are the project's own.
Each of them is registered in the lane and in the top, so a path runs from a flop on one side to a flop on the other within one period.
With the insertion budget above, the lane's registers are clocked 300 ps after the lane's clock pin and the top's registers 550 - 250 = 300 ps after it as well, so both ends see the same edge and each side can take half the period, 625 ps, from its own register or to it.
Measured from the lane's clock pin, as the hard block's view is, the lane's output leaves at most 625 + 300 = 925 ps after the edge, which is an output delay of 1250 - 925 = 325 ps: half the period minus the lane's insertion.
The SDC states the same budget from the mean clock arrival at the lane's registers (``at_mean_arrival``), as 625 ps of input and output delay with a minimum of 0, so that it holds before and after the tree without a change.
The 38 ps uncertainty and the OCV on each side's own clock branch come out of each half.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Lane ports
     - Input delay (ps)
     - Output delay (ps)
     - Against
   * - ``rsp_*``, ``gr_*``, ``cz_credit``, ``dz_*`` but ``dz_credit``, ``lane_enable``
     - 0 to 625
     -
     - ``core_clk``, registers' mean arrival
   * - ``cmd_*``, ``al_*``, ``cz_*`` but ``cz_credit``, ``dz_credit``, ``link_up``, ``link_fault``
     -
     - 0 to 625
     - ``core_clk``, registers' mean arrival

In shift every port other than the scan ports has 0 to 3000 ps against ``scan_clk``, since the tester drives and samples all of them.
Every port has a BUFx4_ASAP7_75t_R driver and a 10 fF load.
The lane's timing views are written without the drivers, which the top's own cells replace, and without the forwarded clock, which the top defines on its own port through the lane's clock-to-output arc.

Crossings and resets
====================

Every crossing is bounded with ``set_max_delay -ignore_clock_latency`` and has its hold check removed with ``set_false_path -hold``; there are no clock groups.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Crossing
     - From
     - To
     - Bound and reason
   * - receive buffer write pointer (Gray), link-up flag, far-end credit count (Gray)
     - ``rx_fwd_clk``
     - first stage of a two-flop synchronizer in core_clk
     - 1250 ps, which keeps the pointer bits within one core_clk edge
   * - receive buffer words
     - ``rx_fwd_clk`` storage flops
     - core_clk head register
     - 1250 ps; a word is read only after the pointer that covers it has crossed
   * - register port request, address and data
     - ``reg_clk``
     - ``core_clk``
     - 1250 ps; four-phase handshake, data held while the request level is up
   * - register port acknowledge and read data
     - ``core_clk``
     - ``reg_clk``
     - 1250 ps; read data held while the acknowledge level is up
   * - ``core_rst_n``, ``reg_rst_n``
     - port
     - reset synchronizers
     - 1250 ps; asserted asynchronously, released through the synchronizers

The resets also have an input delay of 0 against their domain's clock, so that no input port is left without one.

Flow
====

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Stage
     - Writes
     - Work
   * - ``synth.tcl`` (Yosys)
     - ``1_synth.v``
     - ``read_slang``, flat synthesis, flops mapped at the slow corner without DFFHQx4, ABC at the 1250 ps period over LVT, RVT and SLVT with the platform's small sizes left out; LVT flops and ties. Yosys's ``clockgate`` pass is available (``clock_gate_min_bits``) but off, since the RTL gates each unit at its root
   * - ``floorplan.tcl``
     - ``2_1_floorplan.odb``
     - die, rows and tracks, memories and blocks by query, pins from the pin file
   * - ``tap.tcl``
     - ``2_2_tap.odb``
     - taps and end caps every 25 um, rows cut 1 um around macros
   * - ``pdn.tcl``
     - ``2_3_pdn.odb``
     - rails, straps, macro connections, ``check_power_grid`` on both nets
   * - ``scan.tcl``
     - ``2_4_scan.odb``
     - every DFFHQN and DFFLQN swapped for the SDFH or SDFL of the same drive and Vt, enables on ``scan_en``; chains not yet stitched
   * - ``place.tcl``
     - ``3_1_place.odb``
     - port buffers, timing-driven global placement, electrical and setup repair, legalisation, and the checks below
   * - ``stitch.tcl``
     - ``3_place.odb``, ``3_place.v``
     - scan chains stitched by location, with port buffers and lock-up latches, long scan nets buffered, and the same checks with the chains counted
   * - ``cts.tcl``
     - ``4_cts.odb``, ``4_cts.v``
     - clock muxes beside their pins and clock gates beside their muxes, memory clock pins moved to the register tree, clock trees, the SDC read again with propagated clocks, setup and hold repair at SS and FF
   * - ``views.tcl``
     - ``cpe_lane.lef``, ``cpe_lane_SS.lib``, ``_FF.lib``, ``_TT.lib``
     - the lane's abstract and one timing view for each corner, each in its own session; before the lane has a clock tree the views leave out the clock tree paths, which on the unbuffered clock nets are meaningless

The placement stage fails on any unconstrained endpoint, port without a delay, loop or unclocked register (``check_setup``), on any name in the SDC that matches nothing (every warning while reading it), on ``check_placement``, on a macro that is not fixed, leaves the core or overlaps another, and on any supply pin that is not on a supply net or a grid that ``check_power_grid`` finds open.
``check_setup``'s multiple-clock report is left out, because it does not follow the case analysis that holds the clock muxes.
A port that is the source of a generated clock is not an endpoint, an endpoint that the RTL ties to a constant (unused write data bits of a memory, constant AXI fields) has nothing to time, and until the chains are stitched (in ``place.tcl``, before ``stitch.tcl``) the scan outputs are tied too; the check passes over these three and nothing else.

``make -f flow/flow.mk LEVEL=cpe_lane check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed database.
It checks the utilization range, the number of memories of each master, their orientation and fixed status, the keep-outs around them, the edge, layer and order of every pin against the pin file, that every flop with a scan version has been replaced and every scan enable and clock gate test pin is on ``scan_en``, and the flow's routing layers against the locked limits.
For a level with chains (``scan_chains`` in its settings) it traces each chain from ``scan_out`` back through buffers, SI pins and lock-up latches, and fails unless the chain starts at the ``scan_in`` of the same index, every scan flop is on exactly one chain, the lengths are within one flop of each other, no chain ends on a synchronizer's first stage and every change of clock root along a chain passes a lock-up latch.
For a level without chains it fails if a flop drives ``scan_out``.
``make check-floorplan`` reads ``3_place.odb``, which for the lane is the stitched database.

Scan chains
===========

The scan flops have an inverting output only, so the chains invert along their length.
Flops with an asynchronous reset (the reset synchronizers, the receive buffer's write pointer and the link-up flag) have no scan version and stay off the chains.
The lane has four chains of 1,235 flops each (run ``lane_stitch_1``), stitched after placement by ``flow/stitch.tcl``.
The core flops are cut into four bands by height and each band is walked as a serpentine that starts and ends at the scan pins on the east edge.
The forwarded clock's two toggling flops stay off the chains (``scan_exempt``), because a chain wire on the clock flop's output delayed the clock's edge against the data pins; in shift they toggle on scan_clk and the clock pin shows them.
The 574 receive-domain flops close chain 3 behind a lock-up latch, a DLLx1 on the last core flop's clock that is transparent while the clock is low, so that the receive tree's later edge cannot take the next bit.
In func the chains are not read: setup from ``scan_in`` and every path to ``scan_out`` are false in the func SDC, while the hold check from ``scan_in`` stays.

Results at placement
====================

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 12 14 14 14

   * - Level
     - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
     - SLVT share
   * - ``cpe_lane``
     - ``lane_place_3``
     - +58.6
     - -8.3
     - 35,357
     - 52.7%
     - 6.1%
   * - ``cpe_top``
     - ``top_place_2``
     - +7.7
     - -10.5
     - 77,419
     - 82.9%
     - 7.8%

Both are at the slow corner with ideal clocks, so hold is not yet repaired, and the top is timed against the lanes' placement views.
A trial global route of the lane (``lane_place_2``) left 3,440 overflows, most of them on g-cells over the memories, where the history read buses crossed a macro to reach the compare logic.
With 20 um pair gaps and the history pairs side by side, the same route left 2,182 (``lane_route_1``), so the lane was made taller and narrower (``lane_route_2``).

Clock trees and routing of the lane
===================================

``flow/cts.tcl`` builds the lane's trees after moving each clock mux beside its clock pin and every clock gate beside its mux.
Three things are done around the tree builder.
The memories' clock pins are taken off before the tree and each gets a buffer of its own afterwards, driven from the input of the nearest leaf buffer among its own registers, so that it is clocked at the leaves' level and no leaf carries a 25 fF memory pin.
The 19 receive capture flops are taken off too and hang on one buffer at the receive clock mux's output, so that they see rx_fwd_clk about 59 ps after the pin, well inside the 200 ps budget, while the FIFO behind the write gate is balanced on its own.
The write gate's enable flop (``rx_write_gate_enable_q``) samples ``rx_valid`` and ``rx_credit`` on the same edge, but it stays on the free-running branch of the receive tree with the link-state flops and the receive reset synchronizers, and the receive pins' input delays hold it to the window, timed by sign-off against its own clock arrival at every corner.
It is not clocked apart, so it is not listed under ``[[timing.offset]]``.
The 21 transmit output flops are taken off as well and hang on a buffer of their own, fed from a buffer beside the core clock mux, because tx_fwd_clk's rising edge comes from core_clk's falling edge, which through the whole tree arrived 88 ps later than the rising edge at SS (``lane_route_5``).
The transmit output stage's gates and port buffers are kept out of repair, and the transmit pins are judged with one corner loaded (``flow/transmit.tcl``), because with two corners loaded a generated clock's latency mixes them.
Hold is repaired twice in the tree and global-route stages and in the ECO of a level that routes its changes again (the lane).
The first pass runs in the state that the func SDC leaves, so that the paths from ``scan_in`` into the scan chain heads, which the func SDC keeps for hold against core_clk, are in front of it: every pass before ``runs/lane_signoff_6.rst`` ran with the shift paths open, where those paths do not exist, and the lane's sign-off found them 288.0 ps short at SS (``runs/lane_signoff_5.rst``).
The second pass frees ``test_mode`` and ``scan_en`` and holds scan_clk apart from the functional clocks, so that the shift paths are repaired too.
In that state every functional port also takes scan_clk's delays from scan_clk's mean arrival, as the shift SDC gives them, so that a register whose shift clock runs apart from the mean is repaired against its ports (the top's register port met ``reg_wdata`` 86.4 ps early in shift in ``runs/top_signoff_3.rst``).
OpenSTA can neither replace nor unset a delay that has a reference pin, so those delays stay once set, and while the shift paths are closed the paths that they start or end are false (``flow/common.tcl``).
The ECO repairs hold to 10 ps at the lane (``flow/cpe_lane.eco.tcl``), since its own extraction read two shift paths 5 ps better than sign-off did, and registers keep their size in the ECO, since a larger flop has its pins elsewhere and the reroute of its clock leaf broke the clock slew limit (``runs/lane_signoff_5.rst``).

On the frozen RTL (``lane_route_3``) the lane's registers are clocked 400 to 434 ps after the clock edge at the input driver, about 360 ps after the pin, against the plan's 300 ps share; the compressor's pipeline gate on the free clock took about 80 ps off.
The transmit pins meet their window at both corners, with 16.4 ps of hold margin at SS.

Global routing keeps the platform's 25% capacity margin on M2, 15% on M3 and 10% on M4 and M5, and leaves up to 150 overflows to the detailed router.
Repairs at global route run on the routed estimate, and with fewer than 100 overflows the router follows them incrementally, so that only the nets they change are routed again.
Slew and capacitance are repaired there 30% and 20% under their limits, because the detailed route adds to the estimate: on the lane's route of ``6dde6d8`` the 158 pins that ended over 320 ps read 224 to 449 ps on the estimate, while hold slack moved by at most 13.9 ps and by more than 5.6 ps at 1% of the endpoints (``runs/lane_signoff_4.rst``).
After routing, ``flow/eco.tcl`` works on the extracted wires, which a session of its own extracts (``flow/eco_extract.tcl``), since extraction strips the router's patches from the wires of the session that it runs in.
It swaps thresholds for setup to a 20 ps margin, which keeps every wire, then splits the long nets and sizes the weak drivers that break the slew or capacitance limit, swaps thresholds for hold where setup allows (``flow/hold_swap.tcl``) and adds hold buffers where swaps do not reach.
Only the new and resized cells are legalized, with the place stage's padding and every other cell locked in place, and only the nets of those cells and of the cells within 2 um of them, clock nets aside, are routed again; every other net keeps its wires, so that the repairs made on them still hold. With the changed cells' nets alone, the router found no access point on an unchanged flop's pin beside a changed driver. On the lane of ``6dde6d8`` this route ended 2 markers short on a memory's edge after 55 rounds (``runs/lane_signoff_4.rst``). The route is therefore capped at 20 rounds, and a last step (``flow/eco_route_fix.tcl``) takes up the wires of the nets named in the markers, of the cells within 2 um of them and of every net, clock nets aside, that passes within 2 um, and routes again, up to four times; an attempt that stops on a pin without an access point names the pin's cell, whose neighbours the next attempt takes up too. On the same lane the route ended 3 markers short, the first attempt stopped on such a pin and the second ended clean (``runs/lane_signoff_5.rst``). Hold repair legalises the whole level after it adds its buffers, so the ECO locks every placed cell while it repairs hold: without the lock an ECO of the lane changed 1,061 cells and its route stood at 168 markers above the history memories, with it 522 (``runs/lane_signoff_6.rst``). The lane's route is cut at 12 rounds and its last step takes up to 200 markers (``flow/cpe_lane.eco.tcl``); in that run it ended 8 markers short, and the second attempt ended clean.
A fresh route of the whole lane moved the nets that the repairs had been made for and left setup, hold and slew misses, one clock leaf among them (``runs/lane_signoff_3.rst``).
The memories block M2 to M4, so nets that cross the memory row detour around them, and their slew on the routed wires can be several times the Steiner estimate; the ECO therefore judges slew only on extracted wires.
After the reroute, a session of its own extracts the new wires and returns threshold swaps for anything left (``flow/eco_swaps.tcl``).
The top's full reroute would take about as long as its detailed route (1 hour 45 minutes on 12 threads in ``runs/top_route_4.rst``), so the top keeps its wires (``eco_reroute 0`` in ``flow/cpe_top.eco.tcl``, which only the ECO stage reads): it takes the setup swaps, and hold gets threshold swaps too, one flavour slower where the cell's setup slack allows (``flow/hold_swap.tcl``).
