// Unit testbench of the page tracker
//
// Models stand in for the lanes, the allocator's grants, write staging, read return and the map
// memory behind the AXI client ports. Every operation carries its own fault plan (failed grant,
// segment write error, abort, map read or write error, failed segment read), so the models know
// which answer to give and a scoreboard per tag predicts each completion from the operations before
// it. Directed phases cover the map clear, same-tag chains, every failure, the bench cases B1, B2,
// B3 and B8 of the ordering specification, a FAULT whose segment read fails and two lanes with one
// tag in one cycle; random phases and a core reset in mid-traffic follow (+directed skips them).
// The last line printed is TRACKER TB PASS or TRACKER TB FAIL.
`timescale 1ns / 1ps

module cpe_tracker_tb;

    localparam MAP_ENTRIES = 24;
    localparam MAX_OPS     = 1200;
    localparam MAX_INDEX   = 512;

    localparam EVICT   = 1;
    localparam FAULT   = 2;
    localparam DISCARD = 3;

    localparam OK          = 0;
    localparam NOT_PRESENT = 1;
    localparam TAG_RANGE   = 2;
    localparam EXHAUSTED   = 3;
    localparam WRITE_ERROR = 4;
    localparam READ_ERROR  = 5;
    localparam MALFORMED   = 6;

    localparam [34:0] MAP_BASE = 35'h000_0100_00;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #0.5 clk = !clk;

    // ------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------

    reg  [7:0]       cmd_valid;
    reg  [15:0]      cmd_slot;
    reg  [15:0]      cmd_op;
    reg  [159:0]     cmd_tag;
    reg  [47:0]      cmd_line;
    wire [7:0]       rsp_valid;
    wire [15:0]      rsp_slot;
    wire [31:0]      rsp_status;

    reg              grant_valid;
    reg  [2:0]       grant_lane;
    reg  [1:0]       grant_slot;
    reg  [1:0]       grant_seg;
    reg              grant_ok;
    reg              grant_read_error = 1'b0;
    reg  [3:0]       grant_class;
    reg  [19:0]      grant_index;
    reg              grant_raw;
    reg  [10:0]      grant_len;
    reg  [10:0]      grant_tokens;
    wire             free_valid;
    reg              free_ready;
    wire [3:0]       free_class;
    wire [19:0]      free_index;

    wire             drain_valid;
    reg              drain_ready;
    wire [2:0]       drain_lane;
    wire [39:6]      drain_address;
    wire [4:0]       drain_lines;
    wire             drain_drop;
    reg              drain_done_valid;
    reg  [2:0]       drain_done_lane;
    reg              drain_done_error;

    wire             fetch_valid;
    reg              fetch_ready;
    wire [2:0]       fetch_lane;
    wire [39:6]      fetch_address;
    wire [4:0]       fetch_lines;
    wire             fetch_raw;
    wire [10:0]      fetch_len;
    wire             fetch_last_segment;
    wire             fetch_skip;
    reg              fetch_done_valid;
    reg  [2:0]       fetch_done_lane;
    reg              fetch_done_error;

    wire             mr_valid;
    reg              mr_ready;
    wire [39:5]      mr_address;
    reg              mr_resp_valid;
    reg  [255:0]     mr_resp_data;
    reg              mr_resp_error;
    wire             mw_valid;
    reg              mw_ready;
    wire [39:5]      mw_address;
    wire [255:0]     mw_data;
    reg              mw_resp_valid;
    reg              mw_resp_error;

    reg  [20:0]      map_entries;
    reg  [16*34-1:0] slot_base;
    reg              enable;
    wire             ready;
    wire             clearing;
    wire             idle;
    wire             evict_ok;
    wire             fault_ok;
    wire             discard_ok;
    wire             failure;
    wire             lane_enable;

    cpe_tracker dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .cmd_valid          (cmd_valid),
        .cmd_slot           (cmd_slot),
        .cmd_op             (cmd_op),
        .cmd_tag            (cmd_tag),
        .cmd_line           (cmd_line),
        .rsp_valid          (rsp_valid),
        .rsp_slot           (rsp_slot),
        .rsp_status         (rsp_status),
        .grant_valid        (grant_valid),
        .grant_lane         (grant_lane),
        .grant_slot         (grant_slot),
        .grant_seg          (grant_seg),
        .grant_ok           (grant_ok),
        .grant_read_error   (grant_read_error),
        .grant_class        (grant_class),
        .grant_index        (grant_index),
        .grant_raw          (grant_raw),
        .grant_len          (grant_len),
        .grant_tokens       (grant_tokens),
        .free_valid         (free_valid),
        .free_ready         (free_ready),
        .free_class         (free_class),
        .free_index         (free_index),
        .drain_valid        (drain_valid),
        .drain_ready        (drain_ready),
        .drain_lane         (drain_lane),
        .drain_address      (drain_address),
        .drain_lines        (drain_lines),
        .drain_drop         (drain_drop),
        .drain_done_valid   (drain_done_valid),
        .drain_done_lane    (drain_done_lane),
        .drain_done_error   (drain_done_error),
        .fetch_valid        (fetch_valid),
        .fetch_ready        (fetch_ready),
        .fetch_lane         (fetch_lane),
        .fetch_address      (fetch_address),
        .fetch_lines        (fetch_lines),
        .fetch_raw          (fetch_raw),
        .fetch_len          (fetch_len),
        .fetch_last_segment (fetch_last_segment),
        .fetch_skip         (fetch_skip),
        .fetch_done_valid   (fetch_done_valid),
        .fetch_done_lane    (fetch_done_lane),
        .fetch_done_error   (fetch_done_error),
        .mr_valid           (mr_valid),
        .mr_ready           (mr_ready),
        .mr_address         (mr_address),
        .mr_resp_valid      (mr_resp_valid),
        .mr_resp_data       (mr_resp_data),
        .mr_resp_error      (mr_resp_error),
        .mw_valid           (mw_valid),
        .mw_ready           (mw_ready),
        .mw_address         (mw_address),
        .mw_data            (mw_data),
        .mw_resp_valid      (mw_resp_valid),
        .mw_resp_error      (mw_resp_error),
        .map_base           (MAP_BASE),
        .map_entries        (map_entries),
        .slot_base          (slot_base),
        .enable             (enable),
        .ready              (ready),
        .clearing           (clearing),
        .idle               (idle),
        .evict_ok           (evict_ok),
        .fault_ok           (fault_ok),
        .discard_ok         (discard_ok),
        .failure            (failure),
        .lane_enable        (lane_enable)
    );

    // ------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------

    integer seed = 1;
    integer cycle = 0;
    integer errors = 0;
    integer checks = 0;
    integer pace = 0;          // 0 quick models, 1 slow and jittery models
    integer fetch_hold = 0;    // cycles added to every segment fetch
    integer hold_skips = 0;    // skipped fetches are not taken while set
    integer map_latency = -1;  // fixed map read and write latency, or random when negative

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail;
        input [8*80-1:0] what;
        input integer    a;
        input integer    b;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR at cycle %0d: %0s (%0d, %0d)", cycle, what, a, b);
        end
    endtask

    function automatic integer chance;
        input integer percent;
        begin
            chance = ($unsigned($random(seed)) % 100) < percent;
        end
    endfunction

    function automatic integer pick;
        input integer low;
        input integer high;
        begin
            pick = low + ($unsigned($random(seed)) % (high - low + 1));
        end
    endfunction

    // operations
    integer op_count = 0;
    integer op_kind    [0:MAX_OPS-1];
    integer op_tag     [0:MAX_OPS-1];
    integer op_lane    [0:MAX_OPS-1];
    integer op_line    [0:MAX_OPS-1];
    integer op_at      [0:MAX_OPS-1];
    integer op_abort   [0:MAX_OPS-1];
    integer op_refuse  [0:MAX_OPS-1];   // segment mask with failed grants
    integer op_spoil   [0:MAX_OPS-1];   // segment mask with write errors
    integer op_rerr    [0:MAX_OPS-1];
    integer op_werr    [0:MAX_OPS-1];
    integer op_slot    [0:MAX_OPS-1];
    integer op_state   [0:MAX_OPS-1];   // 0 scripted, 1 issued, 2 answered OK and fetching, 3 done
    integer op_status  [0:MAX_OPS-1];
    integer op_granted [0:MAX_OPS-1];
    integer op_fetched [0:MAX_OPS-1];
    integer op_taken   [0:MAX_OPS-1];
    integer op_sread   [0:MAX_OPS-1];   // FAULT fetch whose done carries an error, or -1
    reg [255:0] op_entry [0:MAX_OPS-1]; // map entry a FAULT answered OK fetches from
    integer g_class    [0:4*MAX_OPS-1];
    integer g_index    [0:4*MAX_OPS-1];
    integer g_raw      [0:4*MAX_OPS-1];
    integer g_len      [0:4*MAX_OPS-1];
    integer g_tokens   [0:4*MAX_OPS-1];
    integer g_ok       [0:4*MAX_OPS-1];

    // reference map entries, by tag
    reg [255:0] expected_map [0:31];

    // map memory
    reg [255:0] memory [0:31];

    // slots: allocated, expected to be freed, freed
    integer slot_state  [0:16*MAX_INDEX-1];   // 0 never used, 1 allocated, 2 freed
    integer slot_owed   [0:16*MAX_INDEX-1];
    integer next_index  [0:15];

    // counters
    integer counted_evict = 0, counted_fault = 0, counted_discard = 0, counted_failure = 0;
    integer expect_evict = 0, expect_fault = 0, expect_discard = 0, expect_failure = 0;

    always @(posedge clk) begin
        if (evict_ok) counted_evict = counted_evict + 1;
        if (fault_ok) counted_fault = counted_fault + 1;
        if (discard_ok) counted_discard = counted_discard + 1;
        if (failure) counted_failure = counted_failure + 1;
    end

    function automatic [47:0] grant_word;
        input integer k;
        begin
            grant_word = {g_tokens[k][10:0], g_len[k][10:0], g_index[k][19:0], g_class[k][3:0],
                          g_raw[k][0], 1'b1};
        end
    endfunction

    function automatic [33:0] slot_address;
        input integer class_minus_one;
        input integer index;
        begin
            slot_address = slot_base[34 * class_minus_one +: 34] + (class_minus_one + 1) * index;
        end
    endfunction

    function automatic integer entry_present;
        input [255:0] entry;
        begin
            entry_present = entry[0] && entry[64] && entry[128] && entry[192];
        end
    endfunction

    // per-tag order of live operations
    integer tag_queue [0:31][0:63];
    integer tag_head  [0:31];
    integer tag_tail  [0:31];

    function automatic integer tag_oldest;
        input integer t;
        begin
            tag_oldest = (tag_head[t] == tag_tail[t]) ? -1 : tag_queue[t][tag_head[t] % 64];
        end
    endfunction

    // ------------------------------------------------------------------
    // Scripts
    // ------------------------------------------------------------------

    integer script     [0:7][0:MAX_OPS-1];
    integer script_len [0:7];
    integer script_pos [0:7];

    task automatic add;
        input integer lane;
        input integer kind;
        input integer tag;
        input integer line;
        input integer at;
        input integer abort;
        input integer refuse;
        input integer spoil;
        input integer rerr;
        input integer werr;
        begin
            op_kind[op_count] = kind;
            op_tag[op_count] = tag;
            op_lane[op_count] = lane;
            op_line[op_count] = line;
            op_at[op_count] = at;
            op_abort[op_count] = abort;
            op_refuse[op_count] = refuse;
            op_spoil[op_count] = spoil;
            op_rerr[op_count] = rerr;
            op_werr[op_count] = werr;
            op_state[op_count] = 0;
            op_granted[op_count] = 0;
            op_fetched[op_count] = 0;
            op_taken[op_count] = 0;
            op_sread[op_count] = -1;
            script[lane][script_len[lane]] = op_count;
            script_len[lane] = script_len[lane] + 1;
            op_count = op_count + 1;
        end
    endtask

    task automatic plain;
        input integer lane;
        input integer kind;
        input integer tag;
        begin
            add(lane, kind, tag, pick(0, 63), 0, 0, 0, 0, 0, 0);
        end
    endtask

    function automatic integer all_done;
        input integer dummy;
        integer k;
        begin
            all_done = 1;
            for (k = 0; k < op_count; k = k + 1)
                if (op_state[k] != 3)
                    all_done = 0;
                else if (op_kind[k] == FAULT && op_sread[k] >= 0 && op_status[k] == OK && op_taken[k] < 4)
                    all_done = 0;   // finished for ordering, skipped fetches still to come
        end
    endfunction

    // ------------------------------------------------------------------
    // Lanes: headers, aborts, responses
    // ------------------------------------------------------------------

    integer slot_op    [0:7][0:3];
    integer slot_free_at [0:7][0:3];
    integer last_header [0:7];
    integer abort_due  [0:7][0:3];

    integer l, s, k, o;

    always @(posedge clk) begin
        cmd_valid <= 8'd0;
        if (rst_n) begin
            for (l = 0; l < 8; l = l + 1) begin
                // an abort goes first, once its EVICT has two grants
                o = -1;
                for (s = 0; s < 4; s = s + 1)
                    if (o < 0 && slot_op[l][s] >= 0 && abort_due[l][s] == 1
                        && op_granted[slot_op[l][s]] >= 2) begin
                        o = slot_op[l][s];
                        abort_due[l][s] = 0;
                        cmd_valid[l] <= 1'b1;
                        cmd_slot[2 * l +: 2] <= s;
                        cmd_op[2 * l +: 2] <= 2'd0;
                        cmd_tag[20 * l +: 20] <= op_tag[o];
                    end

                if (o < 0 && lane_enable && script_pos[l] < script_len[l]
                    && cycle - last_header[l] >= 2) begin
                    k = script[l][script_pos[l]];
                    if (cycle >= op_at[k]) begin
                        for (s = 3; s >= 0; s = s - 1)
                            if (slot_op[l][s] < 0 && cycle >= slot_free_at[l][s])
                                o = s;
                        if (o >= 0) begin
                            slot_op[l][o] = k;
                            op_slot[k] = o;
                            op_state[k] = 1;
                            abort_due[l][o] = op_abort[k];
                            script_pos[l] = script_pos[l] + 1;
                            last_header[l] = cycle;
                            tag_queue[op_tag[k]][tag_tail[op_tag[k]] % 64] = k;
                            tag_tail[op_tag[k]] = tag_tail[op_tag[k]] + 1;
                            cmd_valid[l] <= 1'b1;
                            cmd_slot[2 * l +: 2] <= o;
                            cmd_op[2 * l +: 2] <= op_kind[k];
                            cmd_tag[20 * l +: 20] <= op_tag[k];
                            cmd_line[6 * l +: 6] <= op_line[k];
                            if (op_kind[k] == EVICT)
                                evict_push(l, k);
                        end
                    end
                end
            end
        end
    end

    // what the scoreboard expects of an operation at its completion
    function automatic integer expected_status;
        input integer k;
        integer t;
        begin
            t = op_tag[k];
            if (t >= MAP_ENTRIES)
                expected_status = TAG_RANGE;
            else if (op_kind[k] == EVICT) begin
                if (op_abort[k])
                    expected_status = MALFORMED;
                else if (op_refuse[k] != 0)
                    expected_status = EXHAUSTED;
                else if (op_spoil[k] != 0)
                    expected_status = WRITE_ERROR;
                else if (op_rerr[k])
                    expected_status = READ_ERROR;
                else if (op_werr[k])
                    expected_status = WRITE_ERROR;
                else
                    expected_status = OK;
            end else if (op_rerr[k])
                expected_status = READ_ERROR;
            else if (!entry_present(expected_map[t]))
                expected_status = NOT_PRESENT;
            else if (op_kind[k] == DISCARD && op_werr[k])
                expected_status = WRITE_ERROR;
            else
                expected_status = OK;
        end
    endfunction

    task automatic owe_entry;
        input [255:0] entry;
        integer w;
        begin
            if (entry_present(entry))
                for (w = 0; w < 4; w = w + 1)
                    slot_owed[entry[64 * w + 2 +: 4] * MAX_INDEX + entry[64 * w + 6 +: 20]] =
                        slot_owed[entry[64 * w + 2 +: 4] * MAX_INDEX + entry[64 * w + 6 +: 20]] + 1;
        end
    endtask

    // the end of an operation for ordering
    task automatic retire;
        input integer k;
        integer t;
        begin
            t = op_tag[k];
            if (tag_oldest(t) != k) begin
                fail("operation completed ahead of an older one on its tag", k, tag_oldest(t));
                $display("       operation %0d kind %0d tag %0d lane %0d slot %0d state %0d", k, op_kind[k], t, op_lane[k],
                         op_slot[k], op_state[k]);
            end
            else
                tag_head[t] = tag_head[t] + 1;
            op_state[k] = 3;
        end
    endtask

    integer fetch_expect [0:7][0:63];
    integer fetch_expect_head [0:7];
    integer fetch_expect_tail [0:7];

    integer status_seen, want, w, seg, rl, rs, rk;
    reg [255:0] new_entry;

    always @(posedge clk) begin
        if (rst_n)
            for (rl = 0; rl < 8; rl = rl + 1)
                if (rsp_valid[rl]) begin
                    rs = rsp_slot[2 * rl +: 2];
                    status_seen = rsp_status[4 * rl +: 4];
                    rk = slot_op[rl][rs];
                    checks = checks + 1;
                    if (rk < 0)
                        fail("response for a closed slot", rl, rs);
                    else if (op_state[rk] != 1)
                        fail("second response for an operation", rk, op_state[rk]);
                    else begin
                        want = expected_status(rk);
                        op_status[rk] = status_seen;
                        if (status_seen != want) begin
                            fail("status", status_seen, want);
                            $display("       operation %0d kind %0d tag %0d lane %0d", rk, op_kind[rk], op_tag[rk], rl);
                        end

                        // the reference entry and the slots owed back
                        if (op_kind[rk] == EVICT) begin
                            if (want == OK) begin
                                expect_evict = expect_evict + 1;
                                owe_entry(expected_map[op_tag[rk]]);
                                new_entry = 256'd0;
                                for (w = 0; w < 4; w = w + 1)
                                    new_entry[64 * w +: 48] = grant_word(4 * rk + w);
                                expected_map[op_tag[rk]] = new_entry;
                            end else begin
                                expect_failure = expect_failure + 1;
                                if (!(want == WRITE_ERROR && op_spoil[rk] == 0 && op_refuse[rk] == 0))
                                    for (w = 0; w < 4; w = w + 1)
                                        if (g_ok[4 * rk + w])
                                            slot_owed[g_class[4 * rk + w] * MAX_INDEX + g_index[4 * rk + w]] =
                                                slot_owed[g_class[4 * rk + w] * MAX_INDEX + g_index[4 * rk + w]] + 1;
                            end
                        end else if (op_kind[rk] == DISCARD) begin
                            if (want == OK) begin
                                expect_discard = expect_discard + 1;
                                owe_entry(expected_map[op_tag[rk]]);
                                expected_map[op_tag[rk]] = 256'd0;
                            end else
                                expect_failure = expect_failure + 1;
                        end else if (want == OK) begin
                            expect_fault = expect_fault + 1;
                            op_entry[rk] = expected_map[op_tag[rk]];
                            for (w = 0; w < 4; w = w + 1) begin
                                seg = (w == 0) ? op_line[rk] / 16
                                      : ((w - 1 < op_line[rk] / 16) ? w - 1 : w);
                                fetch_expect[rl][fetch_expect_tail[rl] % 64] = 4 * rk + seg;
                                fetch_expect_tail[rl] = fetch_expect_tail[rl] + 1;
                            end
                        end else
                            expect_failure = expect_failure + 1;

                        if (op_kind[rk] == FAULT && status_seen == OK)
                            op_state[rk] = 2;
                        else begin
                            retire(rk);
                            slot_op[rl][rs] = -1;
                            slot_free_at[rl][rs] = cycle + pick(2, 6);
                        end
                    end
                end
    end

    // ------------------------------------------------------------------
    // Allocator: four grants per EVICT, per lane in header order
    // ------------------------------------------------------------------

    integer evict_queue [0:7][0:15];
    integer evict_head  [0:7];
    integer evict_tail  [0:7];
    integer evict_seg   [0:7];
    integer evict_due   [0:7];
    integer grant_turn = 0;

    task automatic evict_push;
        input integer lane;
        input integer k;
        begin
            if (evict_head[lane] == evict_tail[lane])
                evict_due[lane] = cycle + pick(4, pace ? 60 : 12);
            evict_queue[lane][evict_tail[lane] % 16] = k;
            evict_tail[lane] = evict_tail[lane] + 1;
        end
    endtask

    // drains expected per lane in grant order: operation * 4 + segment
    integer drain_expect [0:7][0:63];
    integer drain_expect_head [0:7];
    integer drain_expect_tail [0:7];

    integer gl, gk, gi, gc;

    always @(posedge clk) begin
        grant_valid <= 1'b0;
        if (rst_n) begin
            gl = -1;
            for (gi = 0; gi < 8; gi = gi + 1)
                if (gl < 0 && evict_head[(grant_turn + gi) % 8] != evict_tail[(grant_turn + gi) % 8]
                    && cycle >= evict_due[(grant_turn + gi) % 8])
                    gl = (grant_turn + gi) % 8;
            if (gl >= 0) begin
                grant_turn = gl + 1;
                gk = evict_queue[gl][evict_head[gl] % 16];
                gi = 4 * gk + evict_seg[gl];
                g_ok[gi] = !op_refuse[gk][evict_seg[gl]];
                gc = pick(0, 15);
                g_raw[gi] = (gc == 15) && chance(50);
                g_class[gi] = gc;
                g_len[gi] = g_raw[gi] ? 1024 : pick(64 * gc + 1, 64 * gc + 64);
                g_tokens[gi] = g_raw[gi] ? 0 : pick(1, 400);
                g_index[gi] = next_index[gc];
                if (g_ok[gi]) begin
                    slot_state[gc * MAX_INDEX + next_index[gc]] = 1;
                    next_index[gc] = next_index[gc] + 1;
                end
                grant_valid <= 1'b1;
                grant_lane <= gl;
                grant_slot <= op_slot[gk];
                grant_seg <= evict_seg[gl];
                grant_ok <= g_ok[gi];
                grant_class <= gc;
                grant_index <= g_index[gi];
                grant_raw <= g_raw[gi];
                grant_len <= g_len[gi];
                grant_tokens <= g_tokens[gi];
                op_granted[gk] = op_granted[gk] + 1;
                drain_expect[gl][drain_expect_tail[gl] % 64] = gi;
                drain_expect_tail[gl] = drain_expect_tail[gl] + 1;
                if (evict_seg[gl] == 3) begin
                    evict_seg[gl] = 0;
                    evict_head[gl] = evict_head[gl] + 1;
                end else
                    evict_seg[gl] = evict_seg[gl] + 1;
                evict_due[gl] = cycle + pick(1, pace ? 80 : 10);
            end
        end
    end

    // ------------------------------------------------------------------
    // Write staging: takes drains, answers them per lane in order
    // ------------------------------------------------------------------

    integer staged     [0:7][0:63];
    integer staged_due [0:7][0:63];
    integer staged_drop [0:7][0:63];
    integer staged_head [0:7];
    integer staged_tail [0:7];
    integer done_turn = 0;
    integer dl, dk, di;

    always @(posedge clk) begin
        drain_ready <= rst_n && chance(pace ? 40 : 80);
        drain_done_valid <= 1'b0;
        if (rst_n) begin
            if (drain_valid && drain_ready) begin
                dl = drain_lane;
                checks = checks + 1;
                if (staged_head[dl] != staged_tail[dl])
                    fail("second drain on a lane before the first was answered", dl, 0);
                if (drain_expect_head[dl] == drain_expect_tail[dl])
                    fail("drain without a grant on its lane", dl, 0);
                else begin
                    di = drain_expect[dl][drain_expect_head[dl] % 64];
                    drain_expect_head[dl] = drain_expect_head[dl] + 1;
                    dk = di / 4;
                    if (drain_address != slot_address(g_class[di], g_index[di]))
                        fail("drain address", dk, di % 4);
                    if (drain_lines != (g_len[di] + 63) / 64)
                        fail("drain lines", drain_lines, (g_len[di] + 63) / 64);
                    if (!g_ok[di] && !drain_drop)
                        fail("segment of a failed grant was not dropped", dk, di % 4);
                    if (g_ok[di] && drain_drop && expected_status(dk) == OK)
                        fail("segment of a good EVICT was dropped", dk, di % 4);
                    staged[dl][staged_tail[dl] % 64] = di;
                    staged_drop[dl][staged_tail[dl] % 64] = drain_drop;
                    staged_due[dl][staged_tail[dl] % 64] = cycle + pick(2, pace ? 90 : 15);
                    staged_tail[dl] = staged_tail[dl] + 1;
                end
            end

            dl = -1;
            for (di = 0; di < 8; di = di + 1)
                if (dl < 0 && staged_head[(done_turn + di) % 8] != staged_tail[(done_turn + di) % 8]
                    && cycle >= staged_due[(done_turn + di) % 8][staged_head[(done_turn + di) % 8] % 64])
                    dl = (done_turn + di) % 8;
            if (dl >= 0) begin
                done_turn = dl + 1;
                di = staged[dl][staged_head[dl] % 64];
                drain_done_valid <= 1'b1;
                drain_done_lane <= dl;
                drain_done_error <= !staged_drop[dl][staged_head[dl] % 64] && op_spoil[di / 4][di % 4];
                staged_head[dl] = staged_head[dl] + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Read return: takes fetches, answers them per lane in order
    // ------------------------------------------------------------------

    integer fetched_seg [0:7][0:63];
    integer fetched_due [0:7][0:63];
    integer fetched_head [0:7];
    integer fetched_tail [0:7];
    integer fetch_turn = 0;
    integer fl, fi, fk, fw;
    reg [255:0] entry_now;

    always @(posedge clk) begin
        fetch_ready <= rst_n && chance(pace ? 40 : 80) && !(hold_skips && fetch_skip);
        fetch_done_valid <= 1'b0;
        fetch_done_error <= 1'b0;
        if (rst_n) begin
            if (fetch_valid && fetch_ready) begin
                fl = fetch_lane;
                checks = checks + 1;
                if (fetched_head[fl] != fetched_tail[fl])
                    fail("second fetch on a lane before the first was answered", fl, 0);
                if (fetch_expect_head[fl] == fetch_expect_tail[fl])
                    fail("fetch without an OK answer on its lane", fl, 0);
                else begin
                    fi = fetch_expect[fl][fetch_expect_head[fl] % 64];
                    fetch_expect_head[fl] = fetch_expect_head[fl] + 1;
                    fk = fi / 4;
                    fw = fi % 4;
                    entry_now = op_entry[fk];
                    if (fetch_address != slot_address(entry_now[64 * fw + 2 +: 4], entry_now[64 * fw + 6 +: 20]))
                        fail("fetch address", fk, fw);
                    if (fetch_len != entry_now[64 * fw + 26 +: 11] || fetch_raw != entry_now[64 * fw + 1])
                        fail("fetch length or raw flag", fk, fw);
                    if (fetch_lines != (entry_now[64 * fw + 26 +: 11] + 63) / 64)
                        fail("fetch lines", fetch_lines, fw);
                    if (fetch_last_segment != (fetch_expect_head[fl] % 4 == 0))
                        fail("fetch last segment flag", fk, fw);
                    // after a failed read the FAULT's other segments are skipped and have no done
                    if (fetch_skip != (op_sread[fk] >= 0 && op_taken[fk] > op_sread[fk]))
                        fail("fetch skip flag", fk, op_taken[fk]);
                    op_taken[fk] = op_taken[fk] + 1;
                    if (fetch_skip) begin
                        if (op_state[fk] != 3)
                            fail("skipped fetch of a FAULT not finished for ordering", fk, op_state[fk]);
                        if (op_taken[fk] == 4) begin
                            slot_op[fl][op_slot[fk]] = -1;
                            slot_free_at[fl][op_slot[fk]] = cycle + pick(3, 8);
                        end
                    end else begin
                        fetched_seg[fl][fetched_tail[fl] % 64] = fi;
                        fetched_due[fl][fetched_tail[fl] % 64] = cycle + fetch_hold + pick(2, pace ? 90 : 12);
                        fetched_tail[fl] = fetched_tail[fl] + 1;
                    end
                end
            end

            fl = -1;
            for (fi = 0; fi < 8; fi = fi + 1)
                if (fl < 0 && fetched_head[(fetch_turn + fi) % 8] != fetched_tail[(fetch_turn + fi) % 8]
                    && cycle >= fetched_due[(fetch_turn + fi) % 8][fetched_head[(fetch_turn + fi) % 8] % 64])
                    fl = (fetch_turn + fi) % 8;
            if (fl >= 0) begin
                fetch_turn = fl + 1;
                fi = fetched_seg[fl][fetched_head[fl] % 64];
                fetched_head[fl] = fetched_head[fl] + 1;
                fk = fi / 4;
                fetch_done_valid <= 1'b1;
                fetch_done_lane <= fl;
                fetch_done_error <= op_fetched[fk] == op_sread[fk];
                op_fetched[fk] = op_fetched[fk] + 1;
                if (op_fetched[fk] == op_sread[fk] + 1)
                    retire(fk);
                else if (op_fetched[fk] == 4)
                    retire(fk);
                if (op_fetched[fk] == 4) begin
                    slot_op[fl][op_slot[fk]] = -1;
                    slot_free_at[fl][op_slot[fk]] = cycle + pick(3, 8);
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Allocator: returned slots
    // ------------------------------------------------------------------

    integer freed;

    always @(posedge clk) begin
        free_ready <= rst_n && chance(pace ? 50 : 85);
        if (rst_n && free_valid && free_ready) begin
            freed = free_class * MAX_INDEX + free_index;
            checks = checks + 1;
            if (free_index >= MAX_INDEX || slot_state[freed] != 1)
                fail("free of a slot that is not allocated", free_class, free_index);
            else
                slot_state[freed] = 2;
        end
    end

    // ------------------------------------------------------------------
    // Map memory behind the map read and write clients
    // ------------------------------------------------------------------

    integer read_tag  [0:15];
    integer read_due  [0:15];
    integer read_head = 0;
    integer read_tail = 0;
    integer write_tag = -1;
    integer write_due = 0;
    integer write_error = 0;
    integer clear_error = 5;   // the clear's write of this entry is answered with an error
    integer cleared   [0:31];
    integer clear_count = 0;
    integer mt, mk, mw;

    always @(posedge clk) begin
        mr_ready <= rst_n && chance(pace ? 50 : 90);
        mw_ready <= rst_n && chance(pace ? 50 : 90);
        mr_resp_valid <= 1'b0;
        mw_resp_valid <= 1'b0;
        if (rst_n) begin
            if (mr_valid && !ready)
                fail("map read before the clear is done", 0, 0);
            if (mr_valid && mr_ready) begin
                mt = mr_address - MAP_BASE;
                checks = checks + 1;
                if (mt < 0 || mt >= MAP_ENTRIES)
                    fail("map read outside the table", mt, 0);
                read_tag[read_tail % 16] = mt;
                read_due[read_tail % 16] = cycle + ((map_latency >= 0) ? map_latency : pick(3, pace ? 60 : 10));
                read_tail = read_tail + 1;
            end
            if (read_head != read_tail && cycle >= read_due[read_head % 16]) begin
                mt = read_tag[read_head % 16];
                read_head = read_head + 1;
                mk = (mt >= 0 && mt < 32) ? tag_oldest(mt) : -1;
                mr_resp_valid <= 1'b1;
                mr_resp_data <= memory[mt % 32];
                mr_resp_error <= mk >= 0 && op_rerr[mk] != 0;
                if (mk < 0)
                    fail("map read with no operation on its tag", mt, 0);
            end

            if (mw_valid && mw_ready) begin
                mt = mw_address - MAP_BASE;
                checks = checks + 1;
                if (write_tag >= 0)
                    fail("second map write before the first was answered", mt, write_tag);
                if (mt < 0 || mt >= MAP_ENTRIES)
                    fail("map write outside the table", mt, 0);
                else if (!ready) begin
                    if (mw_data != 256'd0)
                        fail("map clear wrote a non-empty entry", mt, 0);
                    cleared[mt] = cleared[mt] + 1;
                    clear_count = clear_count + 1;
                    memory[mt] = mw_data;
                    write_error = mt == clear_error;
                end else begin
                    mk = tag_oldest(mt);
                    write_error = mk >= 0 && op_werr[mk] != 0;
                    if (mk < 0)
                        fail("map write with no operation on its tag", mt, 0);
                    else if (op_kind[mk] == DISCARD) begin
                        if (mw_data != 256'd0)
                            fail("DISCARD wrote a non-empty entry", mt, mk);
                    end else if (op_kind[mk] == EVICT) begin
                        for (mw = 0; mw < 4; mw = mw + 1)
                            if (mw_data[64 * mw +: 64] != {16'd0, grant_word(4 * mk + mw)})
                                fail("EVICT wrote a wrong map entry word", mk, mw);
                    end else
                        fail("map write for a FAULT", mt, mk);
                    if (!write_error)
                        memory[mt] = mw_data;
                end
                write_tag = mt;
                write_due = cycle + ((map_latency >= 0) ? map_latency : pick(2, pace ? 60 : 10));
            end
            if (write_tag >= 0 && cycle >= write_due) begin
                mw_resp_valid <= 1'b1;
                mw_resp_error <= write_error;
                write_tag = -1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------

    task automatic wait_done;
        input integer limit;
        integer start, n;
        begin
            start = cycle;
            while (!all_done(0) && cycle - start < limit)
                @(posedge clk);
            if (!all_done(0)) begin
                fail("operations still open at the end of a phase", op_count, 0);
                for (n = 0; n < op_count; n = n + 1)
                    if (op_state[n] != 3 && errors < 25)
                        $display("       open: operation %0d kind %0d tag %0d lane %0d state %0d",
                                 n, op_kind[n], op_tag[n], op_lane[n], op_state[n]);
            end
            repeat (20) @(posedge clk);
            if (!idle)
                fail("tracker not idle after a phase", 0, 0);
        end
    endtask

    // the models forget every operation, as a core reset does to the engine
    task automatic forget_all;
        integer n, m;
        begin
            for (n = 0; n < op_count; n = n + 1) begin
                op_state[n] = 3;
                op_taken[n] = 4;
            end
            for (n = 0; n < 8; n = n + 1) begin
                script_pos[n] = script_len[n];
                evict_head[n] = evict_tail[n];
                evict_seg[n] = 0;
                drain_expect_head[n] = drain_expect_tail[n];
                staged_head[n] = staged_tail[n];
                fetch_expect_head[n] = fetch_expect_tail[n];
                fetched_head[n] = fetched_tail[n];
                for (m = 0; m < 4; m = m + 1) begin
                    slot_op[n][m] = -1;
                    abort_due[n][m] = 0;
                end
            end
            for (n = 0; n < 32; n = n + 1) begin
                tag_head[n] = tag_tail[n];
                expected_map[n] = 256'd0;
            end
            read_head = read_tail;
            write_tag = -1;
            counted_evict = 0;
            counted_fault = 0;
            counted_discard = 0;
            counted_failure = 0;
        end
    endtask

    task automatic check_counts;
        integer c, n, owed_missing, spare;
        begin
            if (counted_evict != expect_evict || counted_fault != expect_fault
                || counted_discard != expect_discard || counted_failure != expect_failure) begin
                fail("EVICT and FAULT counts", counted_evict * 1000 + counted_fault, expect_evict * 1000 + expect_fault);
                fail("DISCARD and failure counts", counted_discard * 1000 + counted_failure,
                     expect_discard * 1000 + expect_failure);
            end
            owed_missing = 0;
            spare = 0;
            for (c = 0; c < 16; c = c + 1)
                for (n = 0; n < MAX_INDEX; n = n + 1) begin
                    if (slot_owed[c * MAX_INDEX + n] > 1)
                        fail("slot owed back twice", c, n);
                    if (slot_owed[c * MAX_INDEX + n] == 1 && slot_state[c * MAX_INDEX + n] != 2)
                        owed_missing = owed_missing + 1;
                    if (slot_owed[c * MAX_INDEX + n] == 0 && slot_state[c * MAX_INDEX + n] == 2)
                        spare = spare + 1;
                end
            if (owed_missing != 0)
                fail("slots owed back but not freed", owed_missing, 0);
            if (spare != 0)
                fail("slots freed that were still in use", spare, 0);
            checks = checks + 1;
        end
    endtask

    // random operations; each tag stays on lane tag % 8
    task automatic random_phase;
        input integer count;
        input integer faults_percent;
        integer n, lane, tag, kind, inject, at;
        begin
            at = cycle;
            for (n = 0; n < count; n = n + 1) begin
                lane = pick(0, 7);
                tag = chance(4) ? 24 + lane : lane + 8 * pick(0, 2);
                kind = pick(1, 3);
                inject = chance(faults_percent) ? pick(1, 5) : 0;
                at = at + pick(0, 6);
                if (tag >= MAP_ENTRIES)
                    add(lane, kind, tag, pick(0, 63), at, 0, 0, 0, 0, 0);
                else if (kind == EVICT)
                    add(lane, kind, tag, pick(0, 63), at, inject == 1, (inject == 2) ? (1 << pick(0, 3)) : 0,
                        (inject == 3) ? (1 << pick(0, 3)) : 0, inject == 4, inject == 5);
                else begin
                    add(lane, kind, tag, pick(0, 63), at, 0, 0, 0, inject == 4,
                        kind == DISCARD && inject == 5);
                    if (kind == FAULT && inject == 5)
                        op_sread[op_count - 1] = pick(0, 3);
                end
            end
        end
    endtask

    integer i, j, t0;
    integer directed_only = 0;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        cmd_valid = 8'd0;
        grant_valid = 1'b0;
        drain_done_valid = 1'b0;
        fetch_done_valid = 1'b0;
        mr_resp_valid = 1'b0;
        mw_resp_valid = 1'b0;
        enable = 1'b0;
        map_entries = MAP_ENTRIES;
        for (i = 0; i < 16; i = i + 1) begin
            slot_base[34 * i +: 34] = 34'h100000 * (i + 1) + 34'h40 * i;
            next_index[i] = 0;
        end
        for (i = 0; i < 16 * MAX_INDEX; i = i + 1) begin
            slot_state[i] = 0;
            slot_owed[i] = 0;
        end
        for (i = 0; i < 32; i = i + 1) begin
            memory[i] = {4{64'h5A3C_0F0F_A5C3_0F0F}};
            expected_map[i] = 256'd0;
            tag_head[i] = 0;
            tag_tail[i] = 0;
            cleared[i] = 0;
        end
        for (i = 0; i < 8; i = i + 1) begin
            script_len[i] = 0;
            script_pos[i] = 0;
            last_header[i] = -10;
            evict_head[i] = 0;
            evict_tail[i] = 0;
            evict_seg[i] = 0;
            drain_expect_head[i] = 0;
            drain_expect_tail[i] = 0;
            staged_head[i] = 0;
            staged_tail[i] = 0;
            fetch_expect_head[i] = 0;
            fetch_expect_tail[i] = 0;
            fetched_head[i] = 0;
            fetched_tail[i] = 0;
            for (j = 0; j < 4; j = j + 1) begin
                slot_op[i][j] = -1;
                slot_free_at[i][j] = 0;
                abort_due[i][j] = 0;
            end
        end

        // reset, then the map clear at the first ENABLE
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (10) @(posedge clk);
        if (ready || lane_enable || clearing || !idle)
            fail("ready, clearing or lane_enable before ENABLE", ready, lane_enable);
        enable = 1'b1;
        t0 = cycle;
        while (!ready && cycle - t0 < 5000) begin
            @(posedge clk);
            if (lane_enable)
                fail("lane_enable before the clear is done", 0, 0);
        end
        if (!ready)
            fail("map clear did not finish", clear_count, 0);
        for (i = 0; i < 32; i = i + 1)
            if (cleared[i] != (i < MAP_ENTRIES))
                fail("map clear wrote an entry a wrong number of times", i, cleared[i]);
        @(posedge clk);
        @(posedge clk);
        if (!lane_enable)
            fail("lane_enable did not rise after the clear", 0, 0);
        $display("map clear: %0d entries written", clear_count);

        // the life of one page, then a refault and same-tag chains
        plain(0, FAULT, 0);
        plain(0, EVICT, 0);
        plain(0, FAULT, 0);
        plain(0, FAULT, 0);
        plain(0, DISCARD, 0);
        plain(0, FAULT, 0);
        plain(0, DISCARD, 0);
        plain(1, EVICT, 1);
        plain(1, FAULT, 1);
        plain(1, EVICT, 1);
        plain(1, FAULT, 1);
        plain(2, EVICT, 2);
        plain(2, EVICT, 2);
        plain(2, FAULT, 2);
        plain(2, DISCARD, 2);
        plain(2, FAULT, 2);
        plain(3, EVICT, 3);
        plain(3, DISCARD, 3);
        plain(3, EVICT, 3);
        wait_done(20000);
        $display("ordering: %0d operations, cycle %0d", op_count, cycle);

        // every failure, each followed by a FAULT that must see the entry as it was
        plain(4, EVICT, 4);
        wait_done(20000);
        add(4, EVICT, 4, 0, 0, 0, 4'b0100, 0, 0, 0);  plain(4, FAULT, 4);
        add(4, EVICT, 4, 0, 0, 0, 0, 4'b0001, 0, 0);  plain(4, FAULT, 4);
        add(4, EVICT, 4, 0, 0, 1, 0, 0, 0, 0);        plain(4, FAULT, 4);
        add(4, EVICT, 4, 0, 0, 0, 0, 0, 1, 0);        plain(4, FAULT, 4);
        add(4, FAULT, 4, 9, 0, 0, 0, 0, 1, 0);        plain(4, FAULT, 4);
        add(4, DISCARD, 4, 0, 0, 0, 0, 0, 1, 0);      plain(4, FAULT, 4);
        add(4, DISCARD, 4, 0, 0, 0, 0, 0, 0, 1);      plain(4, FAULT, 4);
        add(4, EVICT, 4, 0, 0, 0, 0, 0, 0, 1);        plain(4, FAULT, 4);
        plain(4, DISCARD, 4);
        plain(4, DISCARD, 4);
        plain(5, EVICT, 29);
        plain(5, FAULT, 29);
        plain(5, DISCARD, 29);
        plain(5, EVICT, MAP_ENTRIES);
        plain(6, FAULT, 30);
        wait_done(40000);
        $display("failures: %0d operations, cycle %0d", op_count, cycle);

        // B1: a second DISCARD finds nothing, and a DISCARD waits for the FAULT's held reads
        plain(2, EVICT, 10);
        wait_done(20000);
        plain(2, DISCARD, 10);
        plain(2, DISCARD, 10);
        plain(2, EVICT, 10);
        wait_done(20000);
        fetch_hold = 150;
        plain(2, FAULT, 10);
        plain(2, DISCARD, 10);
        wait_done(20000);

        // B3: FAULT and DISCARD back to back with the reads held; B2: waking behind failures
        plain(2, EVICT, 18);
        wait_done(20000);
        t0 = cycle + 10;
        add(2, FAULT, 18, 60, t0, 0, 0, 0, 0, 0);
        add(2, DISCARD, 18, 0, t0, 0, 0, 0, 0, 0);
        wait_done(20000);
        fetch_hold = 0;
        plain(3, FAULT, 11);
        plain(3, EVICT, 11);
        add(3, EVICT, 11, 0, 0, 0, 4'b0001, 0, 0, 0);
        plain(3, FAULT, 11);
        add(3, EVICT, 11, 0, 0, 0, 0, 4'b1000, 0, 0);
        plain(3, FAULT, 11);
        plain(3, EVICT, 11);
        plain(3, FAULT, 11);
        wait_done(20000);
        $display("bench cases B1 to B3: %0d operations, cycle %0d", op_count, cycle);

        // B8: a DISCARD that finds nothing, then an EVICT of its tag, over header gaps and map latencies
        for (i = 0; i < 4; i = i + 1) begin
            map_latency = 1 + 3 * i;
            for (j = 2; j <= 20; j = j + 1) begin
                t0 = cycle + 5;
                add(6, DISCARD, 14, 0, t0, 0, 0, 0, 0, 0);
                add(6, EVICT, 14, 0, t0 + j, 0, 0, 0, 0, 0);
                add(6, DISCARD, 14, 0, t0 + j + 1, 0, 0, 0, 0, 0);
                wait_done(20000);
            end
        end
        map_latency = -1;
        $display("bench case B8: %0d operations, cycle %0d", op_count, cycle);

        // a FAULT whose segment read fails finishes for ordering at that done: the DISCARD behind
        // it completes while the FAULT's skipped fetches are still refused. A FAULT of lane 5 then
        // starts between two skipped fetches of lane 4, which must stay skipped.
        plain(5, EVICT, 13);
        for (i = 0; i < 4; i = i + 1) begin
            plain(4, EVICT, 12);
            wait_done(20000);
            hold_skips = 1;
            plain(4, FAULT, 12);
            op_sread[op_count - 1] = i;
            plain(4, DISCARD, 12);
            t0 = cycle;
            while (op_state[op_count - 1] != 3 && cycle - t0 < 20000)
                @(posedge clk);
            if (op_state[op_count - 1] != 3)
                fail("DISCARD behind a failed FAULT read did not complete", i, op_state[op_count - 1]);
            plain(5, FAULT, 13);
            repeat (100) @(posedge clk);
            hold_skips = 0;
            wait_done(20000);
        end
        $display("failed segment read: %0d operations, cycle %0d", op_count, cycle);

        // two lanes, one tag, one cycle: lane 1 goes first
        plain(7, EVICT, 7);
        wait_done(20000);
        t0 = cycle + 40;
        add(3, DISCARD, 7, 0, t0, 0, 0, 0, 0, 0);
        add(1, DISCARD, 7, 0, t0, 0, 0, 0, 0, 0);
        add(5, FAULT, 7, 33, t0, 0, 0, 0, 0, 0);
        wait_done(20000);
        $display("same cycle: %0d operations, cycle %0d", op_count, cycle);

        // random traffic, quick and then slow models, unless only the directed phases are asked for
        if ($test$plusargs("directed"))
            directed_only = 1;
        if (!directed_only) begin
            random_phase(300, 0);
            wait_done(200000);
            $display("random, no faults: %0d operations", op_count);
            random_phase(300, 25);
            wait_done(200000);
            $display("random, with faults: %0d operations", op_count);
            pace = 1;
            random_phase(200, 20);
            wait_done(400000);
            $display("random, slow models: %0d operations", op_count);
        end

        check_counts();

        // a core reset in mid-traffic: everything in flight is lost, and the map is cleared again
        if (!directed_only) begin
            plain(0, EVICT, 16);
            wait_done(20000);
            for (i = 0; i < 8; i = i + 1)
                plain(i, (i % 2) ? FAULT : EVICT, i);
            repeat (60) @(posedge clk);
            rst_n = 1'b0;
            enable = 1'b0;
            forget_all();
            repeat (10) @(posedge clk);
            rst_n = 1'b1;
            repeat (10) @(posedge clk);
            if (ready || lane_enable || !idle || counted_evict != 0)
                fail("state left over from before the reset", ready, lane_enable);
            clear_count = 0;
            clear_error = -1;
            for (i = 0; i < 32; i = i + 1)
                cleared[i] = 0;
            enable = 1'b1;
            t0 = cycle;
            while (!ready && cycle - t0 < 5000)
                @(posedge clk);
            for (i = 0; i < 32; i = i + 1)
                if (cleared[i] != (i < MAP_ENTRIES))
                    fail("map clear after reset wrote an entry a wrong number of times", i, cleared[i]);
            plain(0, FAULT, 16);
            plain(0, DISCARD, 16);
            plain(0, EVICT, 16);
            plain(0, FAULT, 16);
            wait_done(20000);
            $display("core reset: map cleared again, %0d operations", op_count);
        end
        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("TRACKER TB PASS");
        else
            $display("TRACKER TB FAIL");
        $finish;
    end

    // watchdog
    initial begin
        #3000000;
        $display("TRACKER TB FAIL watchdog");
        $finish;
    end

endmodule
