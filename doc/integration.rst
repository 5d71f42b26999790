===========================
quartzsite-cpe: integration
===========================

The engine is delivered as one hard block, ``cpe_top``, a 248 x 607 um die (``runs/top_place_6.rst``) that contains eight copies of the hardened lane ``cpe_lane`` stacked on its west edge and the top's own logic and memories to the east.
The chip sees only ``cpe_top``.
The lane's views are handed over as well, because they are what the top's timing and power figures were made with, but the chip never places a lane itself.
The hand-off files are listed in `Hand-off files`_, and ``make handoff`` collects them.

Figures below name the run that made them.
The top's figures come from ``runs/top_signoff_2.rst``, the first whole sign-off run of the top, which ended with SIGNOFF FAIL, and the lane's from ``runs/lane_signoff_2.rst``, which passed.
Every figure that rests on the memories' typical-only timing or power is an estimate.

Pins
====

Pin order, edge and layer are fixed by ``flow/pins/cpe_top.pins``, and the floorplan check holds the layout to that file.
Port functions and clock domains are given in ``doc/interface.rst``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - the eight links, lane 0 at the north end; each lane's receive and transmit pins lie opposite its own west edge, and each forwarded clock sits between the upper and lower byte of its data
   * - east
     - M6
     - the AXI4 manager, each data half beside the staging or read-return memory that it feeds, with ``core_clk`` at mid height between the write and the read channels
   * - south
     - M5
     - ``scan_in``, ``scan_out``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_clk``, then the register port with ``reg_clk`` and ``reg_rst_n``
   * - north
     -
     - none

The link pins face the transport die, so the block is meant to be placed with its west edge toward it.
The AXI pins cross the memory column on M6, so the fabric should be placed east of the block.

Power
=====

The block has two supply nets, ``VDD`` and ``VSS``.
Its supply pins are the M7 straps (0.544 um wide at a 10.8 um pitch) that run over the whole die and out to its edge.
The chip's M8 grid must drop vias onto these straps across the die.
The block uses nothing above M7, so M8 and above are free for the chip's grid and its routing.

Inside, the top's M7 straps feed M6 straps (0.288 um at 5.4 um), which cross every lane's M5 straps and join them with vias.
The lane's M5 straps (0.12 um at 2.976 um) are its own supply pins, and the M1 and M2 rails sit under them.
The M5 and M6 straps end at the core's edge, because the south and east signal pins are on those layers.

The static IR drop budget is 3% of the supply, measured from the M7 pins down to the cells.
The block takes 1% of it for the lane and 2% for the top.
The sign-off configuration names no supply points, so the figures below come from sign-off's default feed and assume a stiff chip grid over the M7 straps; the chip's real via points onto the straps have not been modelled.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 34

   * - Part
     - Limit
     - VDD
     - VSS
     - Run
   * - lane
     - 1%
     - 0.31%
     - 0.30%
     - ``runs/lane_signoff_2.rst``
   * - top
     - 2%
     - 0.93%
     - 1.19%
     - ``runs/top_signoff_2.rst``
   * - lane and top added
     - 3%
     - 1.24%
     - 1.49%
     - ``make ir-total`` on both runs

These drops were computed at the workload's power of 430.5 mW at TT for the whole block (49.17 mW for the lane in its own run), with the memories' power taken from their Liberty, so they are estimates.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Clock
     - Frequency
     - Source and relations
   * - ``core_clk``
     - 800 MHz
     - from the chip, shared by every lane and the top; the AXI port's clock
   * - ``rx_fwd_clk[7:0]``
     - 800 MHz
     - from the transport die, one per link; asynchronous to every other clock, and to each other
   * - ``tx_fwd_clk[7:0]``
     - 800 MHz
     - output, ``core_clk`` inverted by each lane's transmit stage
   * - ``reg_clk``
     - 50 MHz
     - from the chip, asynchronous to ``core_clk``
   * - ``scan_clk``
     - 100 MHz
     - from the tester, used only with ``test_mode`` at 1, when every clock root of the block selects it

Every crossing between ``core_clk``, ``rx_fwd_clk`` and ``reg_clk`` goes through the block's own synchronizers, so the chip needs no phase relation between them.
``core_clk`` enters on the east edge and reaches the lanes' registers through the top's tree and then the lane's own.
On the data of ``runs/top_signoff_2.rst`` (``make clock-targets``) it arrives 438.4 to 740.3 ps after the pin at SS over every register of the block.
The mean of that range is the reference of the AXI budgets below.

Resets
======

Each domain leaves reset through a synchronizer on its own clock, so the resets need no timing relation to the clocks or to each other, but each must be held long enough with its clock running.

1. Start ``core_clk`` and ``reg_clk``, and have the far end drive ``rx_fwd_clk`` on every link.
2. Hold ``core_rst_n`` low for at least 8 core_clk cycles and ``reg_rst_n`` low for at least 2 reg_clk cycles.
3. Release both in any order.
   The core domain is out of reset on the second core_clk rising edge after ``core_rst_n`` rises, the register port on the second reg_clk rising edge after ``reg_rst_n`` rises, and each receive domain on the fourth ``rx_fwd_clk`` rising edge.
4. Each link then runs its restart with the far end (see below), and software sets ``CONTROL.ENABLE``.
   The block clears the map table in memory and raises ``STATUS.READY`` before it accepts any command.

``core_rst_n`` is the AXI port's ARESETn.
It must reset the fabric's side of the port as well, because bursts that are open when it falls are abandoned by the block.
During and after ``core_rst_n`` the block's AXI outputs stay idle until the core domain is out of reset.
While ``rx_fwd_clk[i]`` is stopped, lane i's receive domain stays in reset and its link stays down.

Obligations of the far end
==========================

The far end of each link is the transport die.
``doc/interface.rst`` is the contract, and these are the points that the chip's integration must guarantee:

* Credit loop. A credit that leaves ``tx_credit[i]`` must be answered by a flit at ``rx_data`` within 22 core_clk cycles whenever the far end has data to send, or the link falls below one flit a cycle. The lane's own share of the 32-cycle loop is at most 10 cycles.
* Restart. After every core reset the lane drives the restart code (``valid`` 0, ``last`` 1). The far end, after 4 consecutive cycles of it, drops any message in flight, zeroes its credits for the lane and drives the code back. It stops its code once the lane's code ends. The far end never starts a restart on its own, and a reset of the far end must be answered by a core reset of the block.
* Tags. Every operation on one tag must stay on one lane while any of them is outstanding, because ordering by tag is kept only within a lane.
* Window. Receive data must be valid from 440 ps before to 440 ps after each rising edge of ``rx_fwd_clk[i]`` at the pins.

* Stopped clock. ``tx_fwd_clk[i]`` stops low while lane i's core domain is in reset and starts again with a whole high phase after the release, with the restart code on its first rising edge (``doc/interface.rst``, Transmit clock). The far end must accept a stop at any point and of any length, and must not need the clock while the lane is in reset.

Timing at the pins
==================

The budgets are those of ``constraints/cpe_top.sdc``.
A budget is external delay, counted from the reference named in the table.
``core_clk``, ``reg_clk`` and ``scan_clk`` budgets count from the clock's mean arrival at the block's registers, not from the pin, so the chip's own clock latency to the pin is not in them.
The link budgets count from the forwarded clock at the block's pin, because the far end sees the data and its clock side by side.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 28 22 16 16 18

   * - Pins
     - Reference
     - Max (ps)
     - Min (ps)
     - Meaning
   * - ``rx_data``, ``rx_valid``, ``rx_last``, ``rx_credit`` of lane i
     - ``rx_fwd_clk[i]`` rising, at the pin
     - 810
     - 440
     - input delay
   * - ``tx_data``, ``tx_valid``, ``tx_last``, ``tx_credit`` of lane i
     - ``tx_fwd_clk[i]`` rising, at the pin
     - 450
     - -450
     - output delay
   * - ``m_axi_*`` inputs
     - ``core_clk`` mean arrival
     - 625
     - 0
     - input delay
   * - ``m_axi_*`` outputs
     - ``core_clk`` mean arrival
     - 625
     - 0
     - output delay
   * - register port inputs and outputs
     - ``reg_clk`` mean arrival
     - 8000
     - 0
     - input and output delay
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``scan_clk`` mean arrival
     - 3000
     - 0
     - input and output delay
   * - ``core_rst_n``, ``reg_rst_n``
     - mean arrival of their clock
     - 0
     -
     - input delay, with one period to every synchronizer and no hold check

In shift mode every data pin is timed against ``scan_clk``'s mean arrival at 3,000 ps maximum and 0 minimum, and the resets get one scan_clk period.
Every port is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF.
Clock uncertainty is 38 ps for setup and 8 ps for hold, and cell and net delays are derated by 5% either way (10% on the memories).

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Valid for
   * - GDS, both levels
     - placement and chip DRC and LVS. The memories have an abstract only, so their cells stay empty in the stream, and the chip's stream must merge the memories' own layouts.
   * - LEF abstract, both levels
     - placement and routing over the block. Occupied layers are bloated, so the chip routes above M7 only.
   * - Liberty of ``cpe_lane``, SS, TT and FF, func
     - the top's timing. Written one corner a session from the lane's final database with its own SPEF, clock tree paths included.
   * - Liberty of ``cpe_lane``, SS, TT and FF, shift
     - scan timing of the top. Written as the functional views are, from the shift constraints.
   * - Liberty of ``cpe_top``, SS, TT and FF
     - the chip's timing of the block, func and shift. Written one corner and mode a session by ``flow/views.tcl`` from the top's final database with the flow's own extraction, without the ports' drivers, the forwarded clocks and the transmit budgets, which the chip's constraints give.
   * - Netlists, both levels
     - gate-level simulation and the chip's LVS.
   * - SPEF, SS, TT and FF, both levels
     - the chip's own timing of the block flat. Note that a net that crosses a lane's pin is split between the two files, so flat timing has no wire beyond the pin (``flat_timing`` in ``tb/pending``).
   * - SDC, func and shift
     - the block's budgets as above.

The memories have a typical view only.
Their timing is derated by 10% either way in every corner instead, so every view's arcs through a memory, and every power figure, are estimates.
``make view-check`` compares the views with the design they stand for: the top's Liberty against the top's own timing at its pins, and the lane's Liberty against flat timing at the lanes' pins, setup and hold in both modes.
A view may show at most 5 ps more slack than its design at any pin.
The check has run on placed data only (``runs/handoff_1.rst``), so the final views have not been compared with the design yet.
On that data the top's view was kinder than the top itself by up to 93.6 ps of hold at ``m_axi_wvalid``, because a view keeps one clock-to-output delay for each edge, the longest path's (242.1 ps there), which also stands for the shortest (114.6 ps).

Hand-off files
==============

``make handoff RUN=runs/NAME.rst`` writes the views of both levels from their final databases and copies them, with the GDS, sign-off's netlists and SPEF, the SDC files and the pin orders, into ``build/handoff``.
It adds the per-lane table of clock and power figures (``scripts/lane_table.py``) and a manifest of each file's size, checksum, source and generator, with the run and the commit (``build/handoff/MANIFEST``, copied to ``doc/handoff_manifest.rst``).
It stops on any missing database, file or report, and never rebuilds a stage.
No hand-off has been made from a final run yet.

Open items
==========

The block is not signed off.
These items from ``tb/pending`` bear on the chip.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Item
     - Figure
     - Run
   * - top setup, core_clk
     - -69.2 ps at SS on a root clock gate's enable
     - ``runs/top_signoff_2.rst``
   * - top hold
     - -10.6 ps at TT, -26.9 ps at FF, to -41.8 ps in shift
     - ``runs/top_signoff_2.rst``
   * - output hold at the transmit pins
     - -32.0 ps at SS, 103 of 529 pins
     - ``runs/top_signoff_2.rst``
   * - core_clk insertion and skew
     - 438.4 to 740.3 ps (limit 600), skew 301.9 ps at SS and 191.1 ps at FF (limit 100)
     - ``make clock-targets`` on the data of ``runs/top_signoff_2.rst``
   * - transmit spread per lane
     - 85.3 to 96.8 ps at SS, 53.6 to 65.6 ps at FF (limit 60)
     - the same
   * - idle power
     - 21.32% of full load (limit 15%), estimate
     - ``make idle-power`` on the same data
   * - line rate per lane
     - 1,821 bytes per 1,000 cycles on the RTL of ``700ef17``; 1,819 with receive 1,862 and transmit 1,819 in ``runs/line_rate_3.rst`` (limit 2,000)
     - bench ``+test=workload``
   * - ``tx_fwd_clk`` after reset
     - known and stopped low in reset on the RTL and the lane's synthesized netlist; the placed and final netlists have not been rebuilt since
     - ``scripts/four_state.py`` (``four_state`` in ``tb/pending``)
