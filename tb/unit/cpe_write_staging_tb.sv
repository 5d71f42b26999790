// Unit testbench: write staging buffer and AXI manager against lane, tracker
// and memory models. Lanes send segments under their four credits at mixed
// rates, with restarts and drops; every drained segment is compared line by
// line in memory, zero fill included.
`timescale 1ns/1ps
module cpe_write_staging_tb;

    localparam LANES    = 8;
    localparam SEGMENTS = 48;
    localparam TOTAL    = LANES * SEGMENTS;
    localparam CREDITS  = 4;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    integer seed = 1;
    integer stop_clients = 0;
    integer cycle = 0;
    integer errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Staging ports
    reg  [7:0]   cz_valid;
    reg  [511:0] cz_data;
    reg  [7:0]   cz_last;
    reg  [7:0]   cz_restart;
    wire [7:0]   cz_credit;
    reg          drain_valid;
    wire         drain_ready;
    reg  [2:0]   drain_lane;
    reg  [33:0]  drain_address;
    reg  [4:0]   drain_lines;
    reg          drain_drop;
    wire         drain_done_valid;
    wire [2:0]   drain_done_lane;
    wire         drain_done_error;
    wire         sw_valid;
    wire         sw_ready;
    wire [2:0]   sw_lane;
    wire [33:0]  sw_address;
    wire         wbeat_valid;
    wire         wbeat_ready;
    wire [255:0] wbeat_data;
    wire         wbeat_last;
    wire         swb_valid;
    wire [2:0]   swb_lane;
    wire         swb_error;
    wire         staging_idle;
    wire         clock_request;

    // Map write and spill clients
    reg          mw_valid;
    wire         mw_ready;
    reg  [34:0]  mw_address;
    reg  [255:0] mw_data;
    wire         mw_resp_valid;
    wire         mw_resp_error;
    reg          ss_valid;
    wire         ss_ready;
    reg  [34:0]  ss_address;
    reg  [255:0] ss_data;
    wire         ss_resp_valid;
    wire         ss_resp_error;

    // AXI
    wire [5:0]   awid;
    wire [39:0]  awaddr;
    wire [7:0]   awlen;
    wire [2:0]   awsize;
    wire [1:0]   awburst;
    wire         awlock;
    wire [3:0]   awcache;
    wire [2:0]   awprot;
    wire [3:0]   awqos;
    wire         awvalid;
    reg          awready;
    wire [255:0] wdata;
    wire [31:0]  wstrb;
    wire         wlast;
    wire         wvalid;
    reg          wready;
    reg  [5:0]   bid;
    reg  [1:0]   bresp;
    reg          bvalid;
    wire         bready;
    wire         manager_idle;
    wire         write_error;
    wire         read_error;

    cpe_write_staging dut (
        .clk              (clk),
        .free_clk         (clk),
        .rst_n            (rst_n),
        .test_enable      (1'b0),
        .cz_valid         (cz_valid),
        .cz_data          (cz_data),
        .cz_last          (cz_last),
        .cz_restart       (cz_restart),
        .cz_credit        (cz_credit),
        .drain_valid      (drain_valid),
        .drain_ready      (drain_ready),
        .drain_lane       (drain_lane),
        .drain_address    (drain_address),
        .drain_lines      (drain_lines),
        .drain_drop       (drain_drop),
        .drain_done_valid (drain_done_valid),
        .drain_done_lane  (drain_done_lane),
        .drain_done_error (drain_done_error),
        .sw_valid         (sw_valid),
        .sw_ready         (sw_ready),
        .sw_lane          (sw_lane),
        .sw_address       (sw_address),
        .wbeat_valid      (wbeat_valid),
        .wbeat_ready      (wbeat_ready),
        .wbeat_data       (wbeat_data),
        .wbeat_last       (wbeat_last),
        .swb_valid        (swb_valid),
        .swb_lane         (swb_lane),
        .swb_error        (swb_error),
        .clock_request    (clock_request),
        .idle             (staging_idle)
    );

    cpe_axi_manager u_manager (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (1'b0),
        .sw_valid      (sw_valid),
        .sw_ready      (sw_ready),
        .sw_lane       (sw_lane),
        .sw_address    (sw_address),
        .wbeat_valid   (wbeat_valid),
        .wbeat_ready   (wbeat_ready),
        .wbeat_data    (wbeat_data),
        .wbeat_last    (wbeat_last),
        .swb_valid     (swb_valid),
        .swb_lane      (swb_lane),
        .swb_error     (swb_error),
        .mw_valid      (mw_valid),
        .mw_ready      (mw_ready),
        .mw_address    (mw_address),
        .mw_data       (mw_data),
        .mw_resp_valid (mw_resp_valid),
        .mw_resp_error (mw_resp_error),
        .ss_valid      (ss_valid),
        .ss_ready      (ss_ready),
        .ss_address    (ss_address),
        .ss_data       (ss_data),
        .ss_resp_valid (ss_resp_valid),
        .ss_resp_error (ss_resp_error),
        .sr_valid      (1'b0),
        .sr_ready      (),
        .sr_lane       (3'd0),
        .sr_address    (34'd0),
        .srd_valid     (),
        .srd_lane      (),
        .srd_error     (),
        .mr_valid      (1'b0),
        .mr_ready      (),
        .mr_address    (35'd0),
        .mr_resp_valid (),
        .mr_resp_error (),
        .sf_valid      (1'b0),
        .sf_ready      (),
        .sf_address    (35'd0),
        .sf_resp_valid (),
        .sf_resp_error (),
        .read_data     (),
        .write_error   (write_error),
        .read_error    (read_error),
        .idle          (manager_idle),
        .m_axi_awid    (awid),
        .m_axi_awaddr  (awaddr),
        .m_axi_awlen   (awlen),
        .m_axi_awsize  (awsize),
        .m_axi_awburst (awburst),
        .m_axi_awlock  (awlock),
        .m_axi_awcache (awcache),
        .m_axi_awprot  (awprot),
        .m_axi_awqos   (awqos),
        .m_axi_awvalid (awvalid),
        .m_axi_awready (awready),
        .m_axi_wdata   (wdata),
        .m_axi_wstrb   (wstrb),
        .m_axi_wlast   (wlast),
        .m_axi_wvalid  (wvalid),
        .m_axi_wready  (wready),
        .m_axi_bid     (bid),
        .m_axi_bresp   (bresp),
        .m_axi_bvalid  (bvalid),
        .m_axi_bready  (bready),
        .m_axi_arid    (),
        .m_axi_araddr  (),
        .m_axi_arlen   (),
        .m_axi_arsize  (),
        .m_axi_arburst (),
        .m_axi_arlock  (),
        .m_axi_arcache (),
        .m_axi_arprot  (),
        .m_axi_arqos   (),
        .m_axi_arvalid (),
        .m_axi_arready (1'b0),
        .m_axi_rid     (6'd0),
        .m_axi_rdata   (256'd0),
        .m_axi_rresp   (2'd0),
        .m_axi_rlast   (1'b0),
        .m_axi_rvalid  (1'b0),
        .m_axi_rready  ()
    );

    task fail(input [8*80-1:0] what);
        begin
            errors = errors + 1;
            if (errors < 20) begin
                $display("FAIL cycle %0d: %0s", cycle, what);
            end
        end
    endtask

    // Segment plan: words, restart attempt, drop, line address
    integer seg_words   [0:TOTAL-1];
    integer seg_attempt [0:TOTAL-1];
    integer seg_drop    [0:TOTAL-1];
    integer seg_bad     [0:TOTAL-1];
    integer seg_early   [0:TOTAL-1];

    function [63:0] word_value(input integer g, input integer k, input integer attempt);
        reg [31:0] mix;
        begin
            mix = g * 7919 + k * 104729;
            word_value = {attempt[3:0], g[11:0], k[15:0], 32'hA5000000 ^ mix};
        end
    endfunction

    // Memory: 64K beats of 32 bytes
    reg [255:0] memory [0:65535];
    reg [255:0] fill_pattern;

    integer i;
    integer g;
    integer lane_rate [0:LANES-1];
    integer all_raw = 0;
    integer lockstep = 0;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        all_raw  = $test$plusargs("all_raw");
        lockstep = $test$plusargs("lockstep");
        fill_pattern = {8{32'hDEADBEEF}};
        for (i = 0; i < 65536; i = i + 1) begin
            memory[i] = fill_pattern;
        end
        for (g = 0; g < TOTAL; g = g + 1) begin
            case ($unsigned($random(seed)) % 8)
                0: seg_words[g] = 128;
                1: seg_words[g] = 1 + $unsigned($random(seed)) % 16;
                default: seg_words[g] = 8 + $unsigned($random(seed)) % 121;
            endcase
            if (seg_words[g] < 8) begin
                seg_words[g] = 8 + seg_words[g];
            end
            seg_attempt[g] = (($unsigned($random(seed)) % 6) == 0) ? (1 + $unsigned($random(seed)) % 127) : 0;
            if (all_raw) begin
                seg_attempt[g] = 108 + $unsigned($random(seed)) % 8;
                seg_drop[g] = 0;
            end
            if (seg_attempt[g] != 0) begin
                seg_words[g] = 128;
            end
            seg_drop[g]    = (($unsigned($random(seed)) % 10) == 0);
            seg_early[g]   = $unsigned($random(seed)) % 2;
            seg_bad[g]     = 0;
        end
        for (i = 0; i < LANES; i = i + 1) begin
            lane_rate[i] = ((i < 4) || lockstep) ? 100 : (40 + $unsigned($random(seed)) % 60);
        end
    end

    // Lane models. A word leaves the lane model two cycles before the staging
    // sees it, and a credit takes three cycles to reach the lane.
    integer lane_seg     [0:LANES-1];
    integer lane_word    [0:LANES-1];
    integer lane_phase   [0:LANES-1];
    integer lane_credits [0:LANES-1];
    integer lane_gap     [0:LANES-1];
    integer lane_sent    [0:LANES-1];
    reg [7:0]   stage_valid   [0:1];
    reg [511:0] stage_data    [0:1];
    reg [7:0]   stage_last    [0:1];
    reg [7:0]   stage_restart [0:1];
    reg [7:0]   credit_delay  [0:2];

    // al events: per lane, the time each segment may be drained
    integer ready_time [0:TOTAL-1];

    reg [7:0]   emit_valid;
    reg [511:0] emit_data;
    reg [7:0]   emit_last;
    reg [7:0]   emit_restart;
    integer l;
    integer gi;
    integer n;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (l = 0; l < LANES; l = l + 1) begin
                lane_seg[l]     = 0;
                lane_word[l]    = 0;
                lane_phase[l]   = 0;
                lane_credits[l] = CREDITS;
                lane_gap[l]     = 0;
                lane_sent[l]    = 0;
            end
            for (g = 0; g < TOTAL; g = g + 1) begin
                ready_time[g] = -1;
            end
            stage_valid[0]   <= 8'd0;
            stage_valid[1]   <= 8'd0;
            stage_restart[0] <= 8'd0;
            stage_restart[1] <= 8'd0;
            credit_delay[0]  <= 8'd0;
            credit_delay[1]  <= 8'd0;
            credit_delay[2]  <= 8'd0;
        end else begin
            emit_valid   = 8'd0;
            emit_last    = 8'd0;
            emit_restart = 8'd0;
            emit_data    = 512'd0;
            for (l = 0; l < LANES; l = l + 1) begin
                if (credit_delay[2][l]) begin
                    lane_credits[l] = lane_credits[l] + 1;
                    if (lane_credits[l] > CREDITS) begin
                        fail("credit beyond the lane's four");
                    end
                end
                if (lane_gap[l] != 0) begin
                    lane_gap[l] = lane_gap[l] - 1;
                end
                if (lane_seg[l] < SEGMENTS) begin
                    gi = l * SEGMENTS + lane_seg[l];
                    // phase 0: attempt words, 1: restart, 2: segment words
                    if ((lane_phase[l] == 0) && (seg_attempt[gi] == 0)) begin
                        lane_phase[l] = 2;
                    end
                    if (lane_phase[l] == 1) begin
                        emit_restart[l] = 1'b1;
                        lane_phase[l] = 2;
                        lane_word[l] = 0;
                        ready_time[gi] = cycle + 4 + $unsigned($random(seed)) % 30;
                    end else if ((lane_credits[l] > 0) && (lane_phase[l] == 2) && (seg_attempt[gi] != 0)) begin
                        // raw read-back: a word whenever a credit is in hand
                        emit_valid[l] = 1'b1;
                        emit_data[64 * l +: 64] = word_value(gi, lane_word[l], 0);
                        lane_credits[l] = lane_credits[l] - 1;
                        lane_sent[l] = lane_sent[l] + 1;
                        lane_word[l] = lane_word[l] + 1;
                        if (lane_word[l] == seg_words[gi]) begin
                            emit_last[l] = 1'b1;
                            lane_seg[l] = lane_seg[l] + 1;
                            lane_word[l] = 0;
                            lane_phase[l] = 0;
                            lane_gap[l] = 0;
                        end
                    end else if ((lane_credits[l] > 0) && (lane_gap[l] == 0) && (($unsigned($random(seed)) % 100) < lane_rate[l])) begin
                        lane_gap[l] = lockstep ? 3 : (3 + $unsigned($random(seed)) % 3);
                        lane_sent[l] = lane_sent[l] + 1;
                        if (lane_phase[l] == 0) begin
                            emit_valid[l] = 1'b1;
                            emit_data[64 * l +: 64] = word_value(gi, lane_word[l], 1);
                            lane_credits[l] = lane_credits[l] - 1;
                            lane_word[l] = lane_word[l] + 1;
                            if (lane_word[l] == seg_attempt[gi]) begin
                                lane_phase[l] = 1;
                            end
                        end else begin
                            emit_valid[l] = 1'b1;
                            emit_data[64 * l +: 64] = word_value(gi, lane_word[l], 0);
                            lane_credits[l] = lane_credits[l] - 1;
                            if ((lane_word[l] == 0) && seg_early[gi] && (seg_attempt[gi] == 0)) begin
                                ready_time[gi] = cycle + 3 + $unsigned($random(seed)) % 40;
                            end
                            lane_word[l] = lane_word[l] + 1;
                            if (lane_word[l] == seg_words[gi]) begin
                                emit_last[l] = 1'b1;
                                if (ready_time[gi] < 0) begin
                                    ready_time[gi] = cycle + 3 + $unsigned($random(seed)) % 40;
                                end
                                lane_seg[l] = lane_seg[l] + 1;
                                lane_word[l] = 0;
                                lane_phase[l] = 0;
                            end
                        end
                    end
                end
            end
            stage_valid[0]   <= emit_valid;
            stage_data[0]    <= emit_data;
            stage_last[0]    <= emit_last;
            stage_restart[0] <= emit_restart;
            stage_valid[1]   <= stage_valid[0];
            stage_data[1]    <= stage_data[0];
            stage_last[1]    <= stage_last[0];
            stage_restart[1] <= stage_restart[0];
            credit_delay[0]  <= cz_credit;
            credit_delay[1]  <= credit_delay[0];
            credit_delay[2]  <= credit_delay[1];
        end
    end

    always @* begin
        cz_valid   = stage_valid[1];
        cz_data    = stage_data[1];
        cz_last    = stage_last[1];
        cz_restart = stage_restart[1];
    end

    // Tracker model: one drain at a time, segments of a lane in order
    integer next_drain [0:LANES-1];
    integer next_done  [0:LANES-1];
    integer drains_done;
    integer pick;
    integer tries;

    reg         request_valid;
    reg [2:0]   request_lane;
    reg [33:0]  request_address;
    reg [4:0]   request_lines;
    reg         request_drop;

    task choose_drain;
        begin
            request_valid = 1'b0;
            pick = $unsigned($random(seed)) % LANES;
            for (tries = 0; tries < LANES; tries = tries + 1) begin
                l = (pick + tries) % LANES;
                if (!request_valid && (next_drain[l] < SEGMENTS)) begin
                    gi = l * SEGMENTS + next_drain[l];
                    if ((ready_time[gi] >= 0) && (cycle >= ready_time[gi])) begin
                        request_valid   = 1'b1;
                        request_lane    = l;
                        request_address = gi * 16;
                        request_lines   = (seg_words[gi] + 7) / 8;
                        request_drop    = seg_drop[gi];
                    end
                end
            end
        end
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid = 1'b0;
            for (l = 0; l < LANES; l = l + 1) begin
                next_drain[l] = 0;
            end
        end else begin
            if (drain_valid && drain_ready) begin
                next_drain[drain_lane] = next_drain[drain_lane] + 1;
                request_valid = 1'b0;
            end
            if (!request_valid || (($unsigned($random(seed)) % 4) == 0)) begin
                choose_drain;
            end
        end
        drain_valid   <= request_valid;
        drain_lane    <= request_lane;
        drain_address <= request_address;
        drain_lines   <= request_lines;
        drain_drop    <= request_drop;
    end

    // Done checks: order, data in memory, error flag
    integer k;
    integer beat;
    integer line_count;
    reg [255:0] expect_beat;
    reg [63:0]  expect_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            drains_done = 0;
            for (l = 0; l < LANES; l = l + 1) begin
                next_done[l] = 0;
            end
        end else if (drain_done_valid) begin
            l = drain_done_lane;
            gi = l * SEGMENTS + next_done[l];
            if (next_done[l] >= next_drain[l]) begin
                fail("done without a drain");
            end
            if (drain_done_error !== (seg_bad[gi] != 0)) begin
                $display("  lane %0d segment %0d error %b expected %0d", l, next_done[l], drain_done_error, seg_bad[gi]);
                fail("done error flag");
            end
            line_count = (seg_words[gi] + 7) / 8;
            for (beat = 0; beat < 32; beat = beat + 1) begin
                for (k = 0; k < 4; k = k + 1) begin
                    if (seg_drop[gi] || (beat >= 2 * line_count)) begin
                        expect_word = fill_pattern[63:0];
                    end else if ((beat * 4 + k) < seg_words[gi]) begin
                        expect_word = word_value(gi, beat * 4 + k, 0);
                    end else begin
                        expect_word = 64'd0;
                    end
                    expect_beat[64 * k +: 64] = expect_word;
                end
                if (!seg_bad[gi] && (memory[gi * 32 + beat] !== expect_beat)) begin
                    $display("  lane %0d segment %0d beat %0d words %0d attempt %0d drop %0d", l, next_done[l], beat,
                             seg_words[gi], seg_attempt[gi], seg_drop[gi]);
                    $display("  got    %h", memory[gi * 32 + beat]);
                    $display("  expect %h", expect_beat);
                    fail("segment data");
                end
            end
            next_done[l] = next_done[l] + 1;
            drains_done = drains_done + 1;
        end
    end

    // AXI memory: random ready, in-order responses with random delay
    reg [5:0]  aw_queue_id   [0:255];
    reg [39:0] aw_queue_addr [0:255];
    reg [7:0]  aw_queue_len  [0:255];
    integer aw_head;
    integer aw_tail;
    integer w_beat;
    reg [255:0] w_queue_data [0:255];
    reg         w_queue_last [0:255];
    integer w_head;
    integer w_tail;
    reg [5:0]  b_queue_id    [0:255];
    reg [1:0]  b_queue_resp  [0:255];
    integer    b_queue_time  [0:255];
    integer b_head;
    integer b_tail;
    integer last_b_time;
    integer bad_burst;
    integer map_writes;
    integer spills;
    integer map_responses;
    integer spill_responses;
    integer index;

    always @(posedge clk) begin
        if (!rst_n) begin
            aw_head = 0;
            aw_tail = 0;
            w_beat = 0;
            w_head = 0;
            w_tail = 0;
            b_head = 0;
            b_tail = 0;
            last_b_time = 0;
            bad_burst = 0;
            awready <= 1'b0;
            wready  <= 1'b0;
            bvalid  <= 1'b0;
        end else begin
            if (awvalid && awready) begin
                if ((awsize != 3'd5) || (awburst != 2'b01) || (awcache != 4'b0011) || awlock || (awprot != 0) || (awqos != 0)) begin
                    fail("AW attributes");
                end
                if ((awid[5:3] == 3'b000) && (awlen != 8'd1)) begin
                    fail("segment burst length");
                end
                if ((awid[5:3] != 3'b000) && (awlen != 8'd0)) begin
                    fail("single-beat burst length");
                end
                aw_queue_id[aw_tail % 256]   = awid;
                aw_queue_addr[aw_tail % 256] = awaddr;
                aw_queue_len[aw_tail % 256]  = awlen;
                aw_tail = aw_tail + 1;
            end
            if (wvalid && wready) begin
                if (wstrb !== 32'hFFFFFFFF) begin
                    fail("strobes");
                end
                w_queue_data[w_tail % 256] = wdata;
                w_queue_last[w_tail % 256] = wlast;
                w_tail = w_tail + 1;
            end
            // W may come before its AW; pair them in order
            while ((aw_head != aw_tail) && (w_head != w_tail)) begin
                index = aw_queue_addr[aw_head % 256][20:5] + w_beat;
                memory[index] = w_queue_data[w_head % 256];
                if (aw_queue_id[aw_head % 256][5:3] == 3'b000) begin
                    gi = aw_queue_addr[aw_head % 256][39:6] / 16;
                    if ((aw_queue_addr[aw_head % 256][39:6] % 16) >= (seg_words[gi] + 7) / 8) begin
                        fail("line past the segment");
                    end
                    if ((($unsigned($random(seed)) % 64) == 0)) begin
                        bad_burst = 1;
                        seg_bad[gi] = 1;
                    end
                end
                if (w_queue_last[w_head % 256] !== (w_beat == aw_queue_len[aw_head % 256])) begin
                    fail("wlast");
                end
                if (w_beat == aw_queue_len[aw_head % 256]) begin
                    b_queue_id[b_tail % 256]   = aw_queue_id[aw_head % 256];
                    b_queue_resp[b_tail % 256] = bad_burst ? 2'b10 : 2'b00;
                    last_b_time = ((cycle + 5 + $unsigned($random(seed)) % 40) > last_b_time) ?
                                  (cycle + 5 + $unsigned($random(seed)) % 40) : last_b_time;
                    b_queue_time[b_tail % 256] = last_b_time;
                    b_tail = b_tail + 1;
                    aw_head = aw_head + 1;
                    w_beat = 0;
                    bad_burst = 0;
                end else begin
                    w_beat = w_beat + 1;
                end
                w_head = w_head + 1;
            end
            if (bvalid && bready) begin
                b_head = b_head + 1;
            end
            if ((b_head != b_tail) && (cycle >= b_queue_time[b_head % 256])) begin
                bvalid <= 1'b1;
                bid    <= b_queue_id[b_head % 256];
                bresp  <= b_queue_resp[b_head % 256];
            end else begin
                bvalid <= 1'b0;
            end
            awready <= ($unsigned($random(seed)) % 100) < 70;
            wready  <= ($unsigned($random(seed)) % 100) < 75;
        end
    end

    // Map writes and spills alongside
    always @(posedge clk) begin
        if (!rst_n) begin
            mw_valid <= 1'b0;
            ss_valid <= 1'b0;
            map_writes = 0;
            spills = 0;
            map_responses = 0;
            spill_responses = 0;
        end else begin
            if (mw_valid && mw_ready) begin
                map_writes = map_writes + 1;
            end
            if (ss_valid && ss_ready) begin
                spills = spills + 1;
            end
            if (mw_resp_valid) begin
                map_responses = map_responses + 1;
            end
            if (ss_resp_valid) begin
                spill_responses = spill_responses + 1;
            end
            if (!mw_valid || mw_ready) begin
                mw_valid   <= !stop_clients && (($unsigned($random(seed)) % 50) == 0);
                mw_address <= {15'd1, 20'd40000} + map_writes;
                mw_data    <= {8{map_writes}};
            end
            if (!ss_valid || ss_ready) begin
                ss_valid   <= !stop_clients && (($unsigned($random(seed)) % 80) == 0);
                ss_address <= {15'd2, 20'd50000} + spills;
                ss_data    <= {8{spills + 32'h1000}};
            end
        end
    end

    integer total_credits;

    initial begin
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        while ((drains_done < TOTAL) && (cycle < 400000)) begin
            @(posedge clk);
        end
        stop_clients = 1;
        repeat (600) @(posedge clk);
        if (drains_done != TOTAL) begin
            $display("  drained %0d of %0d", drains_done, TOTAL);
            fail("drains missing");
        end
        total_credits = 0;
        for (l = 0; l < LANES; l = l + 1) begin
            total_credits = total_credits + lane_credits[l];
        end
        if (total_credits != CREDITS * LANES) begin
            $display("  credits back %0d", total_credits);
            fail("credits not all returned");
        end
        if (!staging_idle || !manager_idle) begin
            fail("not idle at the end");
        end
        if ((map_responses != map_writes) || (spill_responses != spills)) begin
            fail("map or spill responses missing");
        end
        for (i = 0; i < map_writes; i = i + 1) begin
            if (memory[40000 + i] !== {8{i}}) begin
                fail("map write data");
            end
        end
        $display("cycles %0d segments %0d map writes %0d spills %0d", cycle, drains_done, map_writes, spills);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
