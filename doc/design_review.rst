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

Review of the raw read-back and the staging half rows
=====================================================

The read-back of a raw segment now runs beside the next segment's compression, and the write staging takes each bank's half row on its own, so a staging credit returns after 2 words rather than 4 (``runs/line_rate_2.rst``).
That changes how the staging ring is used, so the plan was reviewed again by a reviewer who had no part in the change and read only the requirements, ``doc/plan.rst`` and ``doc/interface.rst`` as changed.
The cases below are the review's, and the right-hand columns say what was done with them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - Eight lanes of fully incompressible EVICTs: each segment takes about 122 half-row writes (tokens before the switch and the raw words) and 64 bank reads to drain, 1,488 bank operations per segment time on a pair that gives 2 a cycle, which bounds each lane at about 1.38 bytes per cycle whatever the ring's depth.
     - high
     - not fixed; the proposed fix sends the raw rows straight to the AXI write channel once class 16 is granted. The plan now states the bound, and the miss stands in ``tb/pending`` with the bench's figure
     - ``test=incompressible`` (1,003 bytes per 1,000 cycles)
   * - 20
     - Raw, raw, then a page that compresses 3:1, with the write answers of the first segment late: the third segment's history writes could reach words of the second that are not yet read back.
     - high
     - the next segment stops where its history writes would reach a word not yet read back, and the receive input waits; the plan now says so
     - compressor unit bench (``+stall=30 +credit_delay=12``); ``test=readback``, where every page reads back exactly. With the first raw segment's write answers 500 cycles late, as in the case, the third segment's input is held about as long as on control lanes with prompt answers (34 to 56 cycles against 33 to 66). With the write channels held for 1,000 cycles before the first raw segment's last line, a 3:1 third segment fills the output buffer first, and only a third segment of zeros reaches the words not yet read back (held 63 cycles from its flit 119 in all three placements, at ``15a96e9``); with that stop taken out of a scratch copy of the RTL the zeros pages fail
   * - 21
     - The plan gives all four history read ports to the matcher, so a read-back running beside compression has no port unless one side yields.
     - medium
     - the read-back reads a copy B macro only in cycles that the matcher leaves it free, so stored output is unchanged and the read-back, not the matcher, waits; when it falls behind, finding 20's stop holds the input
     - ``test=workload``, ``test=incompressible``
   * - 22
     - Eight lanes whose raw read-backs fall in the same cycles ask 51 bytes per cycle of a 32-byte pair, and the output buffer's free words then cover too little (29 of them at the review, 5 since ``runs/line_rate_3.rst``), so a 2:1 mix can be held by up to about 13%.
     - medium
     - not fixed; the plan's claim is corrected
     - ``test=readback``, report only: a random page on all eight lanes in the same cycle, then a 2:1 page, reach 1,525 bytes per 1,000 cycles on the slowest lane, and the 2:1 page is held up to 250 cycles, 12% of its flits (``15a96e9``)
   * - 23
     - Segment 3 of a malformed EVICT goes raw at data flit 2,001 or later, so its class-16 request can leave before the parser finds the bad length at flit 2,047, where the interface has the abort sent before the fourth request.
     - medium
     - fixed: the lane holds segment 3's request in its output registers until the parser has judged data flit 2,047, and a cycle longer after an abort
     - ``test=errors``; ``test=readback``, with segment 3 raw from data flit 2,001 to 2,047 and compressed at 960 bytes: MALFORMED, no map access, every slot free again and the old page returned
   * - 24
     - Eight lanes of back-to-back FAULTs of incompressible pages use the read-return pair's whole bandwidth, so any cycle in which no lane takes a row is lost.
     - low
     - not fixed; the bench's incompressible run reports the figure
     - ``test=incompressible``
   * - 25
     - The plan's figure of 11 to about 40 cycles from the switch to the next segment's first pair can reach about 58.
     - low
     - a later start only shortens the hold; the text is left as an estimate
     - none
