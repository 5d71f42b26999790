==================================================================
line_rate_2: raw read-back beside the next segment, half-row writes
==================================================================

:doc:`line_rate_1` found the receive side held by raw segments: the next segment waited in stage 8 for the whole read-back, and the read-back itself ran at 4 words in 7 cycles because a staging credit came back only when its word's 4-word row was picked.
Two changes answer it, both inside the units, with no change to the lane's ports or to the credit count.

Cause and fix
=============

The compressor no longer stops the next segment for a read-back.
Its flits write the history, are hashed and matched and packed while the raw words are read back, and only two stops remain: a flit may not write a history word that is still to be read back, and the segment's first pair may not reach the packer's copy of the first 12 flits before words 0 to 2 have been read back from it.
A read-back read takes a copy B macro only in a cycle in which the matcher does not read it, so the next segment's compares never lose a read and its stored form is unchanged.
The output buffer grew from 8 to 32 words to hold the next segment's words behind the restart marker, and the read-back words go out from a 2-word queue of their own as soon as the marker has left, ahead of every later entry.

The write staging now writes each bank's half of a row on its own, with one arbiter per bank, so a word's credit comes back when its 2-word half is picked.
The loop from a word's send to the use of its returned credit does not change, but it now covers 2 words instead of 4, and a lane with its 4 credits sends 4 words in 5 cycles.
A beat read for a drain still takes both banks in one cycle.

Two faults were found on the way and are fixed in this commit.
The compressor's unit bench (``+stall=30 +credit_delay=12 +seed=7``) failed on segment 18: with the read-back now beside a running pipeline, a stall could follow an advance in which stage 10 still used the matcher's kept compare results, and a second read-back read then overwrote them.
The kept results now move into a register of stage 10 when the pair moves on (``cpe_lz_matcher``).
A first try that held the read-back off instead deadlocked against the write stop in the same bench, which then never ended.
The write staging's unit bench caught a count of open words that went negative when a half without the segment end was taken after the segment's last word had arrived.

The bench's ``+test=errors`` failed once with these changes: lane 1's EVICT of tag 11 completed EXHAUSTED where OK was expected.
Class 16 has 6 slots in that test, and the order in which lanes 1, 2 and 6 ask for them depends on how fast each lane compresses, which the specification leaves free.
The EVICT of tag 11 now stores reference page 1, which has no raw segment, in place of page 2, so its outcome no longer rests on that race (``tb/cpe_tb.sv``).

Runs
====

The RTL is that of the commit that adds this record.
``signoff run signoff/cpe_top.toml --only lock,design,bench -j 2`` passes all 8 runs.
The lost cycles were counted as in :doc:`line_rate_1`, with the monitor's receive causes changed to the new stops.
The unit benches of the compressor (the runs listed in ``doc/compressor.rst``, with the raw-switch pages, at ``CANDIDATES`` 1 and 2) and of the write staging (Icarus) pass.

.. list-table:: Bench figures, bytes per 1,000 cycles (least over lanes)
   :header-rows: 1

   * - Run
     - Before (6df7b3b)
     - After
   * - workload, receive
     - 1,818
     - 1,919
   * - workload, transmit
     - 1,769
     - 1,859
   * - workload figure
     - 1,769
     - 1,859
   * - incompressible figure
     - 978
     - 1,003

.. list-table:: Flits moved per lane in the window, before and after
   :header-rows: 1

   * - Lane
     - workload in
     - workload out
     - incompressible in
     - incompressible out
   * - 0
     - 14887 to 15857
     - 14508 to 15737
     - 5227 to 5040
     - 4106 to 4106
   * - 1
     - 15088 to 16030
     - 14780 to 15882
     - 5229 to 5857
     - 4387 to 4993
   * - 2
     - 15313 to 15794
     - 15801 to 15808
     - 5277 to 5004
     - 4155 to 4300
   * - 3
     - 15488 to 15985
     - 15422 to 15450
     - 5278 to 5004
     - 4106 to 4106
   * - 4
     - 15802 to 15773
     - 15288 to 15795
     - 5051 to 5838
     - 4004 to 4812
   * - 5
     - 15202 to 15924
     - 14711 to 15652
     - 5040 to 5475
     - 4018 to 4492
   * - 6
     - 15064 to 15785
     - 14757 to 15846
     - 4998 to 5098
     - 4016 to 4106
   * - 7
     - 15107 to 15710
     - 14491 to 15223
     - 4854 to 5681
     - 4014 to 4189

Lost cycles after the change:

.. list-table:: Workload, receive
   :header-rows: 1

   * - Cause
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - flits moved
     - 15857
     - 16030
     - 15794
     - 15985
     - 15773
     - 15924
     - 15785
     - 15710
   * - next segment waits for the read-back
     - 9
     - 6
     - 6
     - 6
     - 4
     - 6
     - 6
     - 6
   * - output buffer full behind raw words
     - 436
     - 331
     - 346
     - 322
     - 236
     - 355
     - 401
     - 411
   * - no staging credit
     - 6
     - 3
     - 4
     - 7
     - 4
     - 5
     - 4
     - 6
   * - words held for a run header
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - allocation grant
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - header waits for a slot
     - 60
     - 0
     - 222
     - 54
     - 359
     - 82
     - 176
     - 237
   * - receive buffer empty
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - compressor, other
     - 16
     - 14
     - 12
     - 10
     - 8
     - 12
     - 12
     - 14
   * - parser, other
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - lost in all
     - 527
     - 354
     - 590
     - 399
     - 611
     - 460
     - 599
     - 674

.. list-table:: Workload, transmit
   :header-rows: 1

   * - Cause
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - flits moved
     - 15737
     - 15882
     - 15808
     - 15450
     - 15795
     - 15652
     - 15846
     - 15223
   * - no far-end credit
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - no FAULT received
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - FAULT in the top
     - 172
     - 71
     - 301
     - 97
     - 0
     - 28
     - 38
     - 613
   * - first words from the top
     - 218
     - 149
     - 83
     - 462
     - 203
     - 443
     - 292
     - 321
   * - decoding to the faulting line
     - 257
     - 282
     - 192
     - 375
     - 386
     - 261
     - 208
     - 227
   * - segment words from the top
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - decoder, inside a page
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - trailer
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - lost in all
     - 647
     - 502
     - 576
     - 934
     - 589
     - 732
     - 538
     - 1161


.. list-table:: Incompressible, receive
   :header-rows: 1

   * - Cause
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - flits moved
     - 5040
     - 5857
     - 5004
     - 5004
     - 5838
     - 5475
     - 5098
     - 5681
   * - next segment waits for the read-back
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - output buffer full behind raw words
     - 1978
     - 2100
     - 2445
     - 2488
     - 2079
     - 2346
     - 1865
     - 1851
   * - no staging credit
     - 58
     - 59
     - 57
     - 54
     - 59
     - 76
     - 48
     - 49
   * - words held for a run header
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - allocation grant
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - header waits for a slot
     - 1098
     - 150
     - 666
     - 626
     - 190
     - 275
     - 1163
     - 589
   * - receive buffer empty
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - compressor, other
     - 18
     - 26
     - 20
     - 20
     - 26
     - 20
     - 18
     - 22
   * - parser, other
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - lost in all
     - 3152
     - 2335
     - 3188
     - 3188
     - 2354
     - 2717
     - 3094
     - 2511

.. list-table:: Incompressible, transmit
   :header-rows: 1

   * - Cause
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - flits moved
     - 4106
     - 4993
     - 4300
     - 4106
     - 4812
     - 4492
     - 4106
     - 4189
   * - no far-end credit
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - no FAULT received
     - 1417
     - 1123
     - 1468
     - 1460
     - 1129
     - 1440
     - 1415
     - 1362
   * - FAULT in the top
     - 198
     - 59
     - 259
     - 310
     - 91
     - 86
     - 147
     - 42
   * - first words from the top
     - 1065
     - 551
     - 913
     - 825
     - 791
     - 892
     - 1008
     - 677
   * - decoding to the faulting line
     - 328
     - 240
     - 297
     - 237
     - 406
     - 272
     - 247
     - 238
   * - segment words from the top
     - 950
     - 1047
     - 845
     - 1107
     - 853
     - 873
     - 1097
     - 1423
   * - decoder, inside a page
     - 128
     - 179
     - 110
     - 147
     - 110
     - 137
     - 172
     - 261
   * - trailer
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - lost in all
     - 4086
     - 3199
     - 3892
     - 4086
     - 3380
     - 3700
     - 4086
     - 4003


Reading
=======

On the receive side of the workload the read-back now costs 4 to 9 cycles per lane, where it cost 453 to 1,293.
What is left is the output buffer running full behind the raw words (236 to 436 cycles), headers that wait for a tracker slot (up to 359), and up to 23 cycles of other compressor stops.
The raw words still leave at most 4 in 5 cycles, and a raw segment's 32 rows fill the lane's whole staging ring, so they also wait for the drain of the segment before them whenever it has not left; the monitor does not yet split these two.

The transmit side still loses 502 to 1,161 cycles per lane at page starts, now the least figure.
A FAULT is answered only after the lane's previous page has been fetched whole, the first segment's words wait for room in the lane's read-return ring, and the faulting line must then be decoded.
In the incompressible run every segment is raw and fills the lane's staging ring and read-return ring alone, so both directions are bound by the rings and the figure moves only from 978 to 1,003.

Sign-off's function checks at both levels ran on this RTL, with ``--only lock,design,bench,mutants,coverage -j 2``, and pass.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all / control
     - Lines
     - Branches
   * - lane
     - 27 of 30 (2 proved equivalent) / 18 of 20
     - 98.9%
     - 99.1%
   * - top
     - 27 of 30 (1 proved equivalent) / 14 of 20
     - 99.5%
     - 99.0%

The survivors stand in ``tb/pending`` with their reasons.
At the top, six of the nine survivors fall in the changed units, and of those, two change only the compressor's busy output, one changes nothing the bench can reach, and two (top 11 and 25) wait for better tests, while top 109 is the old rewind survivor under its new number.
The top's control draw meets its bar of 14 with nothing to spare.

The unit bench of the compressor with ``+staging=4 +line_rate``, its staging model now returning credits a half row at a time, takes 29,167 cycles for the 14 pages with 467 held input cycles (30,964 and 2,264 before), and 10,548 cycles with 289 held for the 5 raw-switch pages (12,110 and 1,848); no flit is held next to segments that are both stored compressed.

Not run: synthesis, timing and the physical flow of the changed units.
The lane gains a 32-word output buffer and a 52-bit register of kept results, about 1,600 flops with their selects, and the ``cz_`` outputs now leave through a 32-to-1 select and the read-back queue's select.
The write staging gains a second write arbiter and a per-bank write address, and no flops.

Physical cost
=============

The change grows the lane's cells at synthesis from 4,025 to 5,568 um2 (``make -f flow/flow.mk LEVEL=cpe_lane synth``, at ``078d702`` and at ``b3ea12d``), mostly in the 32-word output buffer and its select.
In the unchanged 196 x 70 um outline the lane places at 65.6% (48,081 cells), 68.3% after the tree, against the specification's starting utilization of 54%.
Its global route leaves 9,936 overflows (M2 3,945, M3 528, M4 5,037, M5 426), where the lane of ``078d702`` at 56.0% routed with none, so the change as built does not route in the lane's outline.
A cheaper form of the same fix (a shallower output buffer, or raw rows sent straight to the AXI write channel as the design review's finding 19 proposes) is the next step.
