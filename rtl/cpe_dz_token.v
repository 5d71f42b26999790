// Token decoder of the decompressor.
// We keep two input words staged (head and next) and take one step of a token per cycle from a byte
// offset into them, emitting an op of up to four bytes: literal bytes, or a copy from a distance.
// A literal step takes its header along with up to four bytes, and a match emits its first four bytes
// with its header. A segment stops at the first step that cannot be taken (CORRUPT or READ_ERROR), and
// the rest of the page's words are then dropped.
module cpe_dz_token (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        page_go,

    input  wire        fifo_valid,
    input  wire [70:0] fifo_word,
    output wire        fifo_pop,
    output wire        word_done,

    input  wire [15:0] line_full,
    input  wire        hold_match,

    output reg         op_valid,
    output reg         op_match,
    output reg  [2:0]  op_count,
    output reg  [9:0]  op_position,
    output reg  [9:0]  op_distance,
    output reg  [31:0] op_literal,
    output reg         op_stop,
    output reg         op_corrupt,
    output wire        idle
);

    localparam IDLE    = 3'd0;
    localparam START   = 3'd1;
    localparam HEAD    = 3'd2;
    localparam LITERAL = 3'd3;
    localparam COPY    = 3'd4;
    localparam RAW     = 3'd5;
    localparam SKIP    = 3'd6;
    localparam DRAIN   = 3'd7;

    reg  [2:0]  state;
    reg  [1:0]  segment;
    reg  [10:0] position;
    reg  [6:0]  left;
    reg  [9:0]  distance;
    reg  [3:0]  offset;

    // staged words
    reg         head_valid;
    reg  [63:0] head_data;
    reg         head_first;
    reg         head_last;
    reg         head_error;
    reg         head_raw;
    reg  [2:0]  head_tail;
    reg         next_valid;
    reg  [63:0] next_data;
    reg         next_first;
    reg         next_last;
    reg         next_error;
    reg         next_raw;
    reg  [2:0]  next_tail;

    // Five bytes from the offset on. Bytes past the next word read as zero, and a step that needs
    // them waits for the words to move up.
    wire [159:0] bytes = {32'd0, next_data, head_data};
    wire [95:0]  view_8 = offset[3] ? bytes[159:64] : bytes[95:0];
    wire [63:0]  view_4 = offset[2] ? view_8[95:32] : view_8[63:0];
    wire [47:0]  view_2 = offset[1] ? view_4[63:16] : view_4[47:0];
    wire [39:0]  view = offset[0] ? view_2[47:8] : view_2[39:0];

    // header fields
    wire [7:0] byte0 = view[7:0];
    wire [7:0] byte1 = view[15:8];
    wire       header_literal = !byte0[7];
    wire [7:0] run_length = {1'b0, byte0[6:0]} + 8'd1;
    wire [5:0] match_length = {1'b0, byte0[6:2]} + 6'd4;
    wire [9:0] match_distance = {byte0[1:0], byte1};
    wire [2:0] run_count = (byte0[6:0] >= 7'd3) ? 3'd4 : (byte0[2:0] + 3'd1);
    wire [2:0] left_count = (left >= 7'd4) ? 3'd4 : left[2:0];

    // bytes taken and written by this step
    reg  [2:0] count;
    reg  [2:0] need;
    always @* begin
        case (state)
            HEAD: begin
                count = header_literal ? run_count : 3'd4;
                need = header_literal ? (run_count + 3'd1) : 3'd2;
            end
            LITERAL: begin
                count = left_count;
                need = left_count;
            end
            COPY: begin
                count = left_count;
                need = 3'd0;
            end
            default: begin
                count = 3'd4;
                need = 3'd4;
            end
        endcase
    end

    // byte availability in the staged words
    wire [4:0] reach = {1'b0, offset} + {2'b00, need};
    wire       use_next = (reach > 5'd8);
    wire       use_head = (need != 3'd0) && !offset[3];
    wire [3:0] head_end = {1'b0, head_tail} + 4'd1;
    wire [4:0] next_end = {2'b01, next_tail} + 5'd1;
    wire       staged_ready = head_valid && !(offset[3] && !head_last && !next_valid);
    wire       stored_empty = head_last ? (offset == head_end) : (next_last && ({1'b0, offset} == next_end));
    wire       past_head = head_last && (reach > {1'b0, head_end});
    wire       past_next = !head_last && use_next && next_valid && next_last && (reach > next_end);
    wire       bytes_ready = (!use_next || next_valid) && (reach <= 5'd16);
    wire       bytes_error = (use_head && head_error) || (use_next && next_error);
    wire       header_ready = !offset[3] || next_valid;
    wire       header_error = offset[3] ? next_error : head_error;

    // token checks
    wire       segment_full = position[10];
    wire [10:0] room = 11'd1024 - position;
    wire       literal_over_segment = ({3'b000, run_length} > room);
    wire       match_over_segment = ({5'b00000, match_length} > room);
    wire       distance_bad = (match_distance == 10'd0) || ({1'b0, match_distance} > position);

    // window space: the step may run into the next line near a line end
    wire [3:0] line = position[9:6];
    wire [3:0] line_after = line + 4'd1;
    wire       line_near_end = (position[5:0] >= 6'd60) && (line != 4'd15);
    wire       space = !line_full[line] && !(line_near_end && line_full[line_after]);

    // Step decision. When a step fails two ways, the first check in this order gives the status.
    reg emit;
    reg stop;
    reg stop_corrupt;
    reg segment_end;
    reg drop;
    reg segment_begin;
    always @* begin
        emit = 1'b0;
        stop = 1'b0;
        stop_corrupt = 1'b0;
        segment_end = 1'b0;
        drop = 1'b0;
        segment_begin = 1'b0;
        case (state)
            START: begin
                if (head_valid) begin
                    if (head_error) begin
                        stop = 1'b1;
                    end else if (!head_first) begin
                        stop = 1'b1;
                        stop_corrupt = 1'b1;
                    end else begin
                        segment_begin = 1'b1;
                    end
                end
            end
            HEAD: begin
                if (!staged_ready) begin
                    emit = 1'b0;
                end else if (segment_full || stored_empty) begin
                    if (segment_full && stored_empty) begin
                        segment_end = 1'b1;
                    end else begin
                        stop = 1'b1;
                        stop_corrupt = 1'b1;
                    end
                end else if (!header_ready) begin
                    emit = 1'b0;
                end else if (header_error) begin
                    stop = 1'b1;
                end else if (past_head) begin
                    stop = 1'b1;
                    stop_corrupt = 1'b1;
                end else if (!bytes_ready) begin
                    emit = 1'b0;
                end else if (past_next) begin
                    stop = 1'b1;
                    stop_corrupt = 1'b1;
                end else if (bytes_error) begin
                    stop = 1'b1;
                end else if (header_literal ? literal_over_segment : (match_over_segment || distance_bad)) begin
                    stop = 1'b1;
                    stop_corrupt = 1'b1;
                end else begin
                    emit = space && (header_literal || !hold_match);
                end
            end
            LITERAL, RAW: begin
                if (!staged_ready) begin
                    emit = 1'b0;
                end else if (state == RAW && segment_full) begin
                    if (stored_empty) begin
                        segment_end = 1'b1;
                    end else begin
                        stop = 1'b1;
                        stop_corrupt = 1'b1;
                    end
                end else if (past_head) begin
                    stop = 1'b1;
                    stop_corrupt = 1'b1;
                end else if (!bytes_ready) begin
                    emit = 1'b0;
                end else if (past_next) begin
                    stop = 1'b1;
                    stop_corrupt = 1'b1;
                end else if (bytes_error) begin
                    stop = 1'b1;
                end else begin
                    emit = space;
                end
            end
            COPY: begin
                emit = space && !hold_match;
            end
            SKIP, DRAIN: begin
                drop = head_valid;
            end
            default: begin
                emit = 1'b0;
            end
        endcase
    end

    // Staging: the head word moves out the cycle after the offset has passed it, so the load enables
    // come from registers and not from the step decision. The segment's last word stays until the
    // segment is skipped or drained.
    wire advance = offset[3] && head_valid && !head_last;
    wire head_take = advance || drop || !head_valid;
    wire next_take = head_take || !next_valid;
    assign fifo_pop = next_take && fifo_valid;
    assign word_done = head_take && head_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            if (head_take)
                head_valid <= next_valid;
            if (next_take)
                next_valid <= fifo_valid;
        end
    end

    always @(posedge clk) begin
        if (head_take) begin
            head_data <= next_data;
            head_first <= next_first;
            head_last <= next_last;
            head_error <= next_error;
            head_raw <= next_raw;
            head_tail <= next_tail;
        end
        if (next_take) begin
            next_data <= fifo_word[63:0];
            next_first <= fifo_word[64];
            next_last <= fifo_word[65];
            next_error <= fifo_word[66];
            next_raw <= fifo_word[67];
            next_tail <= fifo_word[70:68];
        end
    end

    // token state
    wire [3:0] offset_moved = advance ? {1'b0, offset[2:0]} : offset;
    wire       last_dropped = drop && head_last;
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            segment <= 2'd0;
            offset <= 4'd0;
        end else begin
            if (drop)
                offset <= 4'd0;
            else if (emit)
                offset <= offset_moved + {1'b0, need};
            else
                offset <= offset_moved;

            case (state)
                IDLE: begin
                    if (page_go) begin
                        state <= START;
                        segment <= 2'd0;
                    end
                end
                START: begin
                    if (stop)
                        state <= DRAIN;
                    else if (segment_begin)
                        state <= head_raw ? RAW : HEAD;
                end
                HEAD: begin
                    if (stop)
                        state <= DRAIN;
                    else if (segment_end)
                        state <= SKIP;
                    else if (emit && header_literal && (run_length != {5'b00000, count}))
                        state <= LITERAL;
                    else if (emit && !header_literal && (match_length != 6'd4))
                        state <= COPY;
                end
                LITERAL, COPY: begin
                    if (stop)
                        state <= DRAIN;
                    else if (emit && (left == {4'b0000, count}))
                        state <= HEAD;
                end
                RAW: begin
                    if (stop)
                        state <= DRAIN;
                    else if (segment_end)
                        state <= SKIP;
                end
                default: begin
                    if (last_dropped) begin
                        segment <= segment + 2'd1;
                        if (segment == 2'd3)
                            state <= IDLE;
                        else if (state == SKIP)
                            state <= START;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (segment_begin)
            position <= 11'd0;
        else if (emit)
            position <= position + {8'd0, count};
        if (emit && state == HEAD) begin
            left <= header_literal ? (run_length[6:0] - {4'b0000, count}) : ({1'b0, match_length} - 7'd4);
            distance <= match_distance;
        end else if (emit) begin
            left <= left - {4'b0000, count};
        end
    end

    // op to the window pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            op_stop <= 1'b0;
        end else begin
            op_valid <= emit || stop;
            op_stop <= stop;
        end
    end

    always @(posedge clk) begin
        op_corrupt <= stop_corrupt;
        op_match <= (state == COPY) || (state == HEAD && !header_literal);
        op_count <= count;
        op_position <= position[9:0];
        op_distance <= (state == COPY) ? distance : match_distance;
        op_literal <= (state == HEAD) ? view[39:8] : view[31:0];
    end

    assign idle = (state == IDLE);

endmodule
