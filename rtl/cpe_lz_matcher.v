// Matcher stages 8 to 10: history read schedule, window compares and match selection.
// Stage 8 grants the four history macros to the extension read and the candidates and
// issues the reads; stage 9 compares every granted candidate's window against the bytes
// at its position; stage 10 parses greedily and emits packer events.
module cpe_lz_matcher (
    input  wire         clk,
    input  wire         pipeline_clk,
    input  wire         rst_n,
    input  wire         advance,

    // the raw read-back takes history copy B this cycle
    input  wire         history_taken,
    input  wire         test_enable,

    // stage 8
    input  wire         read_valid,
    input  wire [8:0]   read_pair,
    input  wire         read_guard,
    input  wire [9:0]   low_head,
    input  wire         low_head_found,
    input  wire [9:0]   high_head,
    input  wire         high_head_found,
    input  wire [9:0]   low_link,
    input  wire         low_link_found,
    input  wire [9:0]   high_link,
    input  wire         high_link_found,
    output wire [3:0]   history_read_enable,
    output wire [23:0]  history_read_address,

    // stage 9: history words and the bytes from position 2s on
    input  wire [8:0]   compare_pair,
    input  wire [255:0] history_data,
    input  wire [135:0] compare_bytes,

    // stage 10
    input  wire         select_valid,
    input  wire [8:0]   select_pair,
    input  wire [15:0]  select_bytes,
    input  wire [1:0]   select_segment,
    input  wire [1:0]   select_slot,

    output wire         event_valid,
    output wire         event_first,
    output wire         event_last,
    output wire [1:0]   event_segment,
    output wire [1:0]   event_slot,
    output wire         event_closing,
    output wire [15:0]  event_closing_token,
    output wire         event_low_literal,
    output wire         event_high_literal,
    output wire [15:0]  event_bytes,
    output wire         event_match,
    output wire [15:0]  event_match_token
);

    wire       extension_issue;
    wire [6:0] extension_word;
    wire       extension_odd;
    wire [7:0] extension_lanes;

    // stage 8: read schedule
    wire [3:0]  granted;
    wire [1:0]  second_word;
    wire [7:0]  first_macro;
    wire [3:0]  second_macro;
    wire [3:0]  read_enable;

    cpe_lz_arbiter u_arbiter (
        .guard           (read_guard),
        .extension_issue (extension_issue),
        .extension_word  (extension_word),
        .low_head        (low_head),
        .low_head_found  (low_head_found),
        .high_head       (high_head),
        .high_head_found (high_head_found),
        .low_link        (low_link),
        .low_link_found  (low_link_found),
        .high_link       (high_link),
        .high_link_found (high_link_found),
        .granted         (granted),
        .second_word     (second_word),
        .first_macro     (first_macro),
        .second_macro    (second_macro),
        .read_enable     (read_enable),
        .read_address    (history_read_address)
    );

    assign history_read_enable = {4{advance & read_valid}} & read_enable;

    wire [9:0] low_position = {read_pair, 1'b0};
    wire [9:0] high_position = {read_pair, 1'b1};

    reg [3:0]  compare_granted;
    reg [1:0]  compare_second_word;
    reg [7:0]  compare_first_macro;
    reg [3:0]  compare_second_macro;
    reg [39:0] compare_source;
    reg [39:0] compare_distance;
    reg        compare_extension;
    reg        compare_extension_parity;
    reg        compare_extension_odd;
    reg [7:0]  compare_extension_lanes;

    always @(posedge pipeline_clk) begin
        compare_granted <= read_valid ? granted : 4'd0;
        compare_second_word <= second_word;
        compare_first_macro <= first_macro;
        compare_second_macro <= second_macro;
        compare_source <= {high_link, low_link, high_head, low_head};
        compare_distance <= {high_position - high_link, low_position - low_link,
                             high_position - high_head, low_position - low_head};
        compare_extension <= read_valid & extension_issue;
        compare_extension_parity <= extension_word[0];
        compare_extension_odd <= extension_odd;
        compare_extension_lanes <= extension_lanes;
    end

    // stage 9: window compares
    wire [63:0] macro_data [0:3];
    assign macro_data[0] = history_data[63:0];
    assign macro_data[1] = history_data[127:64];
    assign macro_data[2] = history_data[191:128];
    assign macro_data[3] = history_data[255:192];

    // bytes at or past the segment end never match
    wire [16:0] in_segment;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 17; byte_index = byte_index + 1) begin : g_in_segment
            assign in_segment[byte_index] = ({1'b0, compare_pair} + (byte_index / 2)) <= 10'd511;
        end
    endgenerate

    wire [15:0] head_matched [0:1];
    wire [7:0]  link_matched [0:1];
    wire [3:0]  open;
    wire [4:0]  window [0:3];
    wire [6:0]  next_word [0:3];

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_side
            // heads
            wire [9:0]  head = compare_source[10*side +: 10];
            wire [4:0]  head_window = (compare_second_word[side] ? 5'd16 : 5'd8) - {2'd0, head[2:0]};
            wire [15:0] head_lanes = ~(16'hFFFF << head_window) & in_segment[15 + side:side];
            wire [10:0] head_end = {1'b0, compare_pair, side[0]} + {6'd0, head_window};

            cpe_lz_compare #(.LANES(16)) u_head (
                .source    ({macro_data[compare_second_macro[2*side +: 2]], macro_data[compare_first_macro[2*side +: 2]]}),
                .offset    (head[2:0]),
                .current   (compare_bytes[8*side +: 128]),
                .lanes     (head_lanes),
                .last_lane (16'd1 << (head_window - 5'd1)),
                .fits      ((head_end <= 11'd1023) & (head_window + side >= 5'd6)),
                .matched   (head_matched[side]),
                .open      (open[2*side])
            );

            assign window[2*side] = head_window;
            assign next_word[2*side] = head[9:3] + (compare_second_word[side] ? 7'd2 : 7'd1);

            // links
            wire [9:0]  link = compare_source[20 + 10*side +: 10];
            wire [4:0]  link_window = 5'd8 - {2'd0, link[2:0]};
            wire [7:0]  link_lanes = ~(8'hFF << link_window) & in_segment[7 + side:side];
            wire [10:0] link_end = {1'b0, compare_pair, side[0]} + {6'd0, link_window};

            cpe_lz_compare #(.LANES(8)) u_link (
                .source    (macro_data[compare_first_macro[4 + 2*side +: 2]]),
                .offset    (link[2:0]),
                .current   (compare_bytes[8*side +: 64]),
                .lanes     (link_lanes),
                .last_lane (8'd1 << (link_window - 5'd1)),
                .fits      ((link_end <= 11'd1023) & (link_window + side >= 5'd6)),
                .matched   (link_matched[side]),
                .open      (open[2*side + 1])
            );

            assign window[2*side + 1] = link_window;
            assign next_word[2*side + 1] = link[9:3] + 7'd1;
        end
    endgenerate

    // extension word against the bytes from its first unverified one
    wire [7:0] extension_matched;
    wire       extension_open;

    cpe_lz_compare #(.LANES(8)) u_extension (
        .source    (macro_data[{1'b0, compare_extension_parity}]),
        .offset    (3'd0),
        .current   (compare_extension_odd ? compare_bytes[71:8] : compare_bytes[63:0]),
        .lanes     (compare_extension_lanes & {8{compare_extension}}
                    & (compare_extension_odd ? in_segment[8:1] : in_segment[7:0])),
        .last_lane (8'd0),
        .fits      (1'b0),
        .matched   (extension_matched),
        .open      (extension_open)
    );

    reg [3:0]  select_granted;
    reg [15:0] select_low_head;
    reg [7:0]  select_low_link;
    reg [15:0] select_high_head;
    reg [7:0]  select_high_link;
    reg [3:0]  select_open;
    reg [19:0] select_window;
    reg [39:0] select_distance;
    reg [27:0] select_next_word;
    reg [7:0]  select_extension;

    always @(posedge pipeline_clk) begin
        select_granted <= compare_granted;
        select_low_head <= head_matched[0];
        select_low_link <= link_matched[0];
        select_high_head <= head_matched[1];
        select_high_link <= link_matched[1];
        select_open <= open;
        select_window <= {window[3], window[2], window[1], window[0]};
        select_distance <= {compare_distance[39:30], compare_distance[19:10],
                            compare_distance[29:20], compare_distance[9:0]};
        select_next_word <= {next_word[3], next_word[2], next_word[1], next_word[0]};
        select_extension <= extension_matched;
    end

    // A raw read-back may take copy B while the pipeline stands with a pair of the next
    // segment in stage 9. That pair's compare results are kept from before the first such
    // read, and stage 10 takes them in place of the ones registered as it moves on. The
    // choice sits after the stage 10 registers, because the compare path into them is the
    // longest of the matcher. The kept results move on with the pair, so that the pair now
    // in stage 9 can keep its own while stage 10 still uses them. The extension reads copy
    // A only.
    reg [51:0] kept;
    reg        stale;
    reg        select_kept;
    wire       kept_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            stale <= 1'b0;
        end else if (advance) begin
            stale <= 1'b0;
        end else if (history_taken) begin
            stale <= 1'b1;
        end
    end

    // gated, so that no enable lies on the compare path
    cpe_clock_gate u_kept_gate (
        .clk_in      (clk),
        .enable      (history_taken & ~stale),
        .test_enable (test_enable),
        .clk_out     (kept_clk)
    );

    always @(posedge kept_clk) begin
        kept <= {open, link_matched[1], head_matched[1], link_matched[0], head_matched[0]};
    end

    always @(posedge pipeline_clk) begin
        if (!rst_n) begin
            select_kept <= 1'b0;
        end else begin
            select_kept <= stale;
        end
    end

    wire [51:0] kept_selected;

    cpe_gated_register #(.WIDTH(52)) u_kept_selected (
        .clk         (pipeline_clk),
        .load        (stale),
        .test_enable (test_enable),
        .data_in     (kept),
        .data_out    (kept_selected)
    );

    wire [51:0] selected = select_kept ? kept_selected
                                       : {select_open, select_high_link, select_high_head, select_low_link, select_low_head};

    // stage 10: selection
    cpe_lz_select u_select (
        .clk                 (pipeline_clk),
        .rst_n               (rst_n),
        .pair_valid          (select_valid),
        .pair                (select_pair),
        .pair_bytes          (select_bytes),
        .pair_segment        (select_segment),
        .pair_slot           (select_slot),
        .granted             ({select_granted[3], select_granted[1], select_granted[2], select_granted[0]}),
        .low_head_matched    (selected[15:0]),
        .low_link_matched    (selected[23:16]),
        .high_head_matched   (selected[39:24]),
        .high_link_matched   (selected[47:40]),
        .open                (selected[51:48]),
        .window              (select_window),
        .distance            (select_distance),
        .next_word           (select_next_word),
        .extension_matched   (select_extension),
        .extension_issue     (extension_issue),
        .extension_word      (extension_word),
        .extension_odd       (extension_odd),
        .extension_lanes     (extension_lanes),
        .event_valid         (event_valid),
        .event_first         (event_first),
        .event_last          (event_last),
        .event_segment       (event_segment),
        .event_slot          (event_slot),
        .event_closing       (event_closing),
        .event_closing_token (event_closing_token),
        .event_low_literal   (event_low_literal),
        .event_high_literal  (event_high_literal),
        .event_bytes         (event_bytes),
        .event_match         (event_match),
        .event_match_token   (event_match_token)
    );

endmodule
