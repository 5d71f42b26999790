==============================================
line_rate_3: output buffer depth against area
==============================================

The read-back beside the next segment (:doc:`line_rate_2`) made the lane too large for its outline.
Its cells at synthesis grew from 4,025 to 5,568 um2, the lane placed at 65.6% and its global route left 9,936 overflows.
The cell table of that synthesis puts almost all of the growth in the compressor's output buffer, which went from 8 to 32 words of 64 bits.
Each word costs a scan flop per bit, the hold and patch selects in front of it and its share of the 32-way read select on ``cz_data``, so the buffer alone grew from 4,220 to 14,108 cells.

The bench shows that the depth buys little.
We built the buffer with 8, 16 and 32 words and ran the workload and incompressible tests of the sign-off bench on each.
Most of :doc:`line_rate_2`'s gain comes from the read-back running beside compression and from the staging's half-row writes, which do not depend on the depth.
A next segment that fills 5 usable entries stops the pipeline until the raw words have left, which costs 33 bytes per 1,000 cycles on the workload against 32 words.

The buffer goes back to 8 words, with the pointers and entry numbers of the packer narrowed to match.
At 16 words the lane placed at 57.6% and its global route still left 224 overflows against the flow's limit of 150, so the middle depth does not fit either.

Runs
====

The bench figures come from the sign-off bench's own build command, run by hand with the buffer's depth changed, on the RTL of ``8ca6d8b`` (``+verilator+seed+1``, ``+period_ns=1.25``).
The physical figures come from ``make -f flow/flow.mk LEVEL=cpe_lane THREADS=3 global_route`` on the same RTL with only the depth changed, and the 32-word row from the run at ``b3ea12d`` in :doc:`line_rate_2`'s README row.
The 8-word row's RTL has 6-bit pointers in the packer, and the committed one 4-bit pointers, which gives the same bench figures (1,819 and 955).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Output buffer
     - Buffer cells (flops)
     - Lane cells at synthesis (um2)
     - Utilization at placement
     - Global route overflows
     - Workload (bytes per 1,000 cycles)
     - Incompressible
   * - 8 words before the read-back change (``6df7b3b``)
     - 4,220 (751)
     - 4,025
     - 56.0%
     - 0
     - 1,769
     - 978
   * - 8 words
     - 4,897 (890)
     - 4,093
     - 53.8%
     - 0
     - 1,819
     - 955
   * - 16 words
     - 7,425 (1,418)
     - 4,576
     - 57.6%
     - 224
     - 1,834
     - 1,003
   * - 32 words (``8ca6d8b``)
     - 14,108 (2,474)
     - 5,568
     - 65.6%
     - 9,936
     - 1,852
     - 1,015

Both benches pass at every depth.
The workload figure is the least transmit rate over the lanes, and the least receive rate stays at 1,862 to 1,866 at every depth, so the depth reaches the transmit side only through the pages that the top can send back.
At 8 words the incompressible figure is 23 below that of ``6df7b3b``, because a raw segment's next segment now stops at the packer after five words, where it used to wait earlier, in stage 8, with its history writes not yet made.

Not done
========

The lost-cycle counts of :doc:`line_rate_1` were not taken again at 8 words.
A cheaper word store at 16 words (entries loaded through clock gates, which would drop the hold select) was not tried.
Both rate figures stay below 2,000 and remain listed in ``tb/pending``.
