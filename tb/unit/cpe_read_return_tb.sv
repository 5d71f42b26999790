// Unit testbench: read-return buffer and AXI manager against tracker, lane
// and memory models. Segments of every lane are fetched in order, some marked
// skip; the memory answers out of order across IDs with interleaved beats and
// injected errors, and every word reaching a lane is checked, with its flags.
// A segment's reads must stop at its first failed beat, and its done must
// come only once the reads it issued are back.
`timescale 1ns/1ps
module cpe_read_return_tb;

    localparam LANES    = 8;
    localparam SEGMENTS = 40;
    localparam TOTAL    = LANES * SEGMENTS;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    integer seed = 1;
    integer cycle = 0;
    integer errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task fail(input [8*80-1:0] what);
        begin
            errors = errors + 1;
            if (errors < 20) begin
                $display("FAIL cycle %0d: %0s", cycle, what);
            end
        end
    endtask

    // Read return ports
    reg          fetch_valid;
    wire         fetch_ready;
    reg  [2:0]   fetch_lane;
    reg  [33:0]  fetch_address;
    reg  [4:0]   fetch_lines;
    reg          fetch_raw;
    reg  [10:0]  fetch_len;
    reg          fetch_skip;
    wire         fetch_done_valid;
    wire [2:0]   fetch_done_lane;
    wire         fetch_done_error;
    wire         sr_valid;
    wire         sr_ready;
    wire [2:0]   sr_lane;
    wire [33:0]  sr_address;
    wire         srd_valid;
    wire [2:0]   srd_lane;
    wire         srd_error;
    wire [255:0] read_data;
    wire [7:0]   dz_valid;
    wire [511:0] dz_data;
    wire [7:0]   dz_first;
    wire [7:0]   dz_last;
    wire [7:0]   dz_raw;
    wire [87:0]  dz_len;
    wire [7:0]   dz_error;
    reg  [7:0]   dz_credit;
    wire         return_idle;
    wire         clock_request;

    // Map read and fill clients
    reg          mr_valid;
    wire         mr_ready;
    reg  [34:0]  mr_address;
    wire         mr_resp_valid;
    wire         mr_resp_error;
    reg          sf_valid;
    wire         sf_ready;
    reg  [34:0]  sf_address;
    wire         sf_resp_valid;
    wire         sf_resp_error;

    // AXI read side
    wire [5:0]   arid;
    wire [39:0]  araddr;
    wire [7:0]   arlen;
    wire [2:0]   arsize;
    wire [1:0]   arburst;
    wire         arlock;
    wire [3:0]   arcache;
    wire [2:0]   arprot;
    wire [3:0]   arqos;
    wire         arvalid;
    reg          arready;
    reg  [5:0]   rid;
    reg  [255:0] rdata;
    reg  [1:0]   rresp;
    reg          rlast;
    reg          rvalid;
    wire         rready;
    wire         manager_idle;
    wire         write_error;
    wire         read_error;

    cpe_read_return dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (1'b0),
        .fetch_valid      (fetch_valid),
        .fetch_ready      (fetch_ready),
        .fetch_lane       (fetch_lane),
        .fetch_address    (fetch_address),
        .fetch_lines      (fetch_lines),
        .fetch_raw        (fetch_raw),
        .fetch_len        (fetch_len),
        .fetch_skip       (fetch_skip),
        .fetch_done_valid (fetch_done_valid),
        .fetch_done_lane  (fetch_done_lane),
        .fetch_done_error (fetch_done_error),
        .sr_valid         (sr_valid),
        .sr_ready         (sr_ready),
        .sr_lane          (sr_lane),
        .sr_address       (sr_address),
        .srd_valid        (srd_valid),
        .srd_lane         (srd_lane),
        .srd_error        (srd_error),
        .read_data        (read_data),
        .dz_valid         (dz_valid),
        .dz_data          (dz_data),
        .dz_first         (dz_first),
        .dz_last          (dz_last),
        .dz_raw           (dz_raw),
        .dz_len           (dz_len),
        .dz_error         (dz_error),
        .dz_credit        (dz_credit),
        .clock_request    (clock_request),
        .idle             (return_idle)
    );

    cpe_axi_manager u_manager (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (1'b0),
        .sw_valid      (1'b0),
        .sw_ready      (),
        .sw_lane       (3'd0),
        .sw_address    (34'd0),
        .wbeat_valid   (1'b0),
        .wbeat_ready   (),
        .wbeat_data    (256'd0),
        .wbeat_last    (1'b0),
        .swb_valid     (),
        .swb_lane      (),
        .swb_error     (),
        .mw_valid      (1'b0),
        .mw_ready      (),
        .mw_address    (35'd0),
        .mw_data       (256'd0),
        .mw_resp_valid (),
        .mw_resp_error (),
        .ss_valid      (1'b0),
        .ss_ready      (),
        .ss_address    (35'd0),
        .ss_data       (256'd0),
        .ss_resp_valid (),
        .ss_resp_error (),
        .sr_valid      (sr_valid),
        .sr_ready      (sr_ready),
        .sr_lane       (sr_lane),
        .sr_address    (sr_address),
        .srd_valid     (srd_valid),
        .srd_lane      (srd_lane),
        .srd_error     (srd_error),
        .mr_valid      (mr_valid),
        .mr_ready      (mr_ready),
        .mr_address    (mr_address),
        .mr_resp_valid (mr_resp_valid),
        .mr_resp_error (mr_resp_error),
        .sf_valid      (sf_valid),
        .sf_ready      (sf_ready),
        .sf_address    (sf_address),
        .sf_resp_valid (sf_resp_valid),
        .sf_resp_error (sf_resp_error),
        .read_data     (read_data),
        .write_error   (write_error),
        .read_error    (read_error),
        .idle          (manager_idle),
        .m_axi_awid    (),
        .m_axi_awaddr  (),
        .m_axi_awlen   (),
        .m_axi_awsize  (),
        .m_axi_awburst (),
        .m_axi_awlock  (),
        .m_axi_awcache (),
        .m_axi_awprot  (),
        .m_axi_awqos   (),
        .m_axi_awvalid (),
        .m_axi_awready (1'b0),
        .m_axi_wdata   (),
        .m_axi_wstrb   (),
        .m_axi_wlast   (),
        .m_axi_wvalid  (),
        .m_axi_wready  (1'b0),
        .m_axi_bid     (6'd0),
        .m_axi_bresp   (2'd0),
        .m_axi_bvalid  (1'b0),
        .m_axi_bready  (),
        .m_axi_arid    (arid),
        .m_axi_araddr  (araddr),
        .m_axi_arlen   (arlen),
        .m_axi_arsize  (arsize),
        .m_axi_arburst (arburst),
        .m_axi_arlock  (arlock),
        .m_axi_arcache (arcache),
        .m_axi_arprot  (arprot),
        .m_axi_arqos   (arqos),
        .m_axi_arvalid (arvalid),
        .m_axi_arready (arready),
        .m_axi_rid     (rid),
        .m_axi_rdata   (rdata),
        .m_axi_rresp   (rresp),
        .m_axi_rlast   (rlast),
        .m_axi_rvalid  (rvalid),
        .m_axi_rready  (rready)
    );

    // Memory contents follow the beat address
    function [255:0] beat_value(input integer beat);
        reg [31:0] mix;
        integer w;
        begin
            for (w = 0; w < 8; w = w + 1) begin
                mix = beat * 2654435761 + w * 40503;
                beat_value[32 * w +: 32] = mix ^ (w << 28);
            end
        end
    endfunction

    function bad_beat(input integer beat);
        reg [31:0] mix;
        begin
            mix = beat * 2246822519 + 12345;
            bad_beat = (mix[11:6] == 6'd7);
        end
    endfunction

    // Segment plan
    integer seg_len  [0:TOTAL-1];
    integer seg_raw  [0:TOTAL-1];
    integer seg_skip [0:TOTAL-1];
    integer skips;
    integer i;
    integer g;
    integer l;
    integer gi;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        skips = 0;
        for (g = 0; g < TOTAL; g = g + 1) begin
            seg_skip[g] = ($unsigned($random(seed)) % 10) == 0;
            skips = skips + seg_skip[g];
            seg_raw[g] = ($unsigned($random(seed)) % 4) == 0;
            if (seg_raw[g]) begin
                seg_len[g] = 1024;
            end else begin
                seg_len[g] = 59 + $unsigned($random(seed)) % 902;
            end
        end
    end

    // Tracker model: fetches of each lane in order, one port
    integer next_fetch [0:LANES-1];
    integer next_done  [0:LANES-1];
    integer done_count;
    integer pick;
    integer tries;
    reg         request_valid;
    reg [2:0]   request_lane;
    reg [33:0]  request_address;
    reg [4:0]   request_lines;
    reg         request_raw;
    reg [10:0]  request_len;
    reg         request_skip;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid = 1'b0;
            for (l = 0; l < LANES; l = l + 1) begin
                next_fetch[l] = 0;
            end
        end else begin
            if (fetch_valid && fetch_ready) begin
                next_fetch[fetch_lane] = next_fetch[fetch_lane] + 1;
                request_valid = 1'b0;
            end
            if (!request_valid && (($unsigned($random(seed)) % 3) == 0)) begin
                pick = $unsigned($random(seed)) % LANES;
                for (tries = 0; tries < LANES; tries = tries + 1) begin
                    l = (pick + tries) % LANES;
                    if (!request_valid && (next_fetch[l] < SEGMENTS)) begin
                        gi = l * SEGMENTS + next_fetch[l];
                        request_valid   = 1'b1;
                        request_lane    = l;
                        request_address = gi * 16;
                        request_lines   = (seg_len[gi] + 63) / 64;
                        request_raw     = seg_raw[gi];
                        request_len     = seg_len[gi];
                        request_skip    = seg_skip[gi];
                    end
                end
            end
        end
        fetch_valid   <= request_valid;
        fetch_lane    <= request_lane;
        fetch_address <= request_address;
        fetch_lines   <= request_lines;
        fetch_raw     <= request_raw;
        fetch_len     <= request_len;
        fetch_skip    <= request_skip;
    end

    // Expected done error: any bad beat among the segment's lines
    function segment_bad(input integer g);
        integer b;
        begin
            segment_bad = 0;
            for (b = 0; b < 2 * ((seg_len[g] + 63) / 64); b = b + 1) begin
                if (bad_beat(g * 32 + b)) begin
                    segment_bad = 1;
                end
            end
        end
    endfunction

    // Reads per segment: lines taken by the AXI manager, beats answered, and
    // the cycle in which the memory sent its first failed beat
    integer lines_asked [0:TOTAL-1];
    integer beats_sent  [0:TOTAL-1];
    integer failed_at   [0:TOTAL-1];
    reg     offer_held;
    integer sg;

    initial begin
        for (g = 0; g < TOTAL; g = g + 1) begin
            lines_asked[g] = 0;
            beats_sent[g]  = 0;
            failed_at[g]   = -1;
        end
    end

    // A new offer may start at the latest in the cycle in which the failed
    // beat reaches the read return, two cycles after the memory sent it.
    always @(posedge clk) begin
        if (!rst_n) begin
            offer_held <= 1'b0;
        end else begin
            offer_held <= sr_valid && !sr_ready;
            sg = sr_address / 16;
            if (sr_valid && !offer_held && (sg < TOTAL)) begin
                if (seg_skip[sg]) begin
                    fail("read of a skipped segment");
                end
                if ((failed_at[sg] >= 0) && (cycle > failed_at[sg] + 2)) begin
                    $display("  segment %0d line %0d offered at %0d, failed beat sent at %0d", sg, sr_address % 16,
                             cycle, failed_at[sg]);
                    fail("read after a failed beat");
                end
            end
            if (sr_valid && sr_ready && (sg < TOTAL)) begin
                lines_asked[sg] = lines_asked[sg] + 1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            done_count = 0;
            for (l = 0; l < LANES; l = l + 1) begin
                next_done[l] = 0;
            end
        end else if (fetch_done_valid) begin
            l = fetch_done_lane;
            while ((next_done[l] < SEGMENTS) && seg_skip[l * SEGMENTS + next_done[l]]) begin
                next_done[l] = next_done[l] + 1;
            end
            gi = l * SEGMENTS + next_done[l];
            if (next_done[l] >= next_fetch[l]) begin
                fail("done without a fetch");
            end
            if (fetch_done_error !== segment_bad(gi)) begin
                fail("done error flag");
            end
            if (beats_sent[gi] != 2 * lines_asked[gi]) begin
                $display("  segment %0d done with %0d beats of %0d lines sent", gi, beats_sent[gi], lines_asked[gi]);
                fail("done before the reads are back");
            end
            next_done[l] = next_done[l] + 1;
            done_count = done_count + 1;
        end
    end

    // Lane models: 8-word buffer, credits back three cycles after a word is taken
    integer lane_seg    [0:LANES-1];
    integer lane_word   [0:LANES-1];
    integer lane_held   [0:LANES-1];
    integer lane_rate   [0:LANES-1];
    integer words_seen;
    integer first_bad   [0:LANES-1];
    reg [7:0] credit_pipe [0:2];
    reg [7:0] taken;
    reg [63:0] expect_word;
    reg [255:0] expect_beat;
    integer word_index;
    integer beat_index;

    initial begin
        for (l = 0; l < LANES; l = l + 1) begin
            lane_rate[l] = (l < 3) ? 100 : (10 + (l * 13) % 70);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            words_seen = 0;
            for (l = 0; l < LANES; l = l + 1) begin
                lane_seg[l]  = 0;
                lane_word[l] = 0;
                lane_held[l] = 0;
                first_bad[l] = -1;
            end
            credit_pipe[0] <= 8'd0;
            credit_pipe[1] <= 8'd0;
            credit_pipe[2] <= 8'd0;
        end else begin
            taken = 8'd0;
            for (l = 0; l < LANES; l = l + 1) begin
                if (dz_valid[l]) begin
                    gi = l * SEGMENTS + lane_seg[l];
                    word_index = lane_word[l];
                    beat_index = gi * 32 + word_index / 4;
                    expect_beat = beat_value(beat_index);
                    expect_word = expect_beat[64 * (word_index % 4) +: 64];
                    if (lane_seg[l] >= SEGMENTS) begin
                        fail("word after the last segment");
                    end
                    if ((first_bad[l] < 0) && (bad_beat(beat_index) || seg_skip[gi])) begin
                        first_bad[l] = word_index;
                    end
                    if (dz_error[l] !== ((first_bad[l] >= 0) && (word_index >= first_bad[l]))) begin
                        $display("  lane %0d segment %0d word %0d error %b", l, lane_seg[l], word_index, dz_error[l]);
                        fail("dz_error");
                    end
                    if (!dz_error[l] && (dz_data[64 * l +: 64] !== expect_word)) begin
                        $display("  lane %0d segment %0d word %0d got %h expect %h", l, lane_seg[l], word_index,
                                 dz_data[64 * l +: 64], expect_word);
                        fail("dz_data");
                    end
                    if (dz_first[l] !== (word_index == 0)) begin
                        fail("dz_first");
                    end
                    if (dz_last[l] !== (word_index == (seg_len[gi] + 7) / 8 - 1)) begin
                        fail("dz_last");
                    end
                    if ((word_index == 0) && ((dz_raw[l] !== seg_raw[gi][0]) || (dz_len[11 * l +: 11] !== seg_len[gi]))) begin
                        fail("dz_raw or dz_len");
                    end
                    lane_held[l] = lane_held[l] + 1;
                    if (lane_held[l] > 8) begin
                        fail("lane buffer overrun");
                    end
                    words_seen = words_seen + 1;
                    if (dz_last[l]) begin
                        lane_seg[l] = lane_seg[l] + 1;
                        lane_word[l] = 0;
                        first_bad[l] = -1;
                    end else begin
                        lane_word[l] = lane_word[l] + 1;
                    end
                end
                if ((lane_held[l] > 0) && (($unsigned($random(seed)) % 100) < lane_rate[l])) begin
                    lane_held[l] = lane_held[l] - 1;
                    taken[l] = 1'b1;
                end
            end
            credit_pipe[0] <= taken;
            credit_pipe[1] <= credit_pipe[0];
            credit_pipe[2] <= credit_pipe[1];
        end
    end

    always @* begin
        dz_credit = credit_pipe[2];
    end

    // AXI memory: per-ID queues, random latency, beats of different IDs interleave
    reg [39:0] q_addr  [0:63][0:63];
    reg [7:0]  q_len   [0:63][0:63];
    integer    q_time  [0:63][0:63];
    integer    q_head  [0:63];
    integer    q_tail  [0:63];
    integer    q_beat  [0:63];
    integer    id;
    integer    start;
    integer    reads_issued;
    integer    map_reads;
    integer    fills;
    integer    map_answers;
    integer    fill_answers;
    integer    in_flight;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (id = 0; id < 64; id = id + 1) begin
                q_head[id] = 0;
                q_tail[id] = 0;
                q_beat[id] = 0;
            end
            reads_issued = 0;
            arready <= 1'b0;
            rvalid  <= 1'b0;
        end else begin
            if (rvalid && !rready) begin
                fail("rready low outside reset");
            end
            if (arvalid && arready) begin
                if ((arsize != 3'd5) || (arburst != 2'b01) || (arcache != 4'b0011) || arlock || (arprot != 0) || (arqos != 0)) begin
                    fail("AR attributes");
                end
                if ((arid[5:3] == 3'b100) ? (arlen != 8'd1) : (arlen != 8'd0)) begin
                    fail("AR length");
                end
                id = arid;
                q_addr[id][q_tail[id] % 64] = araddr;
                q_len[id][q_tail[id] % 64]  = arlen;
                q_time[id][q_tail[id] % 64] = cycle + 4 + $unsigned($random(seed)) % 40;
                q_tail[id] = q_tail[id] + 1;
                reads_issued = reads_issued + 1;
            end
            rvalid <= 1'b0;
            start = $unsigned($random(seed)) % 64;
            for (i = 0; i < 64; i = i + 1) begin
                id = (start + i) % 64;
                if (!rvalid && (q_head[id] != q_tail[id]) && (cycle >= q_time[id][q_head[id] % 64]) &&
                    (($unsigned($random(seed)) % 100) < 70)) begin
                    rvalid <= 1'b1;
                    rid    <= id;
                    rdata  <= beat_value(q_addr[id][q_head[id] % 64][20:5] + q_beat[id]);
                    rresp  <= bad_beat(q_addr[id][q_head[id] % 64][20:5] + q_beat[id]) ? 2'b10 : 2'b00;
                    rlast  <= q_beat[id] == q_len[id][q_head[id] % 64];
                    if (id[5:3] == 3'b100) begin
                        sg = (q_addr[id][q_head[id] % 64][20:5] + q_beat[id]) / 32;
                        beats_sent[sg] = beats_sent[sg] + 1;
                        if ((failed_at[sg] < 0) && bad_beat(q_addr[id][q_head[id] % 64][20:5] + q_beat[id])) begin
                            failed_at[sg] = cycle;
                        end
                    end
                    if (q_beat[id] == q_len[id][q_head[id] % 64]) begin
                        q_beat[id] = 0;
                        q_head[id] = q_head[id] + 1;
                    end else begin
                        q_beat[id] = q_beat[id] + 1;
                    end
                    i = 64;
                end
            end
            arready <= ($unsigned($random(seed)) % 100) < 70;
        end
    end

    // Map reads and fills alongside
    integer stop_clients = 0;
    integer mr_expect [0:4095];
    integer sf_expect [0:4095];

    always @(posedge clk) begin
        if (!rst_n) begin
            mr_valid <= 1'b0;
            sf_valid <= 1'b0;
            map_reads = 0;
            fills = 0;
            map_answers = 0;
            fill_answers = 0;
        end else begin
            if (mr_valid && mr_ready) begin
                map_reads = map_reads + 1;
            end
            if (sf_valid && sf_ready) begin
                fills = fills + 1;
            end
            if (mr_resp_valid) begin
                if ((read_data !== beat_value(30000 + map_answers)) || (mr_resp_error !== bad_beat(30000 + map_answers))) begin
                    fail("map read answer");
                end
                map_answers = map_answers + 1;
            end
            if (sf_resp_valid) begin
                if ((read_data !== beat_value(40000 + fill_answers)) || (sf_resp_error !== bad_beat(40000 + fill_answers))) begin
                    fail("fill answer");
                end
                fill_answers = fill_answers + 1;
            end
            if (!mr_valid || mr_ready) begin
                mr_valid   <= !stop_clients && (($unsigned($random(seed)) % 30) == 0);
                mr_address <= 35'd30000 + map_reads;
            end
            if (!sf_valid || sf_ready) begin
                sf_valid   <= !stop_clients && (($unsigned($random(seed)) % 60) == 0);
                sf_address <= 35'd40000 + fills;
            end
        end
    end

    // Errors counted once per failed burst
    integer error_bursts;
    integer stopped_lines;
    integer reported_errors;

    always @(posedge clk) begin
        if (!rst_n) begin
            reported_errors = 0;
        end else if (read_error) begin
            reported_errors = reported_errors + 1;
        end
    end

    initial begin
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        while (((done_count < TOTAL - skips) || (words_seen == 0) || (lane_seg[0] < SEGMENTS) || (lane_seg[1] < SEGMENTS) ||
                (lane_seg[2] < SEGMENTS) || (lane_seg[3] < SEGMENTS) || (lane_seg[4] < SEGMENTS) ||
                (lane_seg[5] < SEGMENTS) || (lane_seg[6] < SEGMENTS) || (lane_seg[7] < SEGMENTS)) && (cycle < 400000)) begin
            @(posedge clk);
        end
        stop_clients = 1;
        repeat (300) @(posedge clk);
        if (done_count != TOTAL - skips) begin
            $display("  fetched %0d of %0d", done_count, TOTAL - skips);
            fail("fetch dones missing");
        end
        for (l = 0; l < LANES; l = l + 1) begin
            if (lane_seg[l] != SEGMENTS) begin
                $display("  lane %0d received %0d segments", l, lane_seg[l]);
                fail("segments missing at a lane");
            end
        end
        if (!return_idle || !manager_idle) begin
            fail("not idle at the end");
        end
        if ((map_answers != map_reads) || (fill_answers != fills)) begin
            fail("map read or fill answers missing");
        end
        // Lines are read in order, so a segment's reads are its first lines
        error_bursts = 0;
        for (g = 0; g < TOTAL; g = g + 1) begin
            if (!seg_skip[g] && !segment_bad(g) && (lines_asked[g] != (seg_len[g] + 63) / 64)) begin
                $display("  segment %0d read %0d lines of %0d", g, lines_asked[g], (seg_len[g] + 63) / 64);
                fail("lines of a good segment missing");
            end
            for (i = 0; i < lines_asked[g]; i = i + 1) begin
                if (bad_beat(g * 32 + 2 * i) || bad_beat(g * 32 + 2 * i + 1)) begin
                    error_bursts = error_bursts + 1;
                end
            end
        end
        for (i = 0; i < map_reads; i = i + 1) begin
            error_bursts = error_bursts + bad_beat(30000 + i);
        end
        for (i = 0; i < fills; i = i + 1) begin
            error_bursts = error_bursts + bad_beat(40000 + i);
        end
        if (reported_errors != error_bursts) begin
            $display("  error count %0d expected %0d", reported_errors, error_bursts);
            fail("AXI error count");
        end
        stopped_lines = 0;
        for (g = 0; g < TOTAL; g = g + 1) begin
            if (!seg_skip[g]) begin
                stopped_lines = stopped_lines + (seg_len[g] + 63) / 64 - lines_asked[g];
            end
        end
        $display("cycles %0d segments %0d skipped %0d words %0d map reads %0d fills %0d error bursts %0d lines not read %0d",
                 cycle, done_count, skips, words_seen, map_reads, fills, error_bursts, stopped_lines);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
