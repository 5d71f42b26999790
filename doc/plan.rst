======================
quartzsite-cpe: plan
======================

quartzsite-cpe is the compressed page store engine of a 100G far-memory NIC.
The host evicts 4 KiB pages through a transport die, and the engine compresses them and keeps them in memory behind an AXI4 fabric.
On a fault it reads the page back, decompresses it and sends it, with the faulting line first.
The process is ASAP7 and the core clock runs at 800 MHz (1.25 ns).
The design has about 192,000 cells and 87 SRAM macros.

What is seen at the ports and registers is in :doc:`interface`.
The compressor's algorithm is in :doc:`compressor`, the tracker's rules in :doc:`ordering`, the floorplan, clock trees and constraints in :doc:`plan_physical`, and what the chip team needs to place the block in :doc:`integration`.

Levels
======

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Level
     - Module
     - Instances
     - Size (estimate)
     - Memories
   * - lane partition, hardened
     - ``cpe_lane``
     - ``u_lane_0`` to ``u_lane_7``
     - 22,000 cells
     - 10
   * - top
     - ``cpe_top``
     -
     - 16,000 cells of its own
     - 7

The top instantiates the lane with no parameter override.
The lane's parameter ``CANDIDATES`` (1 or 2) sets how many match candidates are compared per position.
Throughput does not depend on it, only the compression ratio.

Size
----

The first synthesis of the full RTL came out well above the estimates.
The flow's synthesis (slow-corner mapping, scan-capable flops) gave 35,357 cells for the lane in run ``lane_place_3`` and 77,419 for the top's own logic in run ``top_place_2``.
The specification's planned sizes in the locked limits are 44,000 and 32,000 cells, and a synthesized netlist may hold 1.5 times that, so the lane was inside its bar and the top, at 77,419 against 48,000, was not.
Wide multiplexers built from flip-flop arrays were the cause.
Decoded AND-OR selects, clock gates in place of enable flops, one shared incrementer in the allocator, and registers that hold the flops' inverted output brought the top to 47,975 cells at commit ``00204bd`` (flow synthesis, confirmed by signoff's size check).
That leaves 25 cells of margin, and the tracker's 17,000 cells are the largest part still untouched.

``CANDIDATES`` was to be set within 1 to 2 to come nearest 22,000 cells per lane.
A unit synthesis of the compressor gives 11,535 cells at 1 and 13,434 at 2 (:doc:`compressor`), so 1 would be nearer.
At 1, however, the chain links are never read, and the compressor drops the two chain-link macros with their logic, which the lane's list of memories requires.
``CANDIDATES`` therefore stays at 2, the planned value, and the lane keeps its ten macros.

Data flow
=========

An EVICT enters lane i on its receive link at one flit (2 bytes) per cycle.
The flits are captured on ``rx_fwd_clk[i]`` and cross into core_clk through a 32-entry asynchronous FIFO.
The command parser hands the header to the top's tracker and the page bytes to the compressor.
The compressor hashes two positions per cycle, finds matches in a 1 KiB history window, and packs tokens into 64-bit words.
These go to the lane's ring in the top's write staging buffer.
At the end of each segment the lane asks the allocator for a slot of the segment's size class, and the staging buffer drains the segment to that slot over AXI.
Once all four segments are written, the tracker writes the page's map entry and frees the slots of the page it replaces.

A FAULT goes the other way.
The tracker reads the map entry and asks the read-return buffer to fetch the four segments, faulting segment first.
The lane's decompressor decodes them at up to 4 bytes per cycle into its decode window and hands the lines to the transmitter, the faulting line first.
The transmitter sends them on ``tx_data`` with the forwarded clock.

Lane partition
==============

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Unit
     - Clock
     - Contents
   * - link receive
     - rx_fwd_clk
     - 19 capture flops, ungated; 32-entry asynchronous FIFO with Gray pointers; credit counter and restart detector crossed to core_clk
   * - command parser
     - core_clk
     - header framing, four tracker slots, EVICT data to the compressor, malformed commands
   * - compressor
     - core_clk
     - hash, matcher (two positions per cycle), token packer, raw switch
   * - decompressor
     - core_clk
     - decodes up to 4 bytes per cycle into the decode window, sends lines in response order
   * - link transmit
     - core_clk
     - restart code, credit counting, message assembly, output stage with the forwarded clock

Lane memories
-------------

All ten are ASAP7 two-port register files with one read and one write port and a bit write mask.

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 50

   * - Memory
     - Macro
     - Count
     - Organisation
   * - history window
     - fakeregfile_64x64
     - 4
     - two copies of the 1 KiB segment, each in an even-word and an odd-word macro of 64 x 8 bytes, so four aligned word reads per cycle
   * - hash heads
     - fakeregfile_64x64
     - 2
     - two tables of 256 heads of 16 bits, four heads per word; valid bits in flops
   * - chain links
     - fakeregfile_128x64
     - 2
     - 1,024 links of 16 bits, even positions in one macro and odd in the other
   * - decode window
     - fakeregfile_64x64
     - 2
     - 1 KiB in even and odd 8-byte words

The matcher needs two head reads and two head writes per cycle (one pair of positions), so each table is one macro with its own read and write port.
Each position writes one chain link, and a pair has one even and one odd position, so the two chain macros take one write each per cycle.

Receive buffer depth
--------------------

The receive direction runs at one flit per cycle only if the credit loop is covered by the buffer.
The lane's share of the loop is capture (1 cycle), FIFO write (1), the Gray pointer synchronizer (2 to 3), FIFO read and parser pop (1), credit register and launch (2), about 8 cycles with a margin to 10.
Die-to-die flight and the far end's credit crossing and flit launch take the rest.
A 16-entry FIFO would leave the far end about 6 cycles, which a crossing of its own nearly uses up, so a loop of 20 cycles would cut the receive rate to 16/20 of a flit per cycle.
The FIFO has 32 entries, and the specification gives the far end 22 cycles from a credit at ``tx_credit`` to a flit at ``rx_data``.

Top
===

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents
   * - tracker
     - 32 entries, four reserved for each lane; tag compare against all entries at header acceptance; per-operation sequencing of map reads and writes, slot frees and completions; in-flight descriptors in SRAM; map clear after reset
   * - slab allocator
     - 16 classes, each with a region from registers; never-used slots from a bump pointer, freed slots through a 32-entry cache per class, which spills to and fills from a free stack in memory
   * - write staging
     - per-lane rings of 32 rows of 32 bytes, with a 256-bit row register per lane (the macros have no write mask); drains granted segments to their slots
   * - read return
     - per-lane rings of 32 rows, filled by AXI reads for faults and read by the lanes
   * - AXI4 manager
     - arbitration of segment writes and reads, map reads and writes, and free-stack fills and spills
   * - register port
     - reg_clk side and a four-phase handshake into core_clk

Top memories
------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 8 47

   * - Memory
     - Macro
     - Count
     - Organisation
   * - free-slot caches
     - fakeram_256x64
     - 2
     - 512 words: 16 classes of 32 entries
   * - in-flight descriptors
     - fakeram_256x64
     - 1
     - 32 tracker entries of 8 words
   * - write staging
     - fakeram_256x128
     - 2
     - paired as 256 rows of 32 bytes: 8 lanes of 32 rows (1 KiB)
   * - read return
     - fakeram_256x128
     - 2
     - paired as 256 rows of 32 bytes: 8 lanes of 32 rows (1 KiB)

These macros are single-port, so each pair gives 32 bytes per cycle for reads and writes together.

Bandwidth
---------

At line rate each lane moves 2 bytes per cycle each way, so eight lanes bring 16 bytes per cycle into the compressors and take 16 out of the decompressors.
Compressed data is never longer than the page (a segment whose tokens pass 960 bytes is stored raw), so the staging pair sees at most 16 bytes per cycle of writes from the lanes and 16 of reads for the drains, its whole bandwidth.
A page mix that compresses 2:1 uses half of it.
The read-return pair is the same in the other direction.
The AXI port carries 32 bytes per cycle on each of W and R, so incompressible traffic on all lanes uses half of each.

Fully incompressible traffic costs more than the staging bandwidth.
When a segment's tokens pass 960 bytes, the lane drops them from its ring and sends the raw bytes again from the history window, and the next segment waits for that read-back.
The bench measures this case on every lane, and its figure stands in the README beside this cause.

Allocation path
---------------

An allocation request reaches the lane's grant register in seven cycles without contention, across the two partition boundaries.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Register
     - Work before it
   * - 1
     - lane output register
     - the packer's segment end
   * - 2
     - top input register
     - wire across the lane boundary
   * - 3
     - arbitration register
     - round-robin choice over eight lanes
   * - 4
     - pop register
     - the class's head slot, held in a register so no SRAM read is on the path
   * - 5
     - grant register
     - grant status and the report to the tracker
   * - 6
     - top output register
     - wire toward the lane
   * - 7
     - lane input register
     - wire across the lane boundary

The refault check, the tag compare against the 32 tracker entries, is made when the header is accepted and is not on this path.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 12 53

   * - Clock
     - Source
     - Period
     - Notes
   * - core_clk
     - east-edge pin at mid height
     - 1.25 ns
     - spine down the top's logic band to each lane's east edge
   * - rx_fwd_clk[i]
     - west-edge pin of lane i
     - 1.25 ns
     - asynchronous to everything
   * - tx_fwd_clk[i]
     - generated in lane i from core_clk, inverted
     - 1.25 ns
     - leaves through the same cells as the 19 data pins
   * - reg_clk
     - south-edge pin
     - 20 ns
     - inputs sampled on the rising edge, read data launched on the falling edge
   * - scan_clk
     - south-edge pin
     - 10 ns
     - shift only; each functional clock root has a mux that selects it when ``test_mode`` is 1

Modes are ``func`` and ``shift``.
Setup uncertainty is 38 ps and hold uncertainty 8 ps, with 5% derates on cells and nets and 10% on the SRAMs, whose views are typical only.
Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF.

Clock budgets
-------------

The specification caps core_clk insertion at 600 ps and skew at 100 ps, over lanes and top together.
The lane gets 300 ps from its clock pin to its registers, and the top 250 ps from the core_clk pin to the lane pins, which leaves 50 ps of margin.
The top's own registers are balanced to the same total as the lanes' registers.
Clock gates for the idle target sit near the unit roots, and their delay is inside these figures.

rx_fwd_clk has 200 ps from the pin to the capture flops.
Each lane keeps the spread of data-minus-clock arrival over its 19 capture flops, and the spread of arrival over its 20 transmit pins, within 60 ps at SS and at FF.
The transmit clock leaves through the same kind of flop and XOR gate as the data.
An inverter alone would lead the data pins by 62 to 77 ps at SS, since a scan flop's clock-to-output is 71 to 97 ps and an inverter's 11 to 19 ps.

Port windows
------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Ports
     - Input delay (ns)
     - Output delay (ns)
     - Against
   * - ``rx_*`` of lane i
     - 0.44 to 0.81
     -
     - rx_fwd_clk_i at the pin
   * - ``tx_*`` of lane i
     -
     - -0.45 to 0.45
     - tx_fwd_clk_i at the pin
   * - ``m_axi_*``
     - 0 to 0.625
     - 0 to 0.625
     - core_clk at the registers' mean arrival
   * - register port
     - 0 to 8
     - 0 to 8
     - reg_clk
   * - scan ports
     - 0 to 3
     - 0 to 3
     - scan_clk

The receive window follows from data valid 440 ps either side of the rising edge: the latest change is 1.25 - 0.44 = 0.81 ns after the previous edge.
For the transmit direction, data launched on core_clk's rising edge must be stable 450 ps either side of tx_fwd_clk's rising edge, which comes half a period later.
The difference between a data pin's and the clock pin's delay may therefore be at most 625 - 450 = 175 ps either way, and the 60 ps spread target is well inside that.
AXI and register port budgets count from the mean clock arrival at the registers, so core_clk insertion is not charged to them.

Resets
======

``core_rst_n`` is synchronized into core_clk at the top and in each lane, and into each lane's rx_fwd_clk domain.
``reg_rst_n`` is synchronized into reg_clk.
The reset synchronizers, the receive FIFO's write pointer and the link-up flag use flops with asynchronous reset, kept off the scan chains, so they reset even while rx_fwd_clk is stopped.
The core side treats the FIFO as empty until link-up has crossed.
Clock-gate enables are forced on while their domain is in reset, so every gated flop sees the reset.
The minimum reset lengths are in :doc:`interface`.

Power
=====

The idle target (no pages in flight, forwarded clocks running) is at most 15% of full-load standard-cell power.
Clock gates at the compressor, decompressor and the receive FIFO's write side stop most of the lane's clock power when it is idle, and the top gates its staging and read-return units.
The capture flops stay clocked.

Static IR drop is shared 1% to the lane and 2% to the top, since their drops add, and each SRAM is taken at 1.2 mW.
The lane's grid has M1 and M2 rails and M5 straps, with its supply pins on M5.
The top adds M6 and M7 straps over the whole die.

At most 25% of cells may be SLVT.

Verification
============

The reference model in ``model/`` gives the stored form of every segment byte for byte and the decoded page, and writes the expected vectors in ``tests/cases/``.
The tracker's ordering rules are model-checked in Murphi before its RTL (``make model``).
The top-level testbench in ``tb/`` checks the engine from its ports against this specification and the vectors.
The lane is tested where it stands in the top.

RTL freeze
==========

The RTL is frozen at commit ``dc0cb00``.
From there on, an RTL change needs a reason from a report, a review or a failing test, and its commit message gives it.
The last changes before the freeze came from the runs: the compressor no longer holds its input at a raw switch (line rate), page responses leave one flit per cycle once started, the AXI manager resets ``wlast`` (four-state check), and the compressor's pipeline gate hangs on the free clock, so that its branch of the clock tree is no deeper than the others (``runs/lane_cts_2.rst``).
Coverage runs in CI from the freeze on.
