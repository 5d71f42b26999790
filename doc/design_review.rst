=============
Design review
=============

The plan was worked through with concrete cases before any design work: ordinary operation, limits and errors, resets and mode changes, and the budgets.
Each row gives a case that failed on the plan, its severity, the fix now in the specification, and the bench run or flow run that covers it.
Bench runs are named by their plusargs (``test=NAME``) in ``tb/``.
At commit ``baee5e3`` every bench run named here passed in ``signoff run --only bench`` on ``cpe_top``.
The compressor's unit bench passed at ``CANDIDATES`` 1 and 2, and ``make model`` found no error in either Murphi model when they were last run, at commit ``45c1ed0``.
The transmit-pin spread of row 12 has not been measured, because the lane has no clock tree yet.
Whatever fails later stands in ``tb/pending``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - EVICT T then DISCARD T on one lane: the DISCARD frees the old slots and the EVICT then writes an entry that nothing frees. FAULT T then DISCARD T: the slots are freed and reused before the FAULT reads them.
     - high
     - every operation waits while an older operation on its tag is in flight
     - ``test=ordering``; Murphi message model
   * - 2
     - A class runs out during segment 1 of EVICT T while FAULT T waits; the EVICT fails and the FAULT and the slot of segment 0 are held for good.
     - high
     - a waiting operation wakes on completion whatever the status; a failed EVICT returns its granted slots and leaves the map entry
     - ``test=errors``; Murphi message model (error completions)
   * - 3
     - EVICT T waits on lane 0 while FAULT T on idle lane 1 reaches the tracker first and reads the old entry.
     - high
     - the far end keeps every operation on one tag on one lane while any is outstanding; the tracker orders by header acceptance
     - interface rule; ``test=ordering``
   * - 4
     - Two unaligned history reads per cycle cannot serve two positions with two candidates each, so ``CANDIDATES`` = 2 compares what 1 does.
     - high
     - four history macros give four aligned word reads per cycle; the compressor section states the read schedule and the share of candidates compared
     - compressor unit bench at ``CANDIDATES`` 1 and 2; model figures in :doc:`compressor`
   * - 5
     - Head tables split by position parity find only even distances: a 16-byte repeat at distance 201 is never found.
     - medium
     - the tables swap between the two positions of each pair by pair index
     - reference model vectors with odd distances
   * - 6
     - A 6-bit head generation wraps after 64 segments, so a page's output depends on pages before it.
     - medium
     - a valid bit per head in flops, cleared at each segment start
     - ``test=workload`` (every stored segment checked against the model, which compresses each segment alone)
   * - 7
     - Six FAULT headers on lane 0 take the shared tracker and starve two other lanes for a page time.
     - medium
     - four entries reserved for each lane
     - ``test=workload``; ``test=ordering`` (four operations on one lane)
   * - 8
     - Class 15's bump pointer is spent with 600 slots on the free stack; eight lanes ask at once and fail as exhausted during the fill.
     - medium
     - exhaustion only at a free count of zero, otherwise the request waits for the fill; fill data has room reserved
     - ``test=errors`` (small classes); allocator unit bench
   * - 9
     - core_rst_n in the middle of a read burst and a write burst: stale read beats are taken as new data and the write burst stalls the fabric.
     - high
     - ``core_rst_n`` is the AXI port's ARESETn (an integration rule); ENABLE and STATUS.IDLE give a clean stop
     - ``test=resets``
   * - 10
     - A core reset at flit 1,200 of an EVICT: the far end keeps sending data that the parser takes as a header, and the credit counts disagree after release.
     - high
     - a link restart in which both ends clear their credits and the far end resumes at a command boundary
     - ``test=resets``
   * - 11
     - rx_fwd_clk stopped with both FIFO pointers at 9: a core reset clears only the read pointer and 9 stale entries are read as a command. A gated unit loses its clock before its flops reset.
     - high
     - asynchronous-reset flops for the reset synchronizers, the write pointer and link-up; the core side sees an empty FIFO until link-up crosses; gate enables forced on in reset; a minimum reset length
     - ``test=resets`` (receive clock stopped across a reset)
   * - 12
     - An inverter-made tx_fwd_clk leads the data pins by 62 to 77 ps at SS, beyond the 60 ps spread.
     - high
     - the forwarded clock leaves through the same cell types as the data pins
     - transmit-pin spread script at SS and FF after routing
   * - 13
     - Eight lanes of incompressible data need the staging pairs' whole bandwidth, and a lane's 1 KiB ring is full at every segment end until the grant.
     - high
     - line rate on all lanes is specified for compressible mixes; the incompressible figure is measured and reported with its cause
     - ``test=workload``; ``test=incompressible``
   * - 14
     - AXI outputs seemed to miss 625 ps after 550 ps of insertion.
     - none
     - port budgets count from the mean clock arrival at the registers; the constraints keep that convention
     - ``signoff`` timing, sdc check
   * - 15
     - Page T holds slot 7 of class 4 when core_rst_n is pulsed; the allocator restarts with BUMP 0 while the map table still names slot 7, so a later EVICT of T frees slot 7 while page U owns it.
     - high
     - after every core reset the engine writes every map entry empty before it accepts a command
     - ``test=resets`` (memory left with old entries)
   * - 16
     - The far end cannot tell that a lane was reset, keeps 10 credits and its place in the page, and gets 16 more after release.
     - high
     - a restart code on the existing pins (valid low, last high), held through reset and answered by the far end before credits return
     - ``test=resets``
   * - 17
     - A segment read fails after the page response has started, and the response has no place for a status after its data.
     - high
     - every page response ends with a trailer flit that carries the final status; the rest of the page is sent as zeros
     - ``test=errors``
   * - 18
     - A 16-flit receive buffer covers a 16-cycle credit loop, while lane and far end together take about 20, so the lane receives 1.6 bytes per cycle.
     - medium
     - 32-entry receive FIFO; the far end's credit-to-flit latency is bounded at 22 cycles in the specification
     - ``test=workload`` with the far end at its stated latency
