// Match selection and extension of the greedy parse, one pair per cycle.
// An open match (every byte of its window matched) is extended by one aligned source word
// at a time, read with the candidates of the pair that holds its first unverified byte,
// so the request goes out two pairs ahead. When the match ends, the free positions of the
// pair pick the candidate that reaches furthest; an open candidate outranks any closed one
// and ties go to the low position, then to the head. Tokens leave as packer events.
module cpe_lz_select (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        pair_valid,
    input  wire [8:0]  pair,
    input  wire [15:0] pair_bytes,
    input  wire [1:0]  pair_segment,
    input  wire [1:0]  pair_slot,

    // candidates: 0 low head, 1 low link, 2 high head, 3 high link
    input  wire [3:0]  granted,
    input  wire [15:0] low_head_matched,
    input  wire [7:0]  low_link_matched,
    input  wire [15:0] high_head_matched,
    input  wire [7:0]  high_link_matched,
    input  wire [3:0]  open,
    input  wire [19:0] window,
    input  wire [39:0] distance,
    input  wire [27:0] next_word,
    input  wire [7:0]  extension_matched,

    // extension read for the pair two ahead
    output wire        extension_issue,
    output wire [6:0]  extension_word,
    output wire        extension_odd,
    output wire [7:0]  extension_lanes,

    // packer events
    output reg         event_valid,
    output reg         event_first,
    output reg         event_last,
    output reg  [1:0]  event_segment,
    output reg  [1:0]  event_slot,
    output reg         event_closing,
    output reg  [15:0] event_closing_token,
    output reg         event_low_literal,
    output reg         event_high_literal,
    output reg  [15:0] event_bytes,
    output reg         event_match,
    output reg  [15:0] event_match_token
);

    function [4:0] length_of;
        input [15:0] thermometer;
        integer bit_index;
        begin
            length_of = 5'd0;
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
                if (thermometer[bit_index])
                    length_of = bit_index[4:0] + 5'd1;
            end
        end
    endfunction

    // open match state
    reg       match_open;
    reg [2:0] match_due;
    reg [5:0] match_length;
    reg [9:0] match_distance;
    reg [6:0] match_word;
    reg       match_odd;
    reg [3:0] covered;

    // extension result of this pair
    wire       result_now = match_open & (match_due == 3'd0);
    wire       extension_full = extension_matched[7];
    wire       continuing = result_now & extension_full & (match_length < 6'd27) & (pair <= 9'd507);
    wire       closing = result_now & ~continuing;
    wire       in_match = match_open & ~closing;
    wire [4:0] grown_length = length_of({8'd0, extension_matched});
    wire [3:0] grown = grown_length[3:0];

    // free positions of this pair
    wire low_free = closing ? (~match_odd & ~extension_matched[0]) : (~match_open & (covered == 4'd0));
    wire high_free = closing ? (~extension_matched[1] & ~(match_odd & extension_matched[0]))
                             : (~match_open & (covered <= 4'd1));

    // candidate ranking by reach, an open candidate reaching furthest
    wire [15:0] matched [0:3];
    assign matched[0] = low_head_matched;
    assign matched[1] = {8'd0, low_link_matched};
    assign matched[2] = high_head_matched;
    assign matched[3] = {8'd0, high_link_matched};

    wire [3:0] usable;
    wire [3:0] eligible;
    wire [3:0] is_high = 4'b1100;

    // greater[x][y]: x reaches further than y when both are closed
    reg [3:0] greater [0:3];
    reg [3:0] beats;
    reg [3:0] winner;
    integer   x;
    integer   y;

    genvar candidate;
    generate
        for (candidate = 0; candidate < 4; candidate = candidate + 1) begin : g_usable
            assign usable[candidate] = granted[candidate] & matched[candidate][3];
        end
    endgenerate

    assign eligible = usable & {high_free, high_free, low_free, low_free};

    always @* begin
        for (x = 0; x < 4; x = x + 1) begin
            for (y = 0; y < 4; y = y + 1) begin
                if (is_high[x] == is_high[y])
                    greater[x][y] = |(matched[x] & ~matched[y]);
                else if (is_high[y])
                    greater[x][y] = |(matched[x] & ~{matched[y][14:0], 1'b1});
                else
                    greater[x][y] = ~|(matched[y] & ~matched[x]);
            end
        end
        for (x = 0; x < 4; x = x + 1) begin
            winner[x] = eligible[x];
            for (y = 0; y < 4; y = y + 1) begin
                if (y < x)
                    beats[y] = (open[x] & ~open[y]) | (~open[x] & ~open[y] & greater[x][y]);
                else
                    beats[y] = open[x] | (~open[y] & ~greater[y][x]);
                if (y != x)
                    winner[x] = winner[x] & (~eligible[y] | beats[y]);
            end
        end
    end

    wire        chosen = |winner;
    wire        chosen_high = winner[2] | winner[3];
    wire        chosen_open = |(winner & open);
    wire [15:0] chosen_matched = ({16{winner[0]}} & matched[0]) | ({16{winner[1]}} & matched[1])
                               | ({16{winner[2]}} & matched[2]) | ({16{winner[3]}} & matched[3]);
    wire [4:0]  chosen_window = ({5{winner[0]}} & window[4:0]) | ({5{winner[1]}} & window[9:5])
                              | ({5{winner[2]}} & window[14:10]) | ({5{winner[3]}} & window[19:15]);
    wire [9:0]  chosen_distance = ({10{winner[0]}} & distance[9:0]) | ({10{winner[1]}} & distance[19:10])
                                | ({10{winner[2]}} & distance[29:20]) | ({10{winner[3]}} & distance[39:30]);
    wire [6:0]  chosen_word = ({7{winner[0]}} & next_word[6:0]) | ({7{winner[1]}} & next_word[13:7])
                            | ({7{winner[2]}} & next_word[20:14]) | ({7{winner[3]}} & next_word[27:21]);
    wire [4:0]  chosen_length = length_of(chosen_matched);

    // an open match verified up to V = x + window: first result at pair floor(V / 2)
    wire [4:0] verified_end = chosen_window + {4'd0, chosen_high};
    wire [3:0] chosen_pairs = verified_end[4:1] - 4'd1;
    wire [2:0] chosen_due = chosen_pairs[2:0];
    wire       opening = chosen & chosen_open;
    wire       closed_match = chosen & ~chosen_open;

    wire [4:0] reach_after = {4'd0, chosen_high} + chosen_length - 5'd2;

    // extension read two pairs ahead, refused on words 0 and 1 from pair 505 on
    wire       request = match_open & (match_due == 3'd2);
    wire [5:0] request_room = 6'd35 - match_length;
    wire       refused = (pair >= 9'd503) & (match_word[6:1] == 6'd0);

    assign extension_issue = pair_valid & request & ~refused;
    assign extension_word = match_word;
    assign extension_odd = match_odd;
    assign extension_lanes = (request_room >= 6'd8) ? 8'hFF : ~(8'hFF << request_room[2:0]);

    // tokens: 1 l l l l l D D, then the low distance byte
    wire [5:0] closing_length = match_length + {2'd0, grown};
    wire [5:0] chosen_token_length = {1'b0, chosen_length} - 6'd4;
    wire [5:0] closing_token_length = closing_length - 6'd4;

    always @(posedge clk) begin
        if (!rst_n) begin
            match_open <= 1'b0;
            covered <= 4'd0;
            event_valid <= 1'b0;
        end else begin
            event_valid <= pair_valid;
            if (pair_valid) begin
                if (continuing) begin
                    match_length <= match_length + 6'd8;
                    match_word <= match_word + 7'd1;
                    match_due <= 3'd3;
                end else if (in_match) begin
                    match_due <= match_due - 3'd1;
                end else if (opening) begin
                    match_open <= 1'b1;
                    match_due <= chosen_due;
                    match_length <= {1'b0, chosen_window};
                    match_distance <= chosen_distance;
                    match_word <= chosen_word;
                    match_odd <= verified_end[0];
                    covered <= 4'd0;
                end else if (closed_match) begin
                    match_open <= 1'b0;
                    covered <= reach_after[3:0];
                end else if (closing) begin
                    match_open <= 1'b0;
                    covered <= ({3'd0, match_odd} + grown >= 4'd2) ? {3'd0, match_odd} + grown - 4'd2 : 4'd0;
                end else begin
                    covered <= (covered >= 4'd2) ? covered - 4'd2 : 4'd0;
                end
            end
        end
    end

    always @(posedge clk) begin
        event_first <= pair == 9'd0;
        event_last <= pair == 9'd511;
        event_segment <= pair_segment;
        event_slot <= pair_slot;
        event_closing <= pair_valid & closing;
        event_closing_token <= {1'b1, closing_token_length[4:0], match_distance};
        event_low_literal <= pair_valid & low_free & ~(winner[0] | winner[1]);
        event_high_literal <= pair_valid & high_free & ~chosen;
        event_bytes <= pair_bytes;
        event_match <= pair_valid & closed_match;
        event_match_token <= {1'b1, chosen_token_length[4:0], chosen_distance};
    end

endmodule
