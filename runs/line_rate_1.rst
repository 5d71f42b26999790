=============================================
line_rate_1: lost cycles of the lane, by cause
=============================================

The bench's ``+test=workload`` gives 1,769 bytes per 1,000 cycles, the least over the eight lanes and both directions, against the specification's 2,000 (``tb/pending``).
A flit moves in every cycle at line rate, so every cycle in which a lane's receive input or transmit output waits is lost for good.
To see where those cycles go, ``tb/cpe_lost_cycles.sv`` is bound into every ``cpe_lane`` and counts, inside the bench's measurement window, each core_clk cycle in which the command parser pops no flit or the transmitter sends none, by the first cause that holds in that cycle.
The monitor looks inside the lane, so it is not among the sign-off bench's files and is compiled in only for this study.
This record's counts come from the monitor as first committed (``4862143``, then named ``tb/cpe_tb_lost_cycles.sv``), which reads signals of this RTL; its later form counts the compressor's later stops.

Run
===

The RTL is that of commit ``6df7b3b``.
The bench was first built by ``signoff run signoff/cpe_top.toml --only lock,design,bench -j 2 --out build/signoff/top.bench`` (PASS, 1,769 and 978), and then again with the monitor added to its file list::

    files=$(tail -1 build/signoff/top.bench/bench/build.log.cmd | tr ' ' '\n' | grep -E '\.s?v$' | grep -v probe.sv)
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir build/lost --cc --main --exe \
        --prefix Vbench --top-module cpe_tb -o bench --x-initial unique --x-assign unique -j 2 \
        -Itb -Irtl $files tb/cpe_lost_cycles.sv --build
    build/lost/bench +verilator+seed+1 +test=workload +period_ns=1.25
    build/lost/bench +verilator+seed+1 +test=incompressible +period_ns=1.25

Each lane prints two ``LOST`` lines when the window closes.
Both runs still end with BENCH PASS and the same figures as without the monitor.
The window is 16,384 cycles for the workload and 8,192 for the incompressible run.

Causes
======

On the receive side a cycle is charged, in this order, to an empty receive buffer, a header that waits for a tracker slot or answer room, or the compressor's stop while EVICT data waits: the raw read-back (split by whether a word left toward staging, the lane had no staging credit, or the restart marker was due), an output buffer with no staging credit, words held behind an open literal run, or an allocation request still due.
On the transmit side it is charged to a missing far-end credit, no FAULT received yet, a FAULT that the top has not answered, a page answer whose first words have not come from the top, a page answer whose faulting line is still being decoded, a segment inside a page whose words have not come, or the decoder inside a page.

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
     - 14887
     - 15088
     - 15313
     - 15488
     - 15802
     - 15202
     - 15064
     - 15107
   * - raw read-back, word sent
     - 673
     - 554
     - 556
     - 457
     - 241
     - 578
     - 630
     - 647
   * - raw read-back, no staging credit
     - 616
     - 480
     - 494
     - 418
     - 210
     - 510
     - 585
     - 604
   * - raw read-back, marker
     - 4
     - 3
     - 3
     - 2
     - 2
     - 4
     - 3
     - 3
   * - no staging credit
     - 10
     - 7
     - 2
     - 5
     - 5
     - 4
     - 5
     - 2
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
     - 176
     - 236
     - 2
     - 0
     - 114
     - 71
     - 77
     - 0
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
     - 16
     - 14
     - 14
     - 10
     - 15
     - 20
     - 21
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
     - 1497
     - 1296
     - 1071
     - 896
     - 582
     - 1182
     - 1320
     - 1277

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
     - 14508
     - 14780
     - 15801
     - 15422
     - 15288
     - 14711
     - 14757
     - 14491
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
     - 139
     - 0
     - 0
     - 0
     - 77
     - 0
     - 4
   * - FAULT in the top
     - 154
     - 699
     - 0
     - 183
     - 41
     - 261
     - 323
     - 904
   * - first words from the top
     - 616
     - 310
     - 326
     - 359
     - 555
     - 772
     - 915
     - 585
   * - decoding to the faulting line
     - 1106
     - 456
     - 257
     - 420
     - 486
     - 541
     - 389
     - 400
   * - segment words from the top
     - 0
     - 0
     - 0
     - 0
     - 8
     - 13
     - 0
     - 0
   * - decoder, inside a page
     - 0
     - 0
     - 0
     - 0
     - 6
     - 9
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
     - 1876
     - 1604
     - 583
     - 962
     - 1096
     - 1673
     - 1627
     - 1893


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
     - 5227
     - 5229
     - 5277
     - 5278
     - 5051
     - 5040
     - 4998
     - 4854
   * - raw read-back, word sent
     - 1021
     - 1021
     - 1015
     - 1018
     - 1014
     - 1011
     - 1021
     - 1048
   * - raw read-back, no staging credit
     - 1725
     - 1724
     - 1761
     - 1791
     - 2023
     - 2036
     - 2076
     - 2190
   * - raw read-back, marker
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - no staging credit
     - 38
     - 35
     - 37
     - 35
     - 37
     - 35
     - 34
     - 34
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
     - 99
     - 97
     - 32
     - 0
     - 0
     - 0
     - 0
     - 0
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
     - 82
     - 86
     - 70
     - 70
     - 67
     - 70
     - 63
     - 66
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
     - 2965
     - 2963
     - 2915
     - 2914
     - 3141
     - 3152
     - 3194
     - 3338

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
     - 4387
     - 4155
     - 4106
     - 4004
     - 4018
     - 4016
     - 4014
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
     - 1764
     - 1766
     - 1928
     - 1954
     - 2037
     - 2038
     - 2039
     - 2054
   * - FAULT in the top
     - 57
     - 83
     - 63
     - 65
     - 65
     - 109
     - 136
     - 154
   * - first words from the top
     - 976
     - 562
     - 929
     - 659
     - 994
     - 749
     - 704
     - 323
   * - decoding to the faulting line
     - 362
     - 234
     - 258
     - 168
     - 262
     - 175
     - 162
     - 54
   * - segment words from the top
     - 815
     - 1027
     - 740
     - 1057
     - 720
     - 970
     - 1010
     - 1404
   * - decoder, inside a page
     - 112
     - 133
     - 119
     - 183
     - 110
     - 133
     - 125
     - 189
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
     - 3805
     - 4037
     - 4086
     - 4188
     - 4174
     - 4176
     - 4178


Reading
=======

Receive is lost almost wholly to raw segments.
The workload's mix still has raw segments (about 6 on lane 0 in the window), and each holds the input for the whole read-back.
Half of that time the lane waits for a staging credit: the lane has 4 credits, the top returns a word's credit only when its 4-word row is picked, and the loop from a word's send to the use of its returned credit is 7 cycles, so the read-back runs at 4 words in 7 cycles instead of one per cycle.
The other half, 128 cycles per raw segment, is the read-back itself, during which the next segment waits.
Headers that wait for a tracker slot cost up to 236 cycles, where slots are held by FAULTs whose pages have not yet been sent.

Transmit is lost at page starts only.
A page's header waits until the faulting line is decoded, and the decoder takes the next page only once the decode window is empty, after the previous page's last line has left.
The decode from the segment's start to the faulting line (up to 1,024 bytes, or 256 cycles at 4 bytes per cycle, for the segment's last line, with the fetch latency before it) then leaves the link idle.
Where the first words have not yet arrived, the top answered the FAULT but its fetch of the faulting segment waited for the previous page's fetches.
Lane 7's 904 cycles with a FAULT still in the top come from the tracker, which answers a lane's next FAULT only after the previous page's four fetches have completed.
The incompressible run adds the transmit side's wait for raw segments' words, since a raw segment fills the lane's whole read-return ring.

Not checked: the monitor's counts were read against the far end's own counts (flits moved match within the receive buffer's depth), not against a second monitor.
