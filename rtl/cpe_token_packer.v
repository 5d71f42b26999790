// Token packer: turns the matcher's events into stored bytes and 64-bit words.
// Bytes collect in an accumulator and leave as whole words for the output buffer. A literal
// run reserves its header byte and patches it with every literal that joins, so the words
// from that header on are held until the run ends. A segment whose tokens pass 960 bytes
// switches to raw: its words are dropped and the buffer reads the segment back instead.
module cpe_token_packer (
    input  wire        clk,
    input  wire        pipeline_clk,
    input  wire        rst_n,
    input  wire        advance,

    input  wire        event_valid,
    input  wire        event_first,
    input  wire        event_last,
    input  wire [1:0]  event_segment,
    input  wire [1:0]  event_slot,
    input  wire        event_closing,
    input  wire [15:0] event_closing_token,
    input  wire        event_low_literal,
    input  wire        event_high_literal,
    input  wire [15:0] event_bytes,
    input  wire        event_match,
    input  wire [15:0] event_match_token,
    input  wire        gr_valid,

    // output buffer
    input  wire [3:0]  write_pointer,
    output wire        push,
    output wire [63:0] push_data,
    output wire        push_last,
    output wire        patch,
    output wire [2:0]  patch_entry,
    output wire [2:0]  patch_lane,
    output wire [7:0]  patch_value,
    output wire        mark_last,
    output wire        block,
    output wire [2:0]  block_entry,
    output wire        switch_raw,
    output reg  [3:0]  segment_start,

    output reg         al_valid,
    output reg  [1:0]  al_slot,
    output reg  [1:0]  al_seg,
    output reg  [3:0]  al_class,
    output reg         al_raw,
    output reg  [10:0] al_len,
    output reg  [10:0] al_tokens,

    // pairs of a raw segment are dropped as they come
    output wire        discarding,
    output wire        stop,
    output wire        busy
);

    // a run closes at 32 literals, so an open run holds at most four buffer words
    localparam RUN_LIMIT = 7'd32;
    localparam RAW_LIMIT = 11'd960;

    reg [103:0] held;
    reg [3:0]   held_count;
    reg         tail;
    reg [63:0]  tail_data;
    reg         run_open;
    reg [6:0]   run_length;
    reg [2:0]   header_entry;
    reg [2:0]   header_lane;
    reg [10:0]  stored;
    reg [10:0]  tokens;
    reg         raw;
    reg         segment_active;
    reg         segment_pushed;

    // run bookkeeping of this pair
    wire       run_before = run_open & ~event_closing;
    wire       low_header = event_low_literal & ~run_before;
    wire [6:0] low_length = low_header ? 7'd1 : run_length + {6'd0, event_low_literal};
    wire       low_open = (run_before | event_low_literal) & (low_length != RUN_LIMIT);
    wire       high_header = event_high_literal & ~low_open;
    wire [6:0] high_length = high_header ? 7'd1 : low_length + {6'd0, event_high_literal};
    wire       high_open = (low_open | event_high_literal) & (high_length != RUN_LIMIT);
    wire       run_after = high_open & ~event_match;

    // the run open before this pair takes its literals in place
    wire       patching = run_before & (event_low_literal | event_high_literal);
    wire [7:0] patched_value = {1'b0, run_length} - 8'd1 + {7'd0, event_low_literal}
                             + {7'd0, event_high_literal & (low_open | ~event_low_literal)};
    wire       header_held = header_entry == write_pointer[2:0];

    // new bytes in order: closing token, literals with their headers, match token. Each lands
    // above the bytes already placed, so it is ORed in at its offset (a high literal's new
    // header is zero).
    reg [47:0] fresh;
    reg [2:0]  fresh_count;
    reg [3:0]  header_position;

    always @* begin
        fresh = 48'd0;
        fresh_count = 3'd0;
        header_position = 4'd0;
        if (event_closing) begin
            fresh[15:0] = {event_closing_token[7:0], event_closing_token[15:8]};
            fresh_count = 3'd2;
        end
        if (low_header) begin
            fresh = fresh | ({47'd0, event_high_literal & low_open} << {fresh_count, 3'b000});
            header_position = held_count + {1'b0, fresh_count};
            fresh_count = fresh_count + 3'd1;
        end
        if (event_low_literal) begin
            fresh = fresh | ({40'd0, event_bytes[7:0]} << {fresh_count, 3'b000});
            fresh_count = fresh_count + 3'd1;
        end
        if (high_header) begin
            header_position = held_count + {1'b0, fresh_count};
            fresh_count = fresh_count + 3'd1;
        end
        if (event_high_literal) begin
            fresh = fresh | ({40'd0, event_bytes[15:8]} << {fresh_count, 3'b000});
            fresh_count = fresh_count + 3'd1;
        end
        if (event_match) begin
            fresh = fresh | ({32'd0, event_match_token[7:0], event_match_token[15:8]} << {fresh_count, 3'b000});
            fresh_count = fresh_count + 3'd2;
        end
    end

    // accumulator with the header patch applied first
    wire [103:0] held_patched = (patching & header_held)
                              ? (held & ~({96'd0, 8'hFF} << {header_lane, 3'b000}))
                                | ({96'd0, patched_value} << {header_lane, 3'b000})
                              : held;
    wire [103:0] joined = held_patched | ({56'd0, fresh} << {held_count, 3'b000});
    wire [4:0]   joined_count = {1'b0, held_count} + {2'd0, fresh_count};
    wire         word_ready = joined_count >= 5'd8;

    wire [10:0]  stored_next = stored + {8'd0, fresh_count};
    wire [10:0]  tokens_next = tokens + {10'd0, event_closing} + {10'd0, event_match}
                             + {10'd0, low_header} + {10'd0, high_header};
    wire         passing = stored_next > RAW_LIMIT;
    wire         take = advance & event_valid & ~raw;
    wire         keep = take & ~passing;
    wire         flush = event_last & (joined_count != 5'd0) & (joined_count <= 5'd8);

    // buffer writes happen at the edge that takes the pair
    assign push = tail | (keep & (word_ready | flush));
    assign push_data = tail ? tail_data : joined[63:0];
    assign push_last = tail | (event_last & (joined_count <= 5'd8));
    assign patch = keep & patching & ~header_held;
    assign patch_entry = header_entry;
    assign patch_lane = header_lane;
    assign patch_value = patched_value;
    assign mark_last = keep & event_last & (joined_count == 5'd0);
    assign switch_raw = take & passing;

    // segment state, on the pipeline clock
    wire pair_taken = event_valid & ~raw;
    wire pair_kept = pair_taken & ~passing;

    always @(posedge pipeline_clk) begin
        if (!rst_n) begin
            held <= 104'd0;
            held_count <= 4'd0;
            run_open <= 1'b0;
            stored <= 11'd0;
            tokens <= 11'd0;
            raw <= 1'b0;
            segment_active <= 1'b0;
            segment_pushed <= 1'b0;
        end else begin
            if (event_valid & raw & event_last) begin
                raw <= 1'b0;
            end

            if (pair_taken & event_first) begin
                segment_start <= write_pointer + {3'd0, tail};
                segment_active <= 1'b1;
            end

            if (pair_taken & passing) begin
                raw <= ~event_last;
                held <= 104'd0;
                held_count <= 4'd0;
                run_open <= 1'b0;
                stored <= 11'd0;
                tokens <= 11'd0;
                segment_active <= 1'b0;
                segment_pushed <= 1'b0;
            end

            if (pair_kept) begin
                if (event_last) begin
                    held <= 104'd0;
                    held_count <= 4'd0;
                end else if (word_ready) begin
                    held <= {64'd0, joined[103:64]};
                    held_count <= joined_count[3:0] - 4'd8;
                end else begin
                    held <= joined;
                    held_count <= joined_count[3:0];
                end

                run_open <= run_after & ~event_last;
                run_length <= high_length;
                if (low_header | high_header) begin
                    header_entry <= write_pointer[2:0] + {2'd0, tail} + {2'd0, header_position[3]};
                    header_lane <= header_position[2:0];
                end

                if (event_last) begin
                    stored <= 11'd0;
                    tokens <= 11'd0;
                    segment_active <= 1'b0;
                    segment_pushed <= 1'b0;
                end else begin
                    stored <= stored_next;
                    tokens <= tokens_next;
                    if (word_ready)
                        segment_pushed <= 1'b1;
                end
            end
        end
    end

    // a segment that ends with more than eight bytes sends its last word next cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            tail <= 1'b0;
        end else begin
            tail <= keep & event_last & (joined_count > 5'd8);
        end
        if (keep & event_last) begin
            tail_data <= {24'd0, joined[103:64]};
        end
    end

    // Allocation request at the raw switch or the segment's last token. Only one request may
    // wait for its grant, so a later one is held until gr_valid answers.
    wire request = switch_raw | (keep & event_last);
    reg  request_due;
    reg  request_open;
    wire request_sent = request_due & ~request_open;

    always @(posedge clk) begin
        if (!rst_n) begin
            al_valid <= 1'b0;
            request_due <= 1'b0;
            request_open <= 1'b0;
        end else begin
            al_valid <= request_sent;
            request_due <= request | (request_due & ~request_sent);
            request_open <= request_sent | (request_open & ~gr_valid);
        end
        if (request) begin
            al_slot <= event_slot;
            al_seg <= event_segment;
            al_raw <= passing;
            if (passing) begin
                al_class <= 4'd15;
                al_len <= 11'd1024;
                al_tokens <= 11'd0;
            end else begin
                al_class <= stored_next[9:6] - {3'd0, stored_next[5:0] == 6'd0};
                al_len <= stored_next;
                al_tokens <= tokens_next;
            end
        end
    end

    // words from an open run's header on wait for its length; so does a segment's newest word
    assign block = segment_active & (segment_pushed | (run_open & ~header_held));
    assign block_entry = (run_open & ~header_held) ? header_entry : write_pointer[2:0] - 3'd1;

    assign discarding = raw;

    // a pair that may make a request waits while one is still due
    assign stop = request_due & event_valid & (event_last | (stored > RAW_LIMIT - 11'd6));

    assign busy = segment_active | raw | tail | (held_count != 4'd0) | al_valid | request_due | request_open;

endmodule
