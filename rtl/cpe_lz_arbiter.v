// History read schedule of one pair: four aligned word reads, one per macro.
// The extension read takes copy A of its word parity first. Then each head takes the word
// of its source and, when fewer than four of its bytes lie in that word, the next word too;
// then each head takes its next word if a macro of that parity is left, and last each chain
// link takes its single word if a macro of that parity is left. A request that does not fit
// loses its read. Within a parity, copy A goes to the first taker and copy B to the second.
module cpe_lz_arbiter (
    input  wire [8:0]  pair,

    input  wire        extension_issue,
    input  wire [6:0]  extension_word,

    input  wire [9:0]  low_head,
    input  wire        low_head_found,
    input  wire [9:0]  high_head,
    input  wire        high_head_found,
    input  wire [9:0]  low_link,
    input  wire        low_link_found,
    input  wire [9:0]  high_link,
    input  wire        high_link_found,

    // grants: bit 0 low head, 1 high head, 2 low link, 3 high link
    output reg  [3:0]  granted,
    output reg  [1:0]  second_word,
    output reg  [7:0]  first_macro,
    output reg  [3:0]  second_macro,

    // macros: A even, A odd, B even, B odd
    output reg  [3:0]  read_enable,
    output reg  [23:0] read_address
);

    // From pair 505 on, the next segment may have written words 0 and 1.
    wire guard = pair >= 9'd505;

    wire [39:0] source = {high_link, low_link, high_head, low_head};
    wire [3:0]  found = {high_link_found, low_link_found, high_head_found, low_head_found};

    reg [3:0]  usable;
    reg [3:0]  parity;
    reg [3:0]  straddle;
    reg [1:0]  even_used;
    reg [1:0]  odd_used;
    reg [1:0]  copy_first [0:3];
    reg [1:0]  copy_second [0:1];
    reg [11:0] head_next_address;
    reg [1:0]  need_even;
    reg [1:0]  need_odd;
    reg [1:0]  extra;
    reg [6:0]  owner [0:3];
    reg [5:0]  address;
    integer    index;
    integer    macro;

    always @* begin
        for (index = 0; index < 4; index = index + 1) begin
            parity[index] = source[10*index + 3];
            straddle[index] = source[10*index + 2] & (source[10*index + 1] | source[10*index]);
            usable[index] = found[index] & ~(guard & (source[10*index + 4 +: 6] == 6'd0));
        end
        usable[2] = usable[2] & ~straddle[2];
        usable[3] = usable[3] & ~straddle[3];
        for (index = 0; index < 2; index = index + 1) begin
            need_even[index] = ~parity[index] | straddle[index];
            need_odd[index] = parity[index] | straddle[index];
        end

        even_used = {1'b0, extension_issue & ~extension_word[0]};
        odd_used = {1'b0, extension_issue & extension_word[0]};
        granted = 4'd0;
        extra = 2'd0;

        // words the heads need
        for (index = 0; index < 2; index = index + 1) begin
            copy_first[index] = parity[index] ? odd_used : even_used;
            copy_second[index] = parity[index] ? even_used : odd_used;
            if (usable[index] & (~need_even[index] | ~even_used[1]) & (~need_odd[index] | ~odd_used[1])) begin
                granted[index] = 1'b1;
                even_used = even_used + {1'b0, need_even[index]};
                odd_used = odd_used + {1'b0, need_odd[index]};
            end
        end

        // second words of the heads that did not need one
        for (index = 0; index < 2; index = index + 1) begin
            if (granted[index] & ~straddle[index]) begin
                copy_second[index] = parity[index] ? even_used : odd_used;
                if (parity[index] ? ~even_used[1] : ~odd_used[1]) begin
                    extra[index] = 1'b1;
                    even_used = even_used + {1'b0, parity[index]};
                    odd_used = odd_used + {1'b0, ~parity[index]};
                end
            end
        end

        // chain links, one word each
        for (index = 2; index < 4; index = index + 1) begin
            copy_first[index] = parity[index] ? odd_used : even_used;
            if (usable[index] & (parity[index] ? ~odd_used[1] : ~even_used[1])) begin
                granted[index] = 1'b1;
                even_used = even_used + {1'b0, ~parity[index]};
                odd_used = odd_used + {1'b0, parity[index]};
            end
        end

        second_word = (straddle[1:0] | extra) & granted[1:0];
        for (index = 0; index < 4; index = index + 1) begin
            first_macro[2*index +: 2] = {copy_first[index][0], parity[index]};
        end
        for (index = 0; index < 2; index = index + 1) begin
            second_macro[2*index +: 2] = {copy_second[index][0], ~parity[index]};
        end

        // the second word of a head at an odd word lies in the next macro address
        head_next_address[5:0] = low_head[9:4] + {5'd0, low_head[3]};
        head_next_address[11:6] = high_head[9:4] + {5'd0, high_head[3]};

        // owners: extension, low head first and second, high head first and second, links
        for (macro = 0; macro < 4; macro = macro + 1) begin
            owner[macro][0] = extension_issue & (macro[1:0] == {1'b0, extension_word[0]});
            owner[macro][1] = granted[0] & (first_macro[1:0] == macro[1:0]);
            owner[macro][2] = second_word[0] & (second_macro[1:0] == macro[1:0]);
            owner[macro][3] = granted[1] & (first_macro[3:2] == macro[1:0]);
            owner[macro][4] = second_word[1] & (second_macro[3:2] == macro[1:0]);
            owner[macro][5] = granted[2] & (first_macro[5:4] == macro[1:0]);
            owner[macro][6] = granted[3] & (first_macro[7:6] == macro[1:0]);
            address = ({6{owner[macro][0]}} & extension_word[6:1])
                    | ({6{owner[macro][1]}} & low_head[9:4])
                    | ({6{owner[macro][2]}} & head_next_address[5:0])
                    | ({6{owner[macro][3]}} & high_head[9:4])
                    | ({6{owner[macro][4]}} & head_next_address[11:6])
                    | ({6{owner[macro][5]}} & low_link[9:4])
                    | ({6{owner[macro][6]}} & high_link[9:4]);
            read_enable[macro] = |owner[macro];
            read_address[6*macro +: 6] = address;
        end
    end

endmodule
