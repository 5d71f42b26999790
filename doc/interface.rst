==========================
quartzsite-cpe: interface
==========================

The engine stores 4 KiB pages that the host evicts, compressed, in memory behind an AXI4 fabric, and returns them on a fault.
Commands arrive on eight forwarded-clock links from the transport die, one per lane.
This document gives everything that is seen at the engine's ports and registers.
A testbench can be written from it alone.

All multi-byte fields are little-endian.
A cycle is a core_clk cycle (1.25 ns) unless another clock is named.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``core_clk``
     - in
     -
     - 800 MHz core clock
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low; also ARESETn of the AXI port
   * - ``rx_fwd_clk[7:0]``
     - in
     -
     - forwarded receive clock of lane i, 800 MHz, asynchronous to everything
   * - ``rx_data[16i+15:16i]``, ``rx_valid[i]``, ``rx_last[i]``, ``rx_credit[i]``
     - in
     - rx_fwd_clk[i]
     - receive flit, flit valid, last flit of a message, credit for the transmit direction
   * - ``tx_fwd_clk[7:0]``
     - out
     -
     - forwarded transmit clock of lane i, core_clk inverted, stopped low while the lane is in reset
   * - ``tx_data[16i+15:16i]``, ``tx_valid[i]``, ``tx_last[i]``, ``tx_credit[i]``
     - out
     - tx_fwd_clk[i]
     - transmit flit, flit valid, last flit of a message, credit for the receive direction
   * - ``m_axi_*``
     - both
     - core_clk
     - AXI4 manager, 256-bit data, 40-bit address, 6-bit ID
   * - ``reg_clk``
     - in
     -
     - 50 MHz register clock, asynchronous
   * - ``reg_rst_n``
     - in
     - async
     - register port reset, active low
   * - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - reg_clk
     - register request, sampled on the rising edge
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - reg_clk
     - register acknowledge and read data, launched on the falling edge
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     -
     - scan shift clock (100 MHz) and test controls
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - scan_clk
     - scan chains; lane i uses bits 4i to 4i+3, the top bits 32 to 35

The AXI port carries ``awid awaddr awlen awsize awburst awlock awcache awprot awqos awvalid awready``,
``wdata wstrb wlast wvalid wready``, ``bid bresp bvalid bready``,
``arid araddr arlen arsize arburst arlock arcache arprot arqos arvalid arready`` and
``rid rdata rresp rlast rvalid rready``, each with the prefix ``m_axi_``.

In functional operation ``test_mode`` and ``scan_en`` are 0.
With ``test_mode`` at 1 every clock root of the engine runs from ``scan_clk``.
Scan shift is described under `Test`_.

Link
====

Signalling
----------

Each lane has one link with a receive and a transmit direction.
Both carry 16-bit flits with ``valid``, ``last`` and ``credit``.
A flit is transferred on a rising edge of the direction's clock when ``valid`` is 1.
``last`` is 1 on the final flit of a message.
``credit`` is independent of ``valid``: each cycle in which it is 1 returns one flit of buffer space for the opposite direction.

Receive data is valid from 440 ps before to 440 ps after each rising edge of ``rx_fwd_clk[i]`` at the pins.
The engine drives transmit data valid from 450 ps before to 450 ps after each rising edge of ``tx_fwd_clk[i]`` at the pins.
While it runs, ``tx_fwd_clk[i]`` is core_clk inverted, so transmit data changes near its falling edge.

Transmit clock
--------------

While lane i's core domain is out of reset, ``tx_fwd_clk[i]`` rises at every falling edge of core_clk and falls at every rising edge, so each phase lasts half a cycle (625 ps).
While the core domain is in reset the clock is stopped low.
It stops after a whole high phase and starts with a whole one, so the far end never sees a short pulse or a stretched high phase.
Apart from the stop, consecutive rising edges are exactly one core_clk cycle apart.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - ``tx_fwd_clk[i]``
   * - ``core_rst_n`` falls
     - at most two more rising edges, with nominal phases; low from the third rising edge of core_clk after ``core_rst_n`` falls at the latest
   * - ``core_rst_n`` low
     - low for as long as the reset lasts
   * - ``core_rst_n`` rises
     - low until the falling edge of core_clk that follows the third rising edge after ``core_rst_n`` rises, where the first rising edge comes; nominal phases from there on

The first rising edge comes half a cycle after the core domain first acts (`Resets`_), so a release that the core domain does not act on leaves the clock stopped.
For example, with ``core_rst_n`` rising 0.4 cycles after a rising edge of core_clk, the clock is low for a further 3.1 cycles and then rises.
With ``test_mode`` at 1 the edges are those of ``scan_clk``, and while ``scan_en`` is 1 the clock stops and starts with the data on the scan chains and carries no flits.

Credits
-------

The lane's receive buffer holds 32 flits.
After a link restart the lane returns 32 credits, one per cycle, and then one credit for each flit that it takes from the buffer.
The far end must not send a flit without a credit in hand.

The far end's receive buffer is sized by the far end.
After a link restart it returns as many credits as it has buffer entries, at most 255, and then one for each flit that it consumes.
The lane sends a flit only when it holds a credit.

To sustain one flit per cycle in the receive direction, a credit that leaves ``tx_credit`` must be answered by a flit at ``rx_data`` within 22 cycles when the far end has data to send.
The lane's own share of the 32-cycle loop is at most 10 cycles (capture, buffer write, pointer synchronizer, read, credit launch).
In the transmit direction the lane answers a credit at ``rx_credit`` with a flit within 8 cycles, and the far end sizes its buffer for its own share of the loop.
Both are counted at the pins, from the ``rx_fwd_clk`` rising edge that samples the flit or credit to the ``tx_fwd_clk`` rising edge that carries the credit or flit.

Restart
-------

A direction carries the restart code when ``valid`` is 0 and ``last`` is 1.
The link restarts after every core reset:

1. While the lane is in reset, ``tx_fwd_clk`` is stopped (`Transmit clock`_), so the far end samples no flit, and the lane takes no receive flit.
2. From the first rising edge of ``tx_fwd_clk`` after reset the lane drives the code with ``tx_credit`` at 0, and it keeps driving it.
   The far end, once it has seen the code for 4 consecutive cycles, abandons any command that it was sending and any response that it was receiving, sets its credit count for the lane to zero, and drives the code back.
3. Once the lane has seen the far end's code for 4 consecutive ``rx_fwd_clk`` cycles, it stops its code and returns its 32 credits.
4. Once the far end sees the lane's code end, it stops its own code, returns its buffer credits and may start a command at a message boundary.

The far end learns of a core reset from the code on the first flits after the clock starts, and it needs no detector for the stopped clock.
It must accept the stop at any point, in the middle of a message too, and a stop of any length.
The flits that it samples before the stop are ordinary flits (the last one may already carry the code), and a message that they leave unfinished is abandoned in step 2.
The far end must not need ``tx_fwd_clk`` to run while the lane is in reset, for its own reset or its code for instance.

The far end never starts a restart on its own.
A far-end reset must be answered by a core reset of the engine.
If the lane sees the restart code while its link is up, it takes the link down, takes no further receive flit and counts a link fault in ``LINK_STATUS``.
The link stays down until the next core reset.
Flits that arrived before the code and still wait in the receive buffer may or may not be taken, and a command that is taken only in part is never answered.
Every command taken whole completes as usual, and its response leaves while the far end's credits last.
Once the link is down the lane counts no credit from the far end and never drives the restart code again, so a response can stop part way.

A stop of ``rx_fwd_clk`` while the link is up is not detected, and the link stays up.
The lane takes the flits already in its buffer and sends against the credits that it holds, and once the clock runs again it takes flits and credits as before.

Commands
--------

Every command starts with a two-flit header.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Flit
     - Bits
     - Field
   * - 0
     - 15:12
     - opcode: 1 EVICT, 2 FAULT, 3 DISCARD; other values are malformed
   * - 0
     - 11:6
     - line: the faulting 64-byte line of the page (FAULT only, 0 to 63; ignored otherwise)
   * - 0
     - 5:4
     - reserved, sent as 0, ignored
   * - 0
     - 3:0
     - tag bits 19:16
   * - 1
     - 15:0
     - tag bits 15:0

The tag names a page and indexes the map table (`Map table`_).

EVICT is the header followed by 2,048 data flits that carry the page's 4,096 bytes in ascending order, byte 2k in bits 7:0 of data flit k and byte 2k+1 in bits 15:8.
``last`` is set on data flit 2,047 only.
FAULT and DISCARD are the header alone, with ``last`` on flit 1.

Malformed commands
------------------

A lane checks each command's opcode and framing.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Result
   * - opcode 0 or 4 to 15
     - MALFORMED completion with opcode 0 and the tag as received; flits are dropped through the next ``last``
   * - ``last`` on header flit 0, whatever its opcode
     - MALFORMED completion with opcode 0 and tag 0; that flit alone is dropped
   * - FAULT or DISCARD without ``last`` on flit 1
     - MALFORMED completion with the header's opcode and tag; flits are dropped through the next ``last``
   * - EVICT with ``last`` before data flit 2,047
     - the page is completed with zero bytes, nothing is stored, and the EVICT completes with its first failure (TAG_RANGE, or a segment refused or failed before the abort), or else MALFORMED
   * - EVICT without ``last`` on data flit 2,047
     - nothing is stored, flits are dropped through the next ``last``, and the EVICT completes with its first failure (TAG_RANGE, or a segment refused or failed before the abort), or else MALFORMED

A MALFORMED completion never changes the map table.
A malformed EVICT is found only at its last flit, so segments compressed before then may already have been written to slots, and those slots are freed again before the completion.

Responses
---------

The lane answers EVICT and DISCARD with a completion, and FAULT with the page or, when the page cannot be returned, with a completion.

.. list-table:: Completion (two flits, ``last`` on flit 1)
   :header-rows: 1
   :widths: 15 20 65

   * - Flit
     - Bits
     - Field
   * - 0
     - 15:12
     - opcode of the command, or 0 for a header that was not understood
   * - 0
     - 11:8
     - status
   * - 0
     - 7:4
     - reserved, 0
   * - 0
     - 3:0
     - tag bits 19:16
   * - 1
     - 15:0
     - tag bits 15:0

A page response is a completion header with status OK and ``last`` at 0, then 2,048 data flits, then one trailer flit with ``last`` at 1.
The trailer carries 15 in bits 15:12, the final status in bits 11:8 and 0 in bits 7:0.
The data flits carry the page in this order of 64-byte lines:
the faulting line first, then the other lines of its segment in ascending order, then the other three segments in ascending order.
Within a line the bytes are ascending, two per flit as in EVICT.

For example, a FAULT of line 37 (segment 2) returns lines 37, 32 to 36, 38 to 47, 0 to 31 and 48 to 63.

If a read error or a corrupt segment stops the page part way, the remaining data flits are sent as zero and the trailer carries the error status.
The far end must discard the page whenever the trailer status is not OK.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - done
   * - 1
     - NOT_PRESENT
     - FAULT or DISCARD of a tag whose map entry is empty; nothing changed
   * - 2
     - TAG_RANGE
     - tag at or beyond ``MAP_ENTRIES``; the map table was not accessed, and an EVICT's segments were dropped without a write
   * - 3
     - EXHAUSTED
     - EVICT: a size class had no free slot; nothing stored, the old page is kept
   * - 4
     - WRITE_ERROR
     - EVICT: an AXI write of segment data failed (old page kept), or the map entry write failed (entry undefined, and neither page's slots are freed)
   * - 5
     - READ_ERROR
     - an AXI read of the map entry, a segment or a free stack failed
   * - 6
     - MALFORMED
     - the command's opcode or framing was wrong
   * - 7
     - CORRUPT
     - FAULT: a stored segment did not decode to 1,024 bytes

Responses of one lane leave in the order in which their operations complete.
A page response is never interleaved with another message.

Ordering
--------

Operations on one tag take effect in the order in which their headers are accepted.
An operation whose tag matches an older operation still in flight waits until that one completes, whatever its status.
So a FAULT behind an EVICT of the same tag returns the new page (a refault), and a DISCARD behind a FAULT frees the slots only after the FAULT has read them.

The far end must keep every operation on one tag on one lane while any of them is outstanding.
Operations on different tags are independent, and their responses may come in any order.
Headers arriving on two lanes in the same cycle are accepted in lane order, lane 0 first.

A lane holds at most four operations in flight.
A FAULT answered with a page stops counting once the page has been read from memory, which is usually before its response has left the lane, and the lane queues up to eight responses.
A further header waits in the receive buffer, which holds back credits.

Segment format
==============

A page is split into four segments of 1,024 bytes (segment s holds bytes 1024s to 1024s+1023).
Each segment is compressed alone, so its stored form is a function of its own 1,024 bytes and of ``CANDIDATES`` only.
How matches are found is given in the plan, section Compressor.
The stored form is a sequence of tokens:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - First byte
     - Token
   * - ``0nnnnnnn``
     - literal run: n+1 literal bytes follow (1 to 128)
   * - ``1lllllDD`` then ``DDDDDDDD``
     - match: length l+4 (4 to 35), distance D (10 bits, 1 to 1,023); copies bytes from D bytes back, one at a time, so the source may overlap the bytes being written

A segment's tokens cover exactly 1,024 bytes.
Its compressed length C is the number of bytes of its tokens and its token count is the number of tokens.
A segment whose tokens would pass 960 bytes is stored raw instead: its 1,024 bytes as they are, with the raw flag set and a token count of 0.
A segment is stored in the size class ceil(C / 64), from 1 (64 bytes) to 15, or in class 16 when raw.
Bytes of the slot past C are written as zero.

Memory
======

Map table
---------

The map table holds one 32-byte entry for each tag below ``MAP_ENTRIES``, at ``MAP_BASE + 32 * tag``.
Bytes 8s to 8s+7 describe segment s:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 0
     - present
   * - 1
     - raw
   * - 5:2
     - class minus 1 (0 to 15)
   * - 25:6
     - slot index
   * - 36:26
     - stored length in bytes (1 to 1,024)
   * - 47:37
     - token count (0 when raw)
   * - 63:48
     - zero

An entry of all zeros is empty: the page is not present.
A page is present only when all four present bits are 1, and the engine writes all four together.
Any other entry counts as empty, so FAULT and DISCARD complete NOT_PRESENT and no slot that it names is freed.

Slots
-----

Class c (1 to 16) holds slots of 64c bytes in a region set by ``SLOT_BASE`` and ``SLOT_COUNT`` of that class.
Slot k of class c lies at ``SLOT_BASE + 64 * c * k``.
Slots that have never been used come from a bump pointer, ``BUMP``, that starts at 0 and stops at ``SLOT_COUNT``.
Freed slots go to the class's free-slot cache, 32 slot indices held in the engine.
When a cache holds more than 24 indices, the engine spills 8 of them to the class's free stack in memory.
When it holds fewer than 8 and the free stack is not empty, it fills 8 (or all that the stack holds) from memory.
A fill is issued only when the cache has room for its 8 indices, so fill data never waits.

The free stack of class c lies at ``STACK_BASE``.
Entry j is a 32-bit word at ``STACK_BASE + 4 * j`` whose bits 19:0 hold a slot index and whose bits 31:20 are zero.
``STACK_DEPTH`` counts the entries on the stack and is always a multiple of 8, so each spill and fill is one aligned 32-byte beat.
Software reserves ``4 * SLOT_COUNT`` bytes for each stack.

Each class holds its next slot ready in a register, so a grant reads no memory.
The register is refilled from the cache if the cache holds a slot, else from the bump pointer if ``BUMP < SLOT_COUNT``.
Otherwise, if the free stack is not empty, a request waits for the fill.
A class is exhausted only when its free count, ``FREE_COUNT`` (the bump remainder, the ready slot, the cache and the free stack together), is zero.
A request of an exhausted class is answered at once and fails.

AXI transactions
----------------

Every transaction is an INCR burst of 32-byte beats (``awsize`` and ``arsize`` 5) with full write strobes, ``lock`` 0, ``cache`` 0011, ``prot`` 000 and ``qos`` 0.
Addresses are aligned to their transfer, so no burst crosses a 4 KiB boundary.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Transfer
     - ID
     - Beats
     - Use
   * - segment write
     - 0x00 + lane
     - 2
     - one 64-byte line of a slot, from the lane's staging ring
   * - map entry write
     - 0x08
     - 1
     - new entry of an EVICT, empty entry of a DISCARD or of the clear after reset
   * - free stack spill
     - 0x10
     - 1
     - 8 slot indices
   * - segment read
     - 0x20 + lane
     - 2
     - one 64-byte line of a slot, into the lane's read-return ring
   * - map entry read
     - 0x28
     - 1
     - entry of a FAULT, DISCARD or EVICT
   * - free stack fill
     - 0x30
     - 1
     - 8 slot indices

A segment of length C is written and read as ceil(C / 64) lines.
Responses may return in any order across IDs and in order within one ID.
The engine takes every response as soon as it is offered (``bready`` and ``rready`` are 1 outside reset).
A response other than OKAY is an error: it ends the operation that issued it with WRITE_ERROR or READ_ERROR and increments ``AXI_ERRORS``.
A failed fill leaves its 8 slots on the stack, counted in ``STACK_DEPTH``, and the class fills no more until the next core reset.
Those slots are never granted, and once the class's bump pointer and cache are empty its requests fail.
A failed spill loses its 8 slots.
Both are counted in ``AXI_ERRORS`` and need software to rebuild the class.

Operations in memory
--------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Operation
     - Effect, in order
   * - EVICT
     - grant and write each segment as it is compressed; once all four are written and no older operation on the tag is in flight, read the old entry, write the new entry, then return the old entry's slots to their caches
   * - FAULT
     - once no older operation on the tag is in flight, read the entry, then read the segments in response order; the operation completes for ordering when its last read returns
   * - DISCARD
     - once no older operation on the tag is in flight, read the entry, write it empty, then return its slots
   * - failed EVICT
     - return the slots already granted to it; the map entry is not written

After every core reset, once software sets ``CONTROL.ENABLE``, the engine writes every map entry below ``MAP_ENTRIES`` empty before it accepts any command.
Entries left from before the reset would otherwise name slots that the restarted allocator gives out again.
``STATUS.READY`` rises when the clear is done.
An error response to a clear write is counted in ``AXI_ERRORS`` and the clear goes on, so software checks ``AXI_ERRORS`` before it relies on the map.
The clear runs to its end whatever ENABLE does.
Software must not write ``MAP_BASE`` or ``MAP_ENTRIES`` while ``STATUS.CLEARING`` is 1.

Registers
=========

The register port is a four-phase handshake on reg_clk.
The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
The engine performs the access and raises ``reg_ack``, with ``reg_rdata`` valid for a read.
The host then lowers ``reg_req``, and the engine lowers ``reg_ack``.
Addresses are byte addresses of 32-bit registers; ``reg_addr[1:0]`` is ignored.
Unlisted addresses read 0 and ignore writes.
Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x43504501
   * - 0x004
     - ``CONTROL``
     - RW
     - bit 0 ENABLE: accept link commands. Reset 0.
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 READY (map clear done), bit 1 CLEARING, bit 2 IDLE (no operation in flight, no AXI transaction outstanding, and no fill or spill of a free-slot cache due or in progress)
   * - 0x00C
     - ``LINK_STATUS``
     - RO
     - bits 7:0 link up per lane, bits 15:8 link fault per lane
   * - 0x010
     - ``MAP_BASE_LO``
     - RW
     - bits 31:5 of the map table address
   * - 0x014
     - ``MAP_BASE_HI``
     - RW
     - bits 7:0: address bits 39:32
   * - 0x018
     - ``MAP_ENTRIES``
     - RW
     - bits 20:0: number of map entries (tags), at most 0x100000
   * - 0x020
     - ``AXI_ERRORS``
     - RO
     - one for each transaction with any response other than OKAY, saturating at 0xFFFFFFFF
   * - 0x024
     - ``EVICTS``
     - RO
     - EVICTs completed OK, modulo 2^32
   * - 0x028
     - ``FAULTS``
     - RO
     - FAULTs answered with a page, whatever the trailer's status, modulo 2^32
   * - 0x02C
     - ``DISCARDS``
     - RO
     - DISCARDs completed OK, modulo 2^32
   * - 0x030
     - ``FAILURES``
     - RO
     - operations with a tracker entry completed with any other status, modulo 2^32; a header that its lane answers MALFORMED without passing it on (bad opcode, ``last`` on flit 0, FAULT or DISCARD without ``last`` on flit 1) is not counted
   * - 0x100 + 0x20(c-1)
     - ``SLOT_BASE_LO``
     - RW
     - class c, bits 31:6 of the region address
   * - 0x104 + 0x20(c-1)
     - ``SLOT_BASE_HI``
     - RW
     - class c, bits 7:0: address bits 39:32
   * - 0x108 + 0x20(c-1)
     - ``SLOT_COUNT``
     - RW
     - class c, bits 19:0: slots in the region
   * - 0x10C + 0x20(c-1)
     - ``STACK_BASE_LO``
     - RW
     - class c, bits 31:5 of the free stack address
   * - 0x110 + 0x20(c-1)
     - ``STACK_BASE_HI``
     - RW
     - class c, bits 7:0: address bits 39:32
   * - 0x114 + 0x20(c-1)
     - ``FREE_COUNT``
     - RO
     - class c, bits 20:0
   * - 0x118 + 0x20(c-1)
     - ``BUMP``
     - RO
     - class c, bits 20:0: slots granted from the bump range (the ready slot counts once it is granted)
   * - 0x11C + 0x20(c-1)
     - ``STACK_DEPTH``
     - RO
     - class c, bits 20:0

All RW registers reset to 0 with ``core_rst_n``.
The map and class registers (0x010 to 0x018 and the RW class registers) take writes only while ``CONTROL.ENABLE`` is 0.
A write to them while ENABLE is 1 is ignored.
Clearing ENABLE stops the acceptance of new headers (they wait in the receive buffers) and lets operations in flight complete, so ``STATUS.IDLE`` marks a clean stop.
Setting ENABLE again does not clear the map again.
Between ENABLE periods software may raise a class's ``SLOT_COUNT``, and any other change to the map and class registers needs a core reset first.
Register reads and writes during traffic take effect between two operations' accesses, and the counters and ``FREE_COUNT`` read a value from some cycle during the access.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 36 26 24

   * - Reset
     - What it resets
     - What it leaves
     - Out of reset from
   * - ``core_rst_n``
     - every core_clk register of lanes and top, each lane's receive domain, the AXI port (ARESETn), the registers behind the register port; every operation in flight is lost
     - the register port's reg_clk side; memory contents
     - the second core_clk rising edge after ``core_rst_n`` rises
   * - ``reg_rst_n``
     - the register port's reg_clk side: ``reg_ack`` falls and an access in progress is forgotten on that side
     - everything in core_clk; a write already passed to the core side still takes effect
     - the second reg_clk rising edge after ``reg_rst_n`` rises
   * - receive domain
     - no reset of its own: it is reset by ``core_rst_n`` and leaves reset on ``rx_fwd_clk`` edges
     -
     - the fourth ``rx_fwd_clk`` rising edge after ``core_rst_n`` rises

``core_rst_n`` is asserted asynchronously and must be held low for at least 8 core_clk cycles with core_clk running.
``reg_rst_n`` must be held low for at least 2 reg_clk cycles with reg_clk running.
While ``rx_fwd_clk[i]`` is stopped, lane i's receive domain stays in reset and its link stays down.

Each domain leaves reset through a synchronizer on its own clock.
Its logic is out of reset from the edge given in the table and acts first on the next edge of its clock, so a reset input that falls again before then leaves the domain as if it had stayed in reset.

No port accepts a transfer while the logic behind it is in reset.
During and after ``core_rst_n`` the AXI outputs are idle (``awvalid``, ``wvalid``, ``arvalid``, ``bready`` and ``rready`` at 0) until the reset has left the core domain.
The link takes no flit until the restart has ended.
A register access made while the core domain is in reset is acknowledged only after the reset ends.
The access in the first cycle after any reset ends is served normally: a register request one reg_clk cycle after ``reg_rst_n`` rises, a command header right after the restart, and an AXI response to the first request.

Fabric integration: ``core_rst_n`` must reset the fabric's side of the AXI port too, because bursts open at the reset are abandoned.

Test
====

With ``test_mode`` at 1, every clock root selects ``scan_clk``.
With ``scan_en`` also at 1, each of the 36 chains shifts one bit per ``scan_clk`` rising edge from ``scan_in[k]`` to ``scan_out[k]``.
Chain lengths and order are in the hand-off files of the layout.
Registers with an asynchronous reset (reset synchronizers, the receive buffer's write pointer and the link-up flag) are not on the chains.

Lane boundary
=============

The lane partition ``cpe_lane`` is hardened and placed eight times.
Its ports toward the top are registered on both sides.
This section is the contract between the two levels.

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - Port
     - Dir
     - Use
   * - ``core_clk``, ``core_rst_n``, ``rx_fwd_clk``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     -
     - as at the top; the lane synchronizes ``core_rst_n`` into its own domains
   * - ``rx_*``, ``tx_*``, ``tx_fwd_clk``
     -
     - the link, as at the top
   * - ``cmd_valid``, ``cmd_slot[1:0]``, ``cmd_op[1:0]``, ``cmd_tag[19:0]``, ``cmd_line[5:0]``
     - out
     - a command for tracker slot ``cmd_slot`` of this lane. ``cmd_op``: 1 EVICT, 2 FAULT, 3 DISCARD, 0 abort of the EVICT in that slot (MALFORMED)
   * - ``rsp_valid``, ``rsp_slot[1:0]``, ``rsp_status[3:0]``
     - in
     - completion of a slot's operation. For a FAULT with status OK it means that the page follows on ``dz_``
   * - ``al_valid``, ``al_slot[1:0]``, ``al_seg[1:0]``, ``al_class[3:0]``, ``al_raw``, ``al_len[10:0]``, ``al_tokens[10:0]``
     - out
     - allocation request for segment ``al_seg`` of the EVICT in ``al_slot``; ``al_class`` is the class minus 1
   * - ``gr_valid``, ``gr_ok``
     - in
     - answer to the lane's oldest unanswered allocation request
   * - ``cz_valid``, ``cz_data[63:0]``, ``cz_last``, ``cz_restart``
     - out
     - compressed words to the lane's staging ring; ``cz_last`` on a segment's final word; ``cz_restart`` drops the words of the current segment
   * - ``cz_credit``
     - in
     - one staging word freed
   * - ``dz_valid``, ``dz_data[63:0]``, ``dz_first``, ``dz_last``, ``dz_raw``, ``dz_len[10:0]``, ``dz_error``
     - in
     - stored segment words for the decompressor, in response order; ``dz_raw`` and ``dz_len`` are valid with ``dz_first``; ``dz_error`` marks a word of a failed read and every later word of that page
   * - ``dz_credit``
     - out
     - one decompressor input word freed
   * - ``lane_enable``
     - in
     - the top accepts commands (``CONTROL.ENABLE`` and ``STATUS.READY``). The lane takes a header flit only while ``lane_enable`` is 1, so no command leaves later than two cycles after the first ``core_clk`` edge that samples it at 0, apart from the abort of an EVICT already taken
   * - ``link_up``, ``link_fault``
     - out
     - for ``LINK_STATUS``

Each lane owns four tracker slots and never has more than four operations open.
A slot is open from its ``cmd_valid`` to its ``rsp_valid``, or for a FAULT answered OK, to the ``dz_last`` of the page's fourth segment.
Every EVICT sends exactly four allocation requests, segment 0 first, each after the segment's last token or at the raw switch, and the fourth only once data flit 2,047 has been taken.
A lane has at most one unanswered request and sends the next only after ``gr_valid`` has answered it.
The abort of a malformed EVICT (``cmd_op`` 0) is sent before that EVICT's fourth request, so an aborted page is never stored.
A raw segment's request carries ``al_raw`` 1, class 16, length 1,024 and 0 tokens, and its words follow a ``cz_restart``.
The lane starts with 4 credits after reset and sends a word only with a credit.
The top returns a credit when it has room for the word in its own buffers, and it withholds credits while the lane's ring in the staging memory is full.
The top completes an EVICT only after its four requests are answered and its staged words are written or dropped.
The decompressor buffer holds 8 words; the top starts with 8 credits and sends a word only with a credit.
The top sends each page's segments in response order and never interleaves two pages on one lane's ``dz_`` port.
Each segment's words are exactly ceil(C / 8) words, with ``dz_first`` on the first and ``dz_last`` on the last.
