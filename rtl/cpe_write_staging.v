// Write staging buffer.
// Each lane owns a ring of 128 words in the macro pair, filled in order by its
// compressed words. Bank 0 holds words 0 and 1 of a row and bank 1 words 2 and
// 3, and each bank takes its own address, so a lane's two 128-bit buffers
// write word pairs to their banks as they fill, and any four consecutive words
// can be read in one cycle. A single drain engine reads the lines of granted
// segments back as two-beat bursts, aligned to the segment's first word and
// zero-filled past its end. While words flow, a lane gets a credit back only
// if its buffers can hold every word it may then send, so a busy bank never
// loses a word; once the buffer has been quiet for a while the lanes get all
// their credits back.
module cpe_write_staging (
    input  wire         clk,
    input  wire         rst_n,

    // compressed words of the lanes
    input  wire [7:0]   cz_valid,
    input  wire [511:0] cz_data,
    input  wire [7:0]   cz_last,
    input  wire [7:0]   cz_restart,
    output wire [7:0]   cz_credit,

    // drains from the tracker
    input  wire         drain_valid,
    output wire         drain_ready,
    input  wire [2:0]   drain_lane,
    input  wire [33:0]  drain_address,
    input  wire [4:0]   drain_lines,
    input  wire         drain_drop,
    output reg          drain_done_valid,
    output reg  [2:0]   drain_done_lane,
    output reg          drain_done_error,

    // segment writes through the AXI manager
    output wire         sw_valid,
    input  wire         sw_ready,
    output wire [2:0]   sw_lane,
    output wire [33:0]  sw_address,
    output wire         wbeat_valid,
    input  wire         wbeat_ready,
    input  wire         wbeat_empty,
    output wire [255:0] wbeat_data,
    output wire         wbeat_last,
    input  wire         swb_valid,
    input  wire [2:0]   swb_lane,
    input  wire         swb_error,

    output wire         clock_request,
    output wire         idle
);

    localparam [7:0] LANE_CREDITS = 8'd128;

    localparam [2:0] DRAIN_IDLE  = 3'd0;
    localparam [2:0] DRAIN_LINES = 3'd1;
    localparam [2:0] DRAIN_DROP  = 3'd2;
    localparam [2:0] DRAIN_WAIT  = 3'd3;
    localparam [2:0] DRAIN_DONE  = 3'd4;

    // Lane state. Positions count words modulo 256 over a ring of 128.
    reg [7:0]   write_pos      [0:7];
    reg [7:0]   commit_pos     [0:7];
    reg [7:0]   segment_start  [0:7];
    reg [7:0]   line_pos       [0:7];
    reg [7:0]   read_pos       [0:7];
    reg [7:0]   flush;
    reg [255:0] pair_buffer    [0:7];
    reg [7:0]   dead_valid;
    reg [7:0]   dead_start     [0:7];
    reg [7:0]   dead_end       [0:7];
    reg [47:0]  end_queue      [0:7];
    reg [4:0]   end_head       [0:7];
    reg [4:0]   end_tail       [0:7];
    reg [7:0]   owed           [0:7];
    reg [7:0]   balance        [0:7];
    reg [2:0]   drain_state    [0:7];
    reg [33:0]  segment_address [0:7];
    reg [3:0]   line_index     [0:7];
    reg [4:0]   lines_left     [0:7];
    reg [4:0]   responses_open [0:7];
    reg [7:0]   segment_error;

    function [2:0] queue_entry(input [47:0] entries, input [3:0] index);
        case (index)
            4'd0:  queue_entry = entries[2:0];
            4'd1:  queue_entry = entries[5:3];
            4'd2:  queue_entry = entries[8:6];
            4'd3:  queue_entry = entries[11:9];
            4'd4:  queue_entry = entries[14:12];
            4'd5:  queue_entry = entries[17:15];
            4'd6:  queue_entry = entries[20:18];
            4'd7:  queue_entry = entries[23:21];
            4'd8:  queue_entry = entries[26:24];
            4'd9:  queue_entry = entries[29:27];
            4'd10: queue_entry = entries[32:30];
            4'd11: queue_entry = entries[35:33];
            4'd12: queue_entry = entries[38:36];
            4'd13: queue_entry = entries[41:39];
            4'd14: queue_entry = entries[44:42];
            default: queue_entry = entries[47:45];
        endcase
    endfunction

    // Per-lane views
    wire      quiet;
    reg [7:0] pending        [0:7];
    reg [7:0] commit_request;
    reg [7:0] urgent;
    reg [7:0] danger;
    reg [7:0] critical;
    reg [7:0] commit_end     [0:7];
    reg [7:0] commit_full;
    reg [2:0] tail_words     [0:7];
    reg [7:0] tail_known;
    reg [7:0] line_ready;
    reg [7:0] at_gap;
    reg [7:0] gap_wanted;
    wire      gap_go;
    reg [2:0] gap_lane;
    wire      gap_skip;
    reg [8:0] credit_need    [0:7];
    reg [7:0] credit_out;

    always @* begin : lane_views
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            pending[l] = write_pos[l] - commit_pos[l];
            commit_full[l] = pending[l] >= (8'd2 - {7'd0, commit_pos[l][0]});
            // A lone word is written ahead of its partner only while the
            // partner's slot holds no live word: the pair is written whole.
            commit_request[l] = commit_full[l] ||
                                (flush[l] && (pending[l] != 8'd0) &&
                                 !((write_pos[l][6:0] == read_pos[l][6:0]) && (write_pos[l][7] != read_pos[l][7])));
            commit_end[l] = {commit_pos[l][7:1], 1'b0} + 8'd2;

            tail_known[l] = end_head[l] != end_tail[l];
            tail_words[l] = queue_entry(end_queue[l], end_head[l][3:0]);

            at_gap[l] = dead_valid[l] && (read_pos[l] == dead_start[l]);
            gap_wanted[l] = (line_pos[l] == read_pos[l]) &&
                            (at_gap[l] || ((drain_state[l] == DRAIN_DROP) && tail_known[l]));

            line_ready[l] = (drain_state[l] == DRAIN_LINES) && (lines_left[l] != 5'd0) &&
                            !(dead_valid[l] && (line_pos[l] == dead_start[l])) &&
                            ((lines_left[l] == 5'd1) ?
                                (tail_known[l] && ((commit_pos[l] - line_pos[l]) > {5'd0, tail_words[l]})) :
                                ((commit_pos[l] - line_pos[l]) >= (8'd8 + {7'd0, line_pos[l][0]})));


            credit_need[l] = {1'b0, pending[l]} + {1'b0, balance[l]} + 9'd1;

            // A lane that holds more credits than its buffers have room for
            // gets its commits ahead of reads, and first among those a lane
            // down to its last free slot. This only happens until the credits
            // a lane holds after reset or a quiet spell are used up.
            danger[l]   = credit_need[l] > (9'd5 - {8'd0, commit_pos[l][0]});
            urgent[l]   = commit_full[l] && danger[l];
            critical[l] = urgent[l] && (pending[l] >= (8'd3 - {7'd0, commit_pos[l][0]}));
            credit_out[l] = (owed[l] != 8'd0) &&
                            (quiet ? (balance[l] != LANE_CREDITS) :
                                     (credit_need[l] <= (9'd4 - {8'd0, commit_pos[l][0]})));
        end
    end

    assign cz_credit = credit_out;

    // Commit arbitration per bank. Urgent commits go ahead of drain reads and
    // of other commits; otherwise reads go first.
    wire [7:0] bank_0_request;
    wire [7:0] bank_1_request;
    wire [7:0] bank_0_candidates;
    wire [7:0] bank_1_candidates;
    wire [7:0] bank_0_pick;
    wire [7:0] bank_1_pick;
    wire       bank_0_urgent;
    wire       bank_1_urgent;
    reg  [7:0] commit_bank;

    always @* begin : commit_banks
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            commit_bank[l] = commit_pos[l][1];
        end
    end

    assign bank_0_request = commit_request & ~commit_bank;
    assign bank_1_request = commit_request & commit_bank;
    assign bank_0_urgent  = |(bank_0_request & urgent);
    assign bank_1_urgent  = |(bank_1_request & urgent);
    assign bank_0_candidates = (|(bank_0_request & critical)) ? (bank_0_request & critical) :
                               bank_0_urgent ? (bank_0_request & urgent) : bank_0_request;
    assign bank_1_candidates = (|(bank_1_request & critical)) ? (bank_1_request & critical) :
                               bank_1_urgent ? (bank_1_request & urgent) : bank_1_request;

    wire bank_0_write;
    wire bank_1_write;

    cpe_round_robin #(
        .WIDTH (8)
    ) u_bank_0_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (bank_0_candidates),
        .advance (bank_0_write),
        .grant   (bank_0_pick)
    );

    cpe_round_robin #(
        .WIDTH (8)
    ) u_bank_1_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (bank_1_candidates),
        .advance (bank_1_write),
        .grant   (bank_1_pick)
    );

    // Drain engine: queue of granted lines
    reg [2:0] queue_lane  [0:1];
    reg [7:0] queue_pos   [0:1];
    reg [3:0] queue_words [0:1];
    reg [1:0] queue_count;
    reg       queue_head;
    reg       queue_beat;

    // Word held over between beats of an odd-aligned segment
    reg        hold_valid;
    reg [2:0]  hold_lane;
    reg [7:0]  hold_pos;
    reg [63:0] hold_data;

    // Stage A: the read is in the macros' output registers
    reg       a_valid;
    reg       a_prefetch;
    reg       a_odd;
    reg       a_first_bank;
    reg [2:0] a_words;
    reg       a_last;

    // Operation at the head of the queue
    wire [2:0] head_lane;
    wire [7:0] head_line_pos;
    wire [3:0] head_line_words;
    wire [7:0] beat_pos;
    wire [2:0] beat_words;
    wire       beat_odd;
    wire       hold_match;
    wire       op_valid;
    wire       op_prefetch;
    wire       op_read;
    wire       op_second;
    wire       op_first_bank;
    wire [7:0] first_pos;
    wire [7:0] second_pos;
    wire       uses_bank_0;
    wire       uses_bank_1;

    assign head_lane       = queue_lane[queue_head];
    assign head_line_pos   = queue_pos[queue_head];
    assign head_line_words = queue_words[queue_head];
    assign beat_pos        = head_line_pos + {5'd0, queue_beat, 2'd0};
    assign beat_words      = queue_beat ?
                             ((head_line_words > 4'd4) ? (head_line_words[2:0] - 3'd4) : 3'd0) :
                             ((head_line_words > 4'd4) ? 3'd4 : head_line_words[2:0]);
    assign beat_odd        = beat_pos[0];
    assign hold_match      = hold_valid && (hold_lane == head_lane) && (hold_pos == beat_pos);
    assign op_valid        = queue_count != 2'd0;
    assign op_prefetch     = beat_odd && (beat_words != 3'd0) && !hold_match;
    assign op_read         = op_prefetch || (beat_odd ? (beat_words >= 3'd2) : (beat_words != 3'd0));
    assign op_second       = !op_prefetch && (beat_odd ? (beat_words == 3'd4) : (beat_words > 3'd2));

    // An even beat starts in the bank of its first word; an odd one takes its
    // held word and then reads the next two word pairs, starting in the other
    // bank. A prefetch reads the pair that holds the beat's first word.
    assign op_first_bank = (beat_odd && !op_prefetch) ? !beat_pos[1] : beat_pos[1];
    assign first_pos     = (beat_odd && !op_prefetch) ? (beat_pos + 8'd1) : beat_pos;
    assign second_pos    = first_pos + 8'd2;
    assign uses_bank_0   = op_valid && op_read && ((op_first_bank == 1'b0) || op_second);
    assign uses_bank_1   = op_valid && op_read && ((op_first_bank == 1'b1) || op_second);

    // Issue. With stage A free or known to move, reads win their banks;
    // otherwise a read goes only if the data register empties this cycle
    // and no commit wants its banks.
    wire a_move;
    wire a_free_early;
    wire read_early;
    wire read_late;
    wire issue;
    wire beat_issue;

    assign a_move       = a_valid && (a_prefetch || wbeat_ready);
    assign a_free_early = !a_valid || a_prefetch || wbeat_empty;
    assign read_early   = op_valid && a_free_early &&
                          !(uses_bank_0 && bank_0_urgent) && !(uses_bank_1 && bank_1_urgent);
    assign read_late    = op_valid && !a_free_early && a_move &&
                          !(uses_bank_0 && (|bank_0_request)) && !(uses_bank_1 && (|bank_1_request));
    assign issue        = read_early || read_late;
    assign beat_issue   = issue && !op_prefetch;
    assign bank_0_write = (|bank_0_request) && !(read_early && uses_bank_0);
    assign bank_1_write = (|bank_1_request) && !(read_early && uses_bank_1);

    // Commit data and addresses
    reg [2:0]   bank_0_lane;
    reg [2:0]   bank_1_lane;
    reg [127:0] bank_0_write_data;
    reg [127:0] bank_1_write_data;
    reg [4:0]   bank_0_write_row;
    reg [4:0]   bank_1_write_row;

    always @* begin : commit_data
        integer l;

        bank_0_lane = 3'd0;
        bank_1_lane = 3'd0;
        for (l = 0; l < 8; l = l + 1) begin
            if (bank_0_pick[l]) begin
                bank_0_lane = l[2:0];
            end
            if (bank_1_pick[l]) begin
                bank_1_lane = l[2:0];
            end
        end
        bank_0_write_data = pair_buffer[bank_0_lane][127:0];
        bank_1_write_data = pair_buffer[bank_1_lane][255:128];
        bank_0_write_row  = commit_pos[bank_0_lane][6:2];
        bank_1_write_row  = commit_pos[bank_1_lane][6:2];
    end

    wire [7:0]   bank_0_address;
    wire [7:0]   bank_1_address;
    wire [7:0]   bank_0_read_pos;
    wire [7:0]   bank_1_read_pos;
    wire [127:0] bank_0_read_data;
    wire [127:0] bank_1_read_data;

    assign bank_0_read_pos = (op_first_bank == 1'b0) ? first_pos : second_pos;
    assign bank_1_read_pos = (op_first_bank == 1'b1) ? first_pos : second_pos;
    assign bank_0_address  = bank_0_write ? {bank_0_lane, bank_0_write_row} : {head_lane, bank_0_read_pos[6:2]};
    assign bank_1_address  = bank_1_write ? {bank_1_lane, bank_1_write_row} : {head_lane, bank_1_read_pos[6:2]};

    cpe_ram_256x128 u_bank_0 (
        .clk          (clk),
        .enable       (bank_0_write || (issue && uses_bank_0)),
        .write_enable (bank_0_write),
        .address      (bank_0_address),
        .write_data   (bank_0_write_data),
        .read_data    (bank_0_read_data)
    );

    cpe_ram_256x128 u_bank_1 (
        .clk          (clk),
        .enable       (bank_1_write || (issue && uses_bank_1)),
        .write_enable (bank_1_write),
        .address      (bank_1_address),
        .write_data   (bank_1_write_data),
        .read_data    (bank_1_read_data)
    );

    // Beat assembly from stage A
    wire [127:0] first_data;
    wire [127:0] second_data;
    wire [255:0] beat_raw;
    reg  [255:0] beat_masked;

    assign first_data  = a_first_bank ? bank_1_read_data : bank_0_read_data;
    assign second_data = a_first_bank ? bank_0_read_data : bank_1_read_data;
    assign beat_raw    = a_odd ? {second_data[63:0], first_data, hold_data} : {second_data, first_data};

    always @* begin : beat_mask
        integer k;

        for (k = 0; k < 4; k = k + 1) begin
            beat_masked[64 * k +: 64] = (k < a_words) ? beat_raw[64 * k +: 64] : 64'd0;
        end
    end

    assign wbeat_valid = a_valid && !a_prefetch;
    assign wbeat_data  = beat_masked;
    assign wbeat_last  = a_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
        end else if (issue) begin
            a_valid <= 1'b1;
        end else if (a_move) begin
            a_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            a_prefetch   <= op_prefetch;
            a_odd        <= beat_odd;
            a_first_bank <= op_first_bank;
            a_words      <= beat_words;
            a_last       <= queue_beat;
        end
    end

    always @(posedge clk) begin
        if (a_valid && a_prefetch) begin
            hold_data <= first_data[127:64];
        end else if (a_move && a_odd && (a_words == 3'd4)) begin
            hold_data <= second_data[127:64];
        end
    end

    // The held word's tag follows the issued reads, one cycle ahead of the data
    always @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else if (issue && op_prefetch) begin
            hold_valid <= 1'b1;
            hold_lane  <= head_lane;
            hold_pos   <= beat_pos;
        end else if (beat_issue && beat_odd) begin
            hold_valid <= op_second && ((commit_pos[head_lane] - beat_pos) > 8'd4);
            hold_lane  <= head_lane;
            hold_pos   <= beat_pos + 8'd4;
        end else if (gap_go && (gap_lane == hold_lane)) begin
            hold_valid <= 1'b0;
        end
    end

    // Line choice among lanes with a ready line
    wire [7:0] line_pick;
    wire       line_request;
    wire       line_grant;
    reg  [2:0] line_lane;

    assign line_request = (|line_ready) && (queue_count != 2'd2);
    assign line_grant   = line_request && sw_ready;

    cpe_round_robin #(
        .WIDTH (8)
    ) u_line_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (line_ready & {8{queue_count != 2'd2}}),
        .advance (line_grant),
        .grant   (line_pick)
    );

    always @* begin : line_lane_pick
        integer l;

        line_lane = 3'd0;
        for (l = 0; l < 8; l = l + 1) begin
            if (line_pick[l]) begin
                line_lane = l[2:0];
            end
        end
    end

    wire       line_last;
    wire [3:0] line_words;

    assign line_last  = lines_left[line_lane] == 5'd1;
    assign line_words = line_last ? ({1'b0, tail_words[line_lane]} + 4'd1) : 4'd8;
    assign sw_valid   = line_request;
    assign sw_lane    = line_lane;
    assign sw_address = segment_address[line_lane] + {30'd0, line_index[line_lane]};

    // Queue of granted lines
    wire line_popped;

    assign line_popped = beat_issue && queue_beat;

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
            queue_head  <= 1'b0;
            queue_beat  <= 1'b0;
        end else begin
            queue_count <= queue_count + {1'b0, line_grant} - {1'b0, line_popped};
            if (line_popped) begin
                queue_head <= !queue_head;
            end
            if (beat_issue) begin
                queue_beat <= !queue_beat;
            end
        end
    end

    wire queue_tail;

    assign queue_tail = queue_head ^ (queue_count != 2'd0);

    always @(posedge clk) begin
        if (line_grant) begin
            queue_lane[queue_tail]  <= line_lane;
            queue_pos[queue_tail]   <= line_pos[line_lane];
            queue_words[queue_tail] <= line_words;
        end
    end

    // Drain requests
    assign drain_ready = drain_state[drain_lane] == DRAIN_IDLE;

    // Done reports, lowest lane first
    reg [7:0] done_ready;
    reg       done_any;
    reg [2:0] done_lane;

    always @* begin : done_pick
        integer l;

        done_any  = 1'b0;
        done_lane = 3'd0;
        for (l = 7; l >= 0; l = l - 1) begin
            done_ready[l] = drain_state[l] == DRAIN_DONE;
            if (done_ready[l]) begin
                done_any  = 1'b1;
                done_lane = l[2:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_done_valid <= 1'b0;
        end else begin
            drain_done_valid <= done_any;
        end
    end

    always @(posedge clk) begin
        drain_done_lane  <= done_lane;
        drain_done_error <= segment_error[done_lane];
    end

    // Lane updates
    reg [7:0] covered     [0:7];
    reg [7:0] commit_base [0:7];
    reg [7:0] commit_next [0:7];
    reg [7:0] freed       [0:7];
    reg [7:0] restart_cancel;
    reg [7:0] overflow;
    reg [7:0] committed;

    always @* begin : lane_next
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            committed[l] = (bank_0_write && bank_0_pick[l]) || (bank_1_write && bank_1_pick[l]);
            covered[l] = commit_full[l] ? commit_end[l] : write_pos[l];
            restart_cancel[l] = cz_restart[l] &&
                              ((write_pos[l] - commit_pos[l]) <= (write_pos[l] - segment_start[l]));
            if (restart_cancel[l]) begin
                commit_base[l] = write_pos[l];
            end else if (committed[l]) begin
                commit_base[l] = covered[l];
            end else begin
                commit_base[l] = commit_pos[l];
            end
        end
    end

    // Gap engine: one lane a cycle passes a skipped restart gap or drops a
    // segment, taking its read and line positions past the words.
    wire [7:0] gap_pick;
    wire [7:0] gap_words;
    wire [7:0] gap_end;
    wire       gap_ready;
    wire       gap_commit;
    wire [7:0] gap_commit_base;

    cpe_round_robin #(
        .WIDTH (8)
    ) u_gap_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (gap_wanted),
        .advance (|gap_wanted),
        .grant   (gap_pick)
    );

    always @* begin : gap_lane_pick
        integer l;

        gap_lane = 3'd0;
        for (l = 0; l < 8; l = l + 1) begin
            if (gap_pick[l]) begin
                gap_lane = l[2:0];
            end
        end
    end

    // A skip waits until the gap's pairs are written, since the segment
    // after it may share its last pair; dropped words need no commit, so the
    // commit point moves past any still in the buffers.
    assign gap_skip        = at_gap[gap_lane];
    assign gap_words       = gap_skip ? (dead_end[gap_lane] - dead_start[gap_lane]) :
                             ({lines_left[gap_lane] - 5'd1, 3'd0} + {5'd0, tail_words[gap_lane]} + 8'd1);
    assign gap_end         = read_pos[gap_lane] + gap_words;
    assign gap_ready       = !gap_skip ||
                             ((write_pos[gap_lane] - commit_pos[gap_lane]) <= (write_pos[gap_lane] - dead_end[gap_lane]));
    assign gap_go          = (|gap_wanted) && gap_ready;
    assign gap_commit_base = commit_base[gap_lane];
    assign gap_commit      = (gap_commit_base - read_pos[gap_lane]) < gap_words;

    always @* begin : lane_after_gap
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            commit_next[l] = (gap_go && (gap_lane == l[2:0]) && gap_commit) ? gap_end : commit_base[l];
            overflow[l] = cz_valid[l] && ((write_pos[l] - commit_next[l]) > (8'd2 + {7'd0, write_pos[l][0]}));

            // A closing beat with no words can go out as a gap is passed
            freed[l] = ((beat_issue && (head_lane == l[2:0])) ? {5'd0, beat_words} : 8'd0) +
                       ((gap_go && (gap_lane == l[2:0])) ? gap_words : 8'd0);
        end
    end

    always @(posedge clk) begin : buffer_fill
        integer l;
        integer k;

        for (l = 0; l < 8; l = l + 1) begin
            for (k = 0; k < 4; k = k + 1) begin
                if (cz_valid[l] && (write_pos[l][1:0] == k[1:0])) begin
                    pair_buffer[l][64 * k +: 64] <= cz_data[64 * l +: 64];
                end
            end
            for (k = 0; k < 16; k = k + 1) begin
                if (cz_valid[l] && cz_last[l] && (end_tail[l][3:0] == k[3:0])) begin
                    end_queue[l][3 * k +: 3] <= write_pos[l][2:0] - (cz_restart[l] ? write_pos[l][2:0] : segment_start[l][2:0]);
                end
            end
        end
    end

    always @(posedge clk) begin : lane_update
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            if (!rst_n) begin
                write_pos[l]      <= 8'd0;
                commit_pos[l]     <= 8'd0;
                segment_start[l]  <= 8'd0;
                line_pos[l]       <= 8'd0;
                read_pos[l]       <= 8'd0;
                flush[l]          <= 1'b0;
                dead_valid[l]     <= 1'b0;
                end_head[l]       <= 5'd0;
                end_tail[l]       <= 5'd0;
                owed[l]           <= 8'd0;
                balance[l]        <= LANE_CREDITS;
                drain_state[l]    <= DRAIN_IDLE;
                responses_open[l] <= 5'd0;
                segment_error[l]  <= 1'b0;
            end else begin
                // words in
                if (cz_valid[l]) begin
                    write_pos[l] <= write_pos[l] + 8'd1;
                end
                if (cz_valid[l] && cz_last[l]) begin
                    segment_start[l] <= write_pos[l] + 8'd1;
                    end_tail[l]      <= end_tail[l] + 5'd1;
                end else if (cz_restart[l]) begin
                    segment_start[l] <= write_pos[l];
                end

                // A restart leaves the dropped words as a gap that the drain
                // skips; their pairs need no commit once the segment before
                // them is in the macros.
                if (cz_restart[l] && (write_pos[l] != segment_start[l])) begin
                    dead_valid[l] <= 1'b1;
                    dead_end[l]   <= write_pos[l];
                    if (!(dead_valid[l] && !(gap_go && (gap_lane == l[2:0]) && gap_skip) && (dead_end[l] == segment_start[l]))) begin
                        dead_start[l] <= segment_start[l];
                    end
                end else if (gap_go && (gap_lane == l[2:0]) && gap_skip) begin
                    dead_valid[l] <= 1'b0;
                end

                // commits
                commit_pos[l] <= commit_next[l];
                if (cz_valid[l] && cz_last[l]) begin
                    flush[l] <= 1'b1;
                end else if (committed[l] && (covered[l] == write_pos[l])) begin
                    flush[l] <= 1'b0;
                end else if (pending[l] == 8'd0) begin
                    flush[l] <= 1'b0;
                end

                // credits
                owed[l]    <= owed[l] + freed[l] - {7'd0, credit_out[l]};
                balance[l] <= balance[l] - {7'd0, cz_valid[l]} + {7'd0, credit_out[l]};

                // drain pointers
                if (gap_go && (gap_lane == l[2:0])) begin
                    read_pos[l] <= gap_end;
                    line_pos[l] <= gap_end;
                end else begin
                    if (beat_issue && (head_lane == l[2:0])) begin
                        read_pos[l] <= read_pos[l] + {5'd0, beat_words};
                    end
                    if (line_grant && (line_lane == l[2:0])) begin
                        line_pos[l] <= line_pos[l] + {4'd0, line_words};
                    end
                end
                if ((line_grant && (line_lane == l[2:0]) && line_last) || (gap_go && (gap_lane == l[2:0]) && !gap_skip)) begin
                    end_head[l] <= end_head[l] + 5'd1;
                end

                // responses
                responses_open[l] <= responses_open[l] + {4'd0, line_grant && (line_lane == l[2:0])}
                                                       - {4'd0, swb_valid && (swb_lane == l[2:0])};
                if (overflow[l] || (swb_valid && (swb_lane == l[2:0]) && swb_error)) begin
                    segment_error[l] <= 1'b1;
                end else if (done_any && (done_lane == l[2:0])) begin
                    segment_error[l] <= 1'b0;
                end

                // drain state
                case (drain_state[l])
                    DRAIN_IDLE: begin
                        if (drain_valid && (drain_lane == l[2:0])) begin
                            drain_state[l] <= drain_drop ? DRAIN_DROP : DRAIN_LINES;
                        end
                    end
                    DRAIN_LINES: begin
                        if (line_grant && (line_lane == l[2:0]) && line_last) begin
                            drain_state[l] <= DRAIN_WAIT;
                        end
                    end
                    DRAIN_DROP: begin
                        if (gap_go && (gap_lane == l[2:0]) && !gap_skip) begin
                            drain_state[l] <= DRAIN_DONE;
                        end
                    end
                    DRAIN_WAIT: begin
                        if (responses_open[l] == 5'd0) begin
                            drain_state[l] <= DRAIN_DONE;
                        end
                    end
                    default: begin
                        if (done_lane == l[2:0]) begin
                            drain_state[l] <= DRAIN_IDLE;
                        end
                    end
                endcase
            end
        end
    end

    always @(posedge clk) begin : drain_context
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            if (drain_valid && drain_ready && (drain_lane == l[2:0])) begin
                segment_address[l] <= drain_address;
                line_index[l]      <= 4'd0;
                lines_left[l]      <= drain_lines;
            end else if (line_grant && (line_lane == l[2:0])) begin
                line_index[l]      <= line_index[l] + 4'd1;
                lines_left[l]      <= lines_left[l] - 5'd1;
            end
        end
    end

    // Activity
    reg lanes_quiet;

    always @* begin : activity
        integer l;

        lanes_quiet = 1'b1;
        for (l = 0; l < 8; l = l + 1) begin
            if ((write_pos[l] != read_pos[l]) || (drain_state[l] != DRAIN_IDLE) ||
                dead_valid[l] || (responses_open[l] != 5'd0)) begin
                lanes_quiet = 1'b0;
            end
        end
    end

    assign idle = lanes_quiet && (queue_count == 2'd0) && !a_valid && !drain_done_valid;

    // Quiet time before the held credits go back
    reg [7:0] quiet_cycles;
    reg       credits_held;

    always @* begin : credit_hold
        integer l;

        credits_held = 1'b0;
        for (l = 0; l < 8; l = l + 1) begin
            if (owed[l] != 8'd0) begin
                credits_held = 1'b1;
            end
        end
    end

    assign quiet = quiet_cycles == 8'hFF;

    always @(posedge clk) begin
        if (!rst_n) begin
            quiet_cycles <= 8'd0;
        end else if (!idle || (|cz_valid) || (|cz_restart)) begin
            quiet_cycles <= 8'd0;
        end else if (!quiet) begin
            quiet_cycles <= quiet_cycles + 8'd1;
        end
    end

    assign clock_request = !idle || (|credit_out) || (credits_held && !quiet) ||
                           (|cz_valid) || (|cz_restart) || drain_valid || swb_valid;

endmodule
