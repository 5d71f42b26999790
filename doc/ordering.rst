=====================================
quartzsite-cpe: tracker and ordering
=====================================

The tracker in the top holds every EVICT, FAULT and DISCARD from the acceptance of its header to its completion.
It makes the operations on one page tag take effect in the order in which their headers are accepted, and it runs each operation's map and slot accesses.
It has 32 entries, and entries 4i to 4i+3 belong to lane i, which names the entry in each header (``cmd_slot``).
Beside it the slab allocator grants slots to segments and takes freed slots back.
What is seen at the ports, including the status codes and the map entry layout, is in the interface specification.
This document is what the top's RTL implements, and the two Murphi models in ``model/murphi`` check it.

Tracker entries
===============

.. list-table::
   :header-rows: 1
   :widths: 18 10 20 52

   * - Field
     - Bits
     - Held in
     - Use
   * - ``state``
     - 4
     - flops
     - one of the states below
   * - ``op``
     - 2
     - flops
     - EVICT, FAULT or DISCARD
   * - ``tag``
     - 20
     - flops
     - compared against each new header
   * - ``wait``
     - 32
     - flops
     - one bit for each older entry on the same tag that is still in flight
   * - ``status``
     - 4
     - flops
     - the first failure, as a status code of the interface specification
   * - new entry
     - 256
     - descriptor SRAM
     - the map entry that an EVICT builds from its four grants
   * - old entry
     - 256
     - descriptor SRAM
     - the map entry that the operation read

.. list-table:: Entry states
   :header-rows: 1
   :widths: 16 84

   * - State
     - Meaning
   * - IDLE
     - free
   * - PENDING
     - header in its lane's compare queue
   * - WAIT
     - compared; waits until its ``wait`` bits are clear and, for an EVICT, until its segments are settled
   * - READ_ENTRY
     - map entry read outstanding
   * - WRITE_ENTRY
     - map entry write outstanding
   * - READ_SLOTS
     - FAULT segment reads outstanding
   * - FREE_SLOTS
     - returning slots to the free-slot caches
   * - DONE
     - finished, waiting for its lane's response port
   * - DELIVER
     - FAULT finished for ordering, page still going out to the lane

An entry is in flight for ordering in WAIT, READ_ENTRY, WRITE_ENTRY, READ_SLOTS and FREE_SLOTS.
It finishes for ordering when it leaves that set, whatever its status.
A FAULT that reaches DELIVER no longer holds up younger operations, but its lane's slot stays open until the page's last word has gone to the lane (interface specification, section Lane boundary).

Order and wake
==============

When a header is compared, its tag is matched against every entry that is in flight for ordering, and the matches become its ``wait`` vector.
Because the vector is taken at acceptance, it names exactly the older entries on the tag.
When an entry finishes for ordering, its bit is cleared in every ``wait`` vector in the same cycle.
An entry may start its memory work in the cycle after its vector reads all zero.

The compare and the entry's write happen in one cycle.
In that cycle an older entry can finish, and its bit must be cleared in the new vector too, so the compare result is masked with the entries that finish in the same cycle.
Without the mask the new entry keeps a bit that nothing will clear again (bench test B8).

For example, lane 0 sends DISCARD 5 for a tag that is not present and, two cycles later, EVICT 5.
The DISCARD reads an empty entry and finishes NOT_PRESENT in the very cycle in which the EVICT is compared.
The EVICT's vector must come out zero.

Operations
==========

EVICT
-----

1. The header is compared and the entry enters WAIT.
2. For each segment the lane sends an allocation request, and the allocator grants a slot (or refuses one, see below).
   The grant does not wait for order.
   The granted slot goes into the new entry, and the staging buffer drains the segment to it.
3. When all four segments are written (every write response is OKAY) and ``wait`` is clear, the entry reads the old map entry (READ_ENTRY).
4. It writes the new entry (WRITE_ENTRY).
5. After the write response it returns the old entry's slots to their caches, one per cycle (FREE_SLOTS).
6. It finishes OK and waits in DONE for the response port.

FAULT
-----

1. The header is compared and the entry enters WAIT.
2. When ``wait`` is clear the entry reads the map entry.
   An empty entry finishes NOT_PRESENT.
3. It reads the segments in response order (READ_SLOTS).
4. When the last read data has arrived it finishes for ordering and enters DELIVER.
   The entry becomes IDLE when the page has gone to the lane.

DISCARD
-------

1. The header is compared and the entry enters WAIT.
2. When ``wait`` is clear the entry reads the map entry.
   An empty entry finishes NOT_PRESENT and nothing is written.
3. It writes the entry empty and, after the write response, returns the old slots (FREE_SLOTS).
4. It finishes OK.

Failures and special cases
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Case
     - Status
     - What the tracker does
   * - tag at or beyond ``MAP_ENTRIES``
     - TAG_RANGE
     - no memory access; the operation still waits for order; an EVICT's requests are answered ``gr_ok`` 0 without a slot
   * - a class with a free count of zero
     - EXHAUSTED
     - the request is refused, later requests of the EVICT are refused without a slot, and the granted slots are returned
   * - a class whose last fill failed, with cache and bump pointer empty
     - READ_ERROR
     - as for EXHAUSTED
   * - segment write response not OKAY
     - WRITE_ERROR
     - as for EXHAUSTED; the map entry is not touched
   * - abort from the lane (``cmd_op`` 0)
     - MALFORMED
     - as for EXHAUSTED; the lane sends the abort before the EVICT's fourth allocation request
   * - map entry read response not OKAY
     - READ_ERROR
     - an EVICT returns its granted slots; nothing is written
   * - map entry write response not OKAY
     - WRITE_ERROR
     - the entry is undefined, so neither the old nor the new slots are returned; they stay out of use until software rebuilds the class
   * - segment read response not OKAY
     - READ_ERROR
     - the FAULT issues no more reads and finishes for ordering when the reads already issued have returned; the lane sends zeros and the error in the trailer
   * - fill response not OKAY
     - none
     - the fill's slots stay on the stack, and the class fills no more until a core reset
   * - spill response not OKAY
     - none
     - the spill's slots are lost

A failed EVICT returns a granted slot only after that segment's write response has arrived.
A write still in flight could otherwise land in the slot after another EVICT has been granted it (bench test B4).
A failed EVICT then waits for order like any other operation and finishes with its status, so every completion on a tag leaves in acceptance order.

Slab allocator
==============

Each class has a bump pointer over its never-used slots, a head register holding the next slot to grant, a 32-entry free-slot cache in SRAM and a free stack in memory.
A grant pops the head register, which then refills from the cache or, with the cache empty, from the bump pointer.
A returned slot is written into the cache.
The cache spills 8 slots to the free stack when it holds more than 24 and fills 8 from it when it holds fewer than 8 and the stack is not empty.

A class has at most one fill or spill in flight.
A fill reads the stack's top entries, so a spill still being written to the same addresses would be read back stale.
``STACK_DEPTH`` moves when the transfer's response arrives, and a fill is issued only when the cache has room for its 8 slots.
Slots being returned may not take that room, so fill data is always taken at once (bench test B6).

The free count of a class is the head register, a refill read in flight, the cache, the bump pointer's remainder, the free stack and a spill in flight.
A request is refused EXHAUSTED only when that count is zero.
Otherwise it waits until the head register holds a slot (bench test B5).

Pipeline
========

Header path
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Register
     - Work before it
   * - 1
     - lane output register
     - the lane's parser
   * - 2
     - top input register
     - wire across the lane boundary
   * - 3
     - tracker entry (PENDING) and the lane's compare queue
     - the entry named by ``cmd_slot`` takes op and tag
   * - 4
     - tracker entry (WAIT) and its ``wait`` vector
     - choice of one queue head, tag compare against 32 entries, mask with the finishing entries

One header is compared in each cycle.
The compare choice serves lanes in batches: when the batch is empty it takes every lane whose queue is not empty, and it serves the batch in lane order, one lane per cycle.
Headers that arrive in the same cycle are therefore accepted lane 0 first, and every lane is served once in each batch, so none starves.
Each lane's queue holds its four slots in arrival order.

Allocation path
---------------

A lane has at most one allocation request unanswered, and it sends the next one after the answer.
The packer asks for a segment's slot hundreds of cycles after the page's header, so the header has been compared by then.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Register
     - Work before it
   * - 0
     - lane request register
     - the packer's segment end
   * - 1
     - lane output register
     -
   * - 2
     - top input register
     - wire across the lane boundary; the request stays here until it wins
   * - 3
     - arbitration register
     - round-robin choice over the eligible lanes, and the grant or refusal
   * - 4
     - pop register
     - the class's head slot
   * - 5
     - grant register
     - descriptor write and the start of the segment's drain
   * - 6
     - top output register
     - wire toward the lane
   * - 7
     - lane input register
     - wire across the lane boundary

A request in the top input register is eligible when its class's head register is valid and no pop of that class is in the arbitration register, or when the class's free count is zero (a refusal).
That is the only stall on the path, and there is no bypass.
Without it a second request for the class, one cycle behind the first, would pop the head register in the cycle in which the first empties it (bench test B9).

Without contention a request reaches the lane's grant register seven cycles after the lane's request register.
Contention is another lane's request at the arbiter, a pop of the class in the arbitration register, or an empty head register.

Head refill and the cache port
------------------------------

The head register refills in the cycle after the pop.
From the cache it takes an SRAM read whose data is written into the head register in the next cycle, so one class grants at most every fourth cycle.
From the bump pointer the register is loaded directly, so the class grants every third cycle.

Each class's cache SRAM has one port, and in each cycle it serves one access in this order: fill data, head refill read, one returned slot, spill read.
Fill data first, with its room reserved, means the AXI read data is never held.

Completions
-----------

Each lane has one response register toward the lane.
When several of a lane's entries are in DONE, the lowest-numbered goes first, one per cycle, and the entry becomes IDLE as its response leaves.
The lane frees its slot when the response arrives, so a new header never reaches a slot still in use.

Reset
=====

A core reset loses every operation in flight, resets the AXI port and leaves memory as it was.
After reset, once software sets ``CONTROL.ENABLE``, the tracker writes every map entry below ``MAP_ENTRIES`` empty before any lane's header is accepted.
Entries left from before the reset would otherwise name slots that the restarted bump pointers give out again (bench test B7).

Murphi models
=============

``make -C model/murphi`` translates each model with rumur, compiles it with ``cc -O2 -mcx16`` and runs it with four threads.
A run fails when the verifier finds an error or does not finish within five minutes.
``make -C model/murphi model-fault`` runs four broken variants and fails unless each one is caught.

``messages.m`` models the operations as messages.
Every AXI transaction has its own channel, so a late response can outlive its entry, and a response that the entry's state does not expect is an error.
``pipeline.m`` models the header path, the allocation path, the head register, the cache port and the completions cycle by cycle.
One rule is the clock edge, and the sender's, the packer's and the memory's choices for the cycle are its parameters.

.. list-table:: Properties checked
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - ownership
     - every slot has exactly one owner: the bump range, head register, refill read, cache, free stack, spill, a pipeline register, an EVICT's grants, an entry returning it, the map, or the slots lost to an error. In ``messages.m`` a slot may have no owner for a few steps, so the check there is at most one owner always and exactly one at rest
   * - data
     - a FAULT returns the page of the latest completed EVICT before it on its tag, or NOT_PRESENT when there is none
   * - order
     - no operation finishes while an older one on its tag is in flight, and (``messages.m``) every ``wait`` bit names such an entry
   * - exhaustion
     - EXHAUSTED only with no free slot in the class
   * - progress
     - the sender may stop at any point, after which the engine must reach rest (no entry busy, nothing in flight). In ``messages.m`` no state short of rest may be without an enabled rule, and in ``pipeline.m`` rest must come within 40 cycles with the memory answering at once
   * - latency
     - an uncontended allocation request reaches the lane's grant register seven cycles after the lane's request register (``pipeline.m``)

.. list-table:: Runs (``make -C model/murphi``, rumur 2025.02.02, four threads)
   :header-rows: 1
   :widths: 20 50 15 15

   * - Run
     - Configuration
     - States
     - Time
   * - messages
     - one AXI error response anywhere, no reset
     - 5,446,163
     - 84 s
   * - messages_reset
     - one core reset anywhere, no errors
     - 5,672,178
     - 94 s
   * - pipeline
     - as in the file
     - 2,922,519
     - 48 s

.. list-table:: Broken variants (``make -C model/murphi model-fault``)
   :header-rows: 1
   :widths: 28 72

   * - Variant
     - Reported
   * - DISCARD does not wait
     - order: completion overtook an older operation on its tag
   * - no map clear after reset
     - ownership: a slot named by the old map entry is also in the bump range
   * - compare not masked with finishing entries
     - progress: the engine did not come to rest after the sender stopped
   * - no pop stall
     - pop of an empty head register

What the models leave out
-------------------------

Both models are cut to the smallest size at which requests collide, and to five minutes a run:

* Lane 0 has two tracker slots and lane 1 one, and there is one class of three slots with a cache of two.
  Fills and spills move one slot.
* In ``messages.m`` a page has two segments, there is one map entry and one tag out of range.
  A run takes either one AXI error response or one core reset, and the sender stops after the error.
  The memory applies and answers a request in one step, and responses on one AXI ID may return in any order.
  The sender sees a completion at once, and the sender's rule for one tag on one lane is assumed.
  The map clear after reset takes no error responses, since the interface specification does not yet say what one does.
  Its progress check finds states without an enabled rule but not a cycle of rules that makes no progress.
  Without new commands only a fill and a spill could repeat, and they cannot without grants.
* In ``pipeline.m`` a page has one segment, lane 0 sends any operation on tag 0 and lane 1 only EVICTs on tag 1.
  The memory answers every access in flight in the same cycle, after a delay that the model chooses, and takes an operation's map read and write as one step.
  There are no AXI errors and no reset.
  Two lanes compete at the arbiters where the RTL has eight.
* Neither model covers the link, malformed commands other than the abort, the segment format or CORRUPT.

What had to be decided
----------------------

* The ``wait`` vector, taken at acceptance and cleared by every finish, stands for the entry's age, so no age matrix is kept.
* The compare and the entry's write share one cycle, so no bypass from a pending write is needed, but the compare is masked with the same cycle's finishes.
  The path from an AXI response register through the entry's finish to the ``wait`` vector is the tracker's longest.
* One header is compared per cycle, with batches in lane order, so that same-cycle arrivals go lane 0 first and no lane starves.
* A FAULT finishes for ordering at its last read data, and its slot stays open through DELIVER.
* Failed EVICTs return each slot after its own write response and finish in order.
* Out-of-range tags wait for order like any other, and an EVICT to one takes no slot.
* After a failed map write neither page's slots are returned.
* One allocation request per lane is open, the arbiter is round robin, and the pop stall is the only stall.
* One free-stack transfer per class is in flight, ``STACK_DEPTH`` moves at its response, and a spill in flight counts as free.
* After a failed fill the class stops filling, and its requests fail READ_ERROR once cache and bump pointer are empty.
* The lane's abort comes before the EVICT's fourth allocation request, so an aborted page is never stored.

Bench tests from the models' counterexamples
--------------------------------------------

Each row is a case that a model found while the rules were being settled, with a rule broken.
The testbench must run it on the RTL and check the result.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Test
     - Case
     - What the bench does and checks
   * - B1
     - DISCARD overtakes
     - Store page T, then send DISCARD T and DISCARD T back to back on one lane, and FAULT T then DISCARD T with the FAULT's read data held back on AXI. The second DISCARD completes NOT_PRESENT, ``FREE_COUNT`` rises once by the page's slots, and the FAULT returns page T.
   * - B2
     - wake only on success
     - FAULT T for a tag that is not present, then EVICT T at once. Also EVICT T refused EXHAUSTED, and EVICT T with a segment write error, each with FAULT T behind. Every operation completes, the later EVICT OK.
   * - B3
     - FAULT finished at its map read
     - FAULT T and DISCARD T back to back with the FAULT's segment reads held back. The DISCARD's completion leaves after the FAULT's last read data, and the page returned is page T.
   * - B4
     - slot returned before its write response
     - Abort an EVICT (``last`` early) after its first grant while that segment's write response is held back, with a second lane's EVICT asking for the same class. The second EVICT is not granted the slot before the response, and a FAULT of its tag returns its page.
   * - B5
     - exhausted with slots on the stack
     - Run a class's bump pointer out, free enough slots to spill, empty the cache, then ask for the class on several lanes. Every request waits for the fill and is granted, none EXHAUSTED.
   * - B6
     - fill data without room
     - Hold a fill's read data while DISCARDs return slots of the class. The fill data is taken in its first cycle (``rready`` stays 1), and ``FREE_COUNT`` and the granted slots stay consistent.
   * - B7
     - stale map after reset
     - Store a page, reset the core in mid-traffic, enable. FAULT and DISCARD of the old tag complete NOT_PRESENT, and new EVICTs of other tags never share a slot (every FAULT returns its own page).
   * - B8
     - finish in the compare cycle
     - On one lane, DISCARD of an absent tag followed by EVICT of the same tag, with the gap between the headers swept over 2 to 20 cycles and the AXI latency over several values. Every EVICT completes OK.
   * - B9
     - back-to-back pops
     - Two lanes ask for one class with the requests 0, 1, 2 and 3 cycles apart at the arbiter. The granted slots differ, and FAULTs return both pages.
   * - B10
     - allocation latency
     - With the engine idle, one lane asks for a class whose head register is valid. The lane's grant register is loaded seven cycles after its request register.
