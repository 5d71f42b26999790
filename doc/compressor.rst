==========
Compressor
==========

Each lane compresses the pages it receives with an LZ matcher that takes two positions per cycle.
A page is cut into four segments of 1,024 bytes, and each segment is compressed alone into the token format of :doc:`interface` (section Segment format).
The matcher is a fixed pipeline of pairs of positions.
Every pair hashes its two positions, looks up one or two earlier positions with the same hash, compares their bytes from the history window, and picks the longest match greedily.
A match that is still matching at the end of its first compare window is extended one history word at a time while the pipeline moves on.

Everything that decides a token is a function of positions and of the segment's bytes.
Stalls freeze the whole pipeline, so the stored form of a segment never depends on timing.
The reference model ``model/cpe_model/compress.py`` follows the rules below pair by pair and predicts every stored byte, at ``CANDIDATES`` 1 and 2.

This section uses these names.
A pair s holds positions 2s (the low position) and 2s+1 (the high one), s = 0 to 511.
Byte p is byte p of the segment.
Word w is the aligned group of bytes 8w to 8w+7, and its parity is w mod 2.

Hash heads and chain links
==========================

Position p is hashed from bytes p to p+3 into an 8-bit index:

    h(p) = b0 XOR rotl(b1, 3) XOR rotl(b2, 6) XOR rotl(b3, 1)

where bi is byte p+i and rotl rotates an 8-bit value left.

There are two head tables of 256 heads.
Position p uses table t(p) = (p XOR (p >> 1)) AND 1, so positions 0 and 1 of each group of four use tables 0 and 1 and positions 2 and 3 use tables 1 and 0.
The two positions of a pair therefore always use different tables, and a position finds earlier positions at odd and at even distances.

Every position up to 1020 (four bytes left) is inserted, pair after pair:

1. its head H = head[t(p)][h(p)] is read, with the head's valid bit,
2. its chain link becomes link[p] = H, valid when the head was valid,
3. head[t(p)][h(p)] becomes p, valid.

Positions 1021 to 1023 are neither inserted nor given candidates.
At the first pair of every segment all valid bits are cleared, so no head of an earlier segment is ever seen.
Heads are 16-bit entries holding the position in bits 9:0, four to a 64-bit word, so each table is one 64 x 64 macro written with a bit mask.
Links hold the position in bits 9:0 and the valid flag in bit 15.
Link p lies in the even-position macro when p is even and in the odd-position macro otherwise, at word p[9:3] and 16-bit lane p[2:1].
The head valid bits are 512 flops.

Candidates
==========

Each position has up to two candidates, earlier positions whose bytes may repeat at p.

* The head H, when its valid bit is set.
* With ``CANDIDATES`` = 2, the link of the head, link[H], when valid.

The two link macros give one read each per cycle, so two heads of one parity cannot both have their link read.
The low position's head reads its link first, and the high position's link is read only if the low position has no head or the two heads differ in parity.
A candidate always lies before its position and in the same segment, because heads are cleared at each segment start and links are written before they are read.

In pairs 505 and later, a candidate c whose word c >> 3 is 0 or 1 is dropped.
We call this the guard.
The next segment may already have written those words, because the history is written eight pairs ahead of the reads.
The rule depends on positions only, so it holds whether or not the next segment has arrived.

History window and read schedule
================================

The history holds the current segment twice, in copy A and copy B.
Each copy is two 64 x 64 macros, one for even words and one for odd words, and every flit is written into both copies at once with a 16-bit mask.
This gives four aligned word reads per cycle, two per parity.
Each flit is written eight pairs before the pair that starts at it is compared, so every byte that a compare can need is in the history.

A candidate c at position p is compared over a window that starts at c and ends at a word boundary.
It needs its own word c >> 3, and also the next word when it straddles, that is when c AND 7 is 5 or more and fewer than four of its bytes lie in its own word.
The reads of a pair are granted in this order:

1. The extension read of an open match (see Extension), which takes copy A of its word's parity.
2. The low head: its word, and the next word if it straddles. It always fits.
3. The high head: its word, and the next word if it straddles, if each parity it needs still has a free macro.
4. The low head's next word, if it did not straddle and a macro of that parity is free.
5. The high head's next word, likewise.
6. The low link: its word, if it does not straddle and a macro of its parity is free.
7. The high link, likewise.

A candidate that does not get its words loses its read and is not compared.
A straddling link is never compared.
Within one parity copy A goes to the first taker and copy B to the second, which matters to the wiring only.
A lost read costs compression ratio and is decided from positions and the open match alone, so the model predicts it.

With ``CANDIDATES`` = 1 the two heads nearly always get both of their words.
With 2 the links only get the macros that the heads leave, which is why they are compared so rarely (see Results).

Window compare
==============

A candidate granted k words (1 or 2) has a window of n = 8k - (c AND 7) bytes.
The compare counts the leading bytes that match, m, with byte p+i against byte c+i for i < n, and a byte at or past position 1,024 never matches.
A candidate is usable when m >= 4.
It is open when m = n, p + n < 1,024 and (p AND 1) + n >= 6.
The last condition lets the first extension read go out two pairs after the selection: a shorter window counts as closed even when it matched completely.

Matches with a distance shorter than the window overlap the bytes being matched, as the format allows.
The source bytes are read from the history and are already there, so the compare is exact.

Match selection
===============

The pipeline parses greedily, one pair per cycle.
Positions below the cover end E of the last match, and all positions while a match is open, are covered.
At pair s the first free position is f = max(2s, E), and the pair has free positions when f <= 2s+1.

Among the usable candidates at positions f and later, the one that reaches furthest wins.
A closed candidate reaches p + m.
An open one reaches past any closed one, since it may grow to 35 bytes.
Ties go to the low position, then to the head, so the order of preference is low head, low link, high head, high link.
For example, when the low head matches 15 bytes and is open, and the high head matches 16 and is open too, the low head wins and no literal is spent.

Free positions before the winner's position become literals.
A closed winner gives a match token of length m and distance p - c at once, and E = p + m.
An open winner starts an open match with start p, distance d = p - c and verified end V = p + n.
Without a winner every free position of the pair is a literal.

Extension
=========

An open match is extended by streaming compares, one aligned source word at a time.
Its next source byte is V - d, which always starts a word, because a window ends at a word boundary.
The read of word (V - d) >> 3 goes out with the reads of pair floor(V / 2), the pair that holds the first unverified byte.
The select stage issues it while that pair is two stages ahead.
The extension compares up to k = min(8, start + 35 - V, 1,024 - V) bytes from V, and g counts the leading ones that match.

* If g = 8, V + 8 < start + 35 and V + 8 < 1,024, the match stays open and V grows by 8. Its next read is due four pairs later.
* Otherwise the match closes with length V + g - start and E = V + g, and free positions of the same pair are selected as above.

In pairs 505 and later an extension read of word 0 or 1 is not made, and g = 0.
A run longer than 35 bytes becomes several tokens: the position after a 35-byte match finds the run again through its own head.
A zero segment, for example, becomes a 2-byte literal run and 30 matches, 63 bytes in class 1.

Token packing
=============

Tokens are packed in segment order into bytes, as in the interface's Segment format.
A literal run starts at a literal that has no open run before it, and closes at 32 literals, at the next match or at the segment end.
The run's header byte is placed when the run starts and rewritten with every literal that joins.
The 32-literal limit keeps an open run within four output buffer words.
A match token is 1lllllDD then DDDDDDDD, with length l + 4.

The stored bytes go out on ``cz_data`` in 64-bit words, byte 0 of the segment's stored form in bits 7:0 of its first word.
The last word is zero-padded and carries ``cz_last``.
A word leaves only with a credit.
The compressor holds 4 credits after reset, spends one per word and gets one back per ``cz_credit`` pulse.
A word can leave in the cycle in which its credit comes in.
An 8-word output buffer decouples the packer from the credits and holds the first words of the next segment while a raw segment is read back (see `Raw switch`_).
The ``cz_`` outputs come straight from the head of the buffer, or from the read-back's own 2-word queue, because the lane registers them on their way out.
Words from an open run's header on stay in the buffer until the run closes, and so does a segment's newest word until the segment ends, so ``cz_last`` is always on the final word.

Raw switch
==========

When the stored bytes of a segment pass 960, the segment is stored raw.
The packer sends one allocation request with ``al_raw`` 1, ``al_class`` 15, ``al_len`` 1,024 and ``al_tokens`` 0, drops the segment's words still in its buffer, and sends ``cz_restart`` (with ``cz_valid`` at 0) once every word of the previous segment has left.
It then reads the segment's 128 words back, one per cycle as soon as each is written and history copy B has a free read for it, into a queue of two words.
The restart marker takes the dropped words' place in the buffer, and once it has left, the queue's words go out with credits ahead of every later entry, ``cz_last`` on the 128th.
Words 3 to 127 come from history copy B.
Words 0 to 2 come from a copy of the segment's first 12 flits, which the buffer takes from the packer as those pairs are packed.
The words already sent before the restart are dropped by the top, which returns their credits.
The segment's remaining pairs drain through the pipeline and are dropped at the packer, so they need no room in the buffer.

The next segment follows without a gap, whatever the stored length of the one before it, and runs on while the read-back goes on: it is hashed, matched and packed, and its words wait in the buffer behind the marker until the buffer is full.
Two stops keep the read-back's data intact.
A flit of the next segment may not write a history word from word 3 on that is still to be read back, and a pair of the next segment with one of the first 12 flits may not reach the packer before words 0 to 2 have been read from the copy, which it would overwrite.
When the switch comes with one of the last pairs, the next segment is already in the pipeline with up to 11 pairs and has written history words 0 to 2, which is why the read-back takes those words from the copy.
A read-back read takes a copy B macro only in a cycle in which the matcher's stage 8 does not read that macro, so the next segment's compares never lose a read and its stored form does not change.
While the pipeline stands, the matcher reads nothing, and a read-back read may change the macro outputs under the pair in stage 9.
The matcher therefore keeps that pair's compare results from before the first such read, and they move with the pair into a register of stage 10, which uses them in place of the ones registered when the pipeline moves on.
They have to move, because the pipeline can stand again with the next pair in stage 9 while stage 10 still holds them.

Allocation requests
===================

Each segment sends exactly one request, in segment order, four per page.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - Compressed segment
     - Raw segment
   * - ``al_valid``
     - one cycle, after the segment's last token
     - one cycle, at the raw switch
   * - ``al_slot``
     - ``s_slot`` of the page's first flit
     - same
   * - ``al_seg``
     - segment index in the page
     - same
   * - ``al_class``
     - ceil(C / 64) - 1
     - 15
   * - ``al_raw``
     - 0
     - 1
   * - ``al_len``
     - C
     - 1,024
   * - ``al_tokens``
     - token count
     - 0

Only one request is open at a time.
A request waits in the packer until ``gr_valid`` has answered the one before it, and the pipeline stops only when a second request would fall due before that.
``busy`` stays high while a request is open, so the lane's clock gate lets ``gr_valid`` in.
``gr_ok`` is not used inside the compressor.

Pipeline
========

All pipeline registers move together on one gated clock (``advance``).
Inside a segment the pipeline advances only when a flit arrives.
It waits while the pair in stage 11 is to be packed and the output buffer has fewer than three free entries, and while a raw segment's read-back holds the next segment back (see `Raw switch`_).
Between segments it advances with empty slots, so the tail of a segment drains while no flit is there.
The macros run on the free clock, and their reads and writes are enabled only on an advance.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work, for the pair in that stage
   * - 0
     - flit register, which writes the flit into both history copies
   * - 1 to 4
     - bytes held for the hash and the compares
   * - 5
     - hash of both positions from the bytes in stages 5, 4 and 3
   * - 6
     - reads and replaces one head in each table, and reads and sets their valid bits
   * - 7
     - old heads out of the macros address the link reads and are written as the pair's links
   * - 8
     - read schedule and the four history reads, the extension read among them
   * - 9
     - window compares of the granted candidates and the extension compare
   * - 10
     - selection and extension, which issues the extension read of the pair in stage 8
   * - 11
     - packing into the accumulator and the output buffer, and the allocation request
   * - out
     - output buffer and credits, whose head drives the ``cz_`` outputs

Two read addresses come straight from another macro's output within one cycle.
The head read in stage 6 addresses the link read in stage 7, and the link read addresses the history reads in stage 8.
The candidate window needs bytes up to p + 16, which are in stages 9 to 1 when the pair is in stage 9.

Throughput
==========

The compressor takes one flit per cycle on every segment that is stored compressed, whatever the data and ``CANDIDATES`` are, as long as its output has room.
No stage ever waits on a read.
Every read has its fixed stage, a read that does not fit is dropped rather than retried, and the extension read shares the pair's read slots.
``CANDIDATES`` only changes which reads are made, never when.
A pair produces at most 6 stored bytes, while a compressed segment averages at most 960 / 1,024 bytes per input byte, under 2 bytes per cycle.
The next segment's first flit follows the last flit of a segment directly, also when that segment ends near the raw limit.

The output rate is set by the credit loop with the top's write staging.
The top writes each half row of two words into its ring once both are in, and then returns their credits, one per cycle, the first one 4 cycles after the half's second word has left the compressor.
Four credits therefore carry four words every 5 cycles, 6.4 bytes per cycle.
The words that an open literal run holds back leave in bursts of up to five, which the buffer absorbs at that rate.

A segment that goes raw no longer costs line rate by itself.
Its 128 words must leave after the switch and ahead of every word of the next segment, which takes about 160 cycles at four words per 5 cycles, and the next segment's words wait in the buffer meanwhile.
The buffer's 29 usable words hold about 113 pairs of an incompressible next segment and about 230 of one that compresses 2:1, so only a next segment near the raw limit is held, for up to about 40 cycles.
Words that the top cannot take because the lane's staging ring is full hold the buffer too, and that is where the lane still loses cycles (``runs/line_rate_2.rst``).

The unit testbench measures this with ``+staging=4``, which returns credits as the top does, a half row at a time.
A held flit is one that waits at ``s_valid`` with ``s_ready`` low, and the last column counts those whose segment and the segment before it are both stored compressed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pages
     - Cycles
     - Held
     - Held, compressed
   * - the 14 pages of ``tests/cases``
     - 29,167
     - 467
     - 0
   * - 5 directed raw-switch pages
     - 10,548
     - 289
     - 0

Before the read-back ran beside the next segment and the top wrote half rows (commit ``6df7b3b``), the same runs, with credits returned four words at a time, took 30,964 and 12,110 cycles with 2,264 and 1,848 held cycles.
The directed pages come from ``tb/unit/compressor2/raw_switch_cases.py`` (see `Verification`_).
The top testbench's figures before and after are in ``runs/line_rate_2.rst``.

Results
=======

The page mix of ``model/cpe_model/pages.py`` draws, with a fixed seed, 15% zero pages, 25% text pages (lines of words from a small vocabulary, with time stamps and numbers), 20% pages of small integers or pointers, 25% pages of repeated records (24 to 72 bytes, with an increasing identifier and a few names) and 15% random pages.
It stands in for swapped memory and was not measured on a host.
The figures come from ``python3 -m cpe_model.measure --pages 400`` (seed 20261220).
The stored ratio counts C, the slot ratio counts 64-byte classes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Kind
     - Stored, 1
     - Slots, 1
     - Raw, 1
     - Stored, 2
     - Slots, 2
     - Raw, 2
   * - zero
     - 16.25
     - 16.00
     - 0%
     - 16.25
     - 16.00
     - 0%
   * - text
     - 1.11
     - 1.07
     - 1.1%
     - 1.12
     - 1.07
     - 0.7%
   * - integers
     - 1.32
     - 1.28
     - 14.7%
     - 1.32
     - 1.28
     - 14.2%
   * - records
     - 3.11
     - 2.82
     - 0%
     - 3.12
     - 2.83
     - 0%
   * - random
     - 1.00
     - 1.00
     - 100%
     - 1.00
     - 1.00
     - 100%
   * - whole mix
     - 1.56
     - 1.51
     - 17.4%
     - 1.56
     - 1.51
     - 17.1%

At ``CANDIDATES`` 1, 97.2% of the heads found are compared and 2.8% lose a read, always to an extension read.
At 2, 97.1% of the heads are compared.
Of 832,245 links, 78,500 are not read because the other head of the pair had the link macro of that parity, and 80,261 (9.6%) are compared.
The links add 0.5% to the stored ratio of text and 0.3% to the whole mix.
Both words for every candidate would add about 2% on text and 4% on records and integers at ``CANDIDATES`` 2.
That upper bound was measured on the same 400 pages with the history read limits removed from the model and the link macro conflict kept.

The guard refuses fewer than 0.01% of the candidates of the mix.
The case pages include segments where it changes the tokens.

Size and timing
===============

A unit synthesis (Yosys with ``synth -flatten`` and ABC mapped to ASAP7 RVT TT, macros as black boxes) gives:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``CANDIDATES``
     - cells
     - of which flops
   * - 1
     - 12,488
     - 2,172
   * - 2
     - 14,018
     - 2,295

Both figures exclude the eight (or six) macros.
The largest parts are the head valid bits with their decode and read multiplexers, the four window compares and the output buffer.
The copy of the first flits, the kept compare results and their selects add about 800 cells and 190 flops to the same synthesis of commit ``af9e7ba`` (11,602 and 13,238 cells).
These figures predate the read-back beside the next segment, whose 2-word queue and second register of kept results add 128 and 52 flops with their selects (``runs/line_rate_3.rst`` gives the output buffer's cells after it).
The flow's synthesis of the whole lane, mapped for delay at the slow corner, counts 32,668 cells against 32,774 at that commit, within the spread of its mapping.

The same logic mapped to ASAP7 RVT SS and sized by OpenROAD without placement or wires meets 1.25 ns on every path but the write masks of the link and history macros, whose wide fan-out needs buffers.
The link-to-history path has about 240 ps of slack there, the head-to-link path 260 ps, the history-to-compare path 100 ps, and the paths from the stage 8 registers to the history read addresses just meet.
These are estimates, because the macro timing is the abstract macro model and the layout's wires and clock tree are not in them.

In the lane's placement stage, with ideal clocks, the compare path into stage 10 keeps its slack, because the choice between kept and registered results comes after the stage 10 registers.
The selection behind them keeps about 180 ps, and the ``cz_`` outputs, which then left the buffer's head through its 8-to-1 select into the lane's output registers, about 530 ps. The select is now 32-to-1 with the read-back queue after it, and that path has not been timed again.

Verification
============

The model checks every segment it compresses by decoding it with ``model/cpe_model/segment.py``.
``model/gen_cases.py`` writes 14 pages into ``tests/cases`` (format in ``tests/cases/README.rst``): nine from the mix and five directed pages for the guard, short distances, literal runs around the 32-byte limit and stored lengths of 953, 960, 961 and 962 bytes.

The unit testbench ``tb/unit/cpe_compressor_tb.v`` feeds the pages and checks every stored word, ``cz_last``, the restarts and every allocation request against the vectors.
It answers each request with ``gr_valid`` after a random delay and fails when a request comes before the last one is answered.
It runs in Icarus and Verilator at ``CANDIDATES`` 1 and 2, with and without random input stalls, slow credit returns, late grants, idle gaps between pages, a reset in the middle of a page and the clock stopped whenever the lane's gate would stop it.
With ``+staging=4`` it returns credits as the top's write staging does, and ``+line_rate`` then fails on any held flit whose segment and the segment before it are stored compressed:

.. code-block:: text

   iverilog -g2012 -P cpe_compressor_tb.CANDIDATES=2 -o tb tb/unit/cpe_compressor_tb.v \
       rtl/cpe_compressor.v rtl/cpe_lz_*.v rtl/cpe_token_*.v rtl/cpe_history_window.v \
       rtl/cpe_clock_gate.v rtl/cpe_gated_register.v rtl/cpe_regfile_64x64.v rtl/cpe_regfile_128x64.v \
       rtl/macros/fakeregfile_*.v
   vvp -n tb +stall=30 +credit_delay=12 +seed=7
   vvp -n tb +gate +page_gap=50 +stall=40 +credit_delay=20 +seed=5
   vvp -n tb +reset_at=1300 +gate +stall=20 +credit_delay=15 +seed=9
   vvp -n tb +grant_delay=3000 +stall=10 +gate +seed=4
   vvp -n tb +staging=4 +line_rate

Every run passes with the same words whatever the stalls, and the bench fails on a vector with one flipped bit and on a missing vector file.

The raw switch has five directed pages of its own, which ``tb/unit/compressor2/raw_switch_cases.py`` writes from the model into a build folder in the same format.
They put segments that go raw with their last pairs, or end past 896 bytes and stay compressed, right before segments whose pair 2 wins with a candidate read from copy B, and they cross page boundaries both ways:

.. code-block:: text

   python3 tb/unit/compressor2/raw_switch_cases.py build/raw_switch
   iverilog -g2012 -P cpe_compressor_tb.CANDIDATES=2 -P cpe_compressor_tb.PAGES=5 -o tb_raw ...
   vvp -n tb_raw +cases=build/raw_switch +staging=4 +line_rate
   vvp -n tb_raw +cases=build/raw_switch +stall=30 +credit_delay=12 +seed=7

These runs failed when the copy of the first flits, the kept compare results or the wait in stage 8 of the earlier read-back was taken out of the RTL, each tried once by hand.
With the read-back beside the next segment, ``+stall=30 +credit_delay=12 +seed=7`` failed on segment 18 while stage 10 shared the kept results with stage 9, before they moved into a register of their own.
The bench checks ``busy`` only at the end of a run.

Decoder
=======

The lane's decompressor rebuilds a faulted page from its stored segments and hands it to the transmitter in response order.
The top sends the segments in that order, so the faulting segment is decoded first.
The decompressor has four parts:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Work
   * - ``cpe_dz_input``
     - six-entry buffer of stored words, which with the two words staged in the token decoder matches the top's 8 credits
   * - ``cpe_dz_token``
     - one token step per cycle, writing up to four bytes
   * - ``cpe_dz_window``
     - four-stage pipeline that writes each step into the decode window and reads match sources
   * - ``cpe_dz_sender``
     - reads finished lines out of the window in response order and fills a stopped page with zeros

A step writes at most four bytes.
A literal run's header goes with its first four literals and a match's header with its first four bytes, so a run of n literals takes ceil(n / 4) steps and a match of length L takes ceil(L / 4).
A raw segment takes 256 steps.
Short tokens are therefore the slow case: a one-byte literal run followed by a 4-byte match gives 5 bytes in two cycles.

The decode window holds one segment in two 64 x 64 macros, one for even and one for odd 8-byte words.
A match reads its source from both macros, or from a bypass register that holds the last 16 bytes written when the distance is 16 or less, because the last two steps are not yet in the macros.
The sender reads a finished line in four 16-byte reads on the same read port, in any cycle in which the step in the read stage does not need it.
A line is given back to the decoder after its last read, so the decoder can run up to 16 lines ahead of the sender, into the next segment.

Page responses
==============

The transmitter holds a page response's header until the decompressor offers the first flit of the faulting line.
The header, the 2,048 data flits and the trailer then leave on consecutive cycles as long as the far end's credits last.
Once the faulting line f is ready, the sender sends it and then lines 0 to f - 1, which are decoded already.
The tightest case is a fault on line 0 of a segment, where line 1 must be finished within about one line's time on the link (32 cycles) of line 0, which asks for 2 bytes per cycle over that line.

The decoder takes the next page as soon as the current one is decoded and has not stopped.
The sender reads the next page's first pair as soon as every pair of the current page has been read, so it waits in the pair buffers when the current page's last flit leaves.
Back-to-back page responses are then separated by the trailer and the next header alone.
A fault on line 15 of a segment is the exception, because the new page's line 15 can only be written once the last line of the page before has been read.
How much longer such a page waits depends on the tokens of both pages, because the decoder writes one to four bytes a cycle and a far match can lose a cycle to the sender's reads.
In the unit testbench's back-to-back run of ``tests/cases`` at ``CANDIDATES`` 1 such a page takes 11 to 13 cycles more than the 2,048 of the others.

A page whose decoding stops (READ_ERROR or CORRUPT) is sent up to its first line that is not full, and every flit after that is zero.
A token that would pass byte 1,024 writes none of its bytes.
Its stale lines are cleared when its last flit leaves, and the next page is not taken before then.

Decoder verification
====================

The unit testbench ``tb/unit/cpe_decompressor_tb.py`` writes the vectors, runs ``tb/unit/cpe_decompressor_tb.v`` in Icarus or Verilator (``--simulator``) and checks every flit, each page's status and the credits against its own decoder.
Its page sets are the pages of ``tests/cases`` at both ``CANDIDATES`` values, segments of many kinds with faulting lines at the first, middle and last line of each segment, directed distances and run lengths, corrupt segments and read errors, and 64 pages of the model's page mix as ``model/cpe_model/compress.py`` stores them, one for each faulting line.
The runs vary the transmitter's readiness, gaps in the input, one page at a time against back-to-back pages, and a page started in the cycle that takes the last flit of the page before.
In every run whose transmitter and input never stall, the bench fails a page that misses a flit in any cycle between its first and its last flit.
``--mutants`` applies 19 small faults to the decompressor's files, and each must fail a run.

In the workload run of the top-level testbench (``+test=workload``) a page response misses a flit only when stored words reach the lane late at the start of a segment, and then for a few cycles.
The wait before a page's header is spent on the memory reads and on decoding up to the faulting line.
