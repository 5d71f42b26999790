// History read schedule of one pair: four aligned word reads, one per macro.
// The extension read takes copy A of its word parity first. Then each head takes the word
// of its source and, when fewer than four of its bytes lie in that word, the next word too.
// The macros left over go, per parity and in this order, to the low head's next word, the
// high head's next word, the low link and the high link. A request that does not fit loses
// its read. Within a parity, copy A goes to the first taker and copy B to the second.
module cpe_lz_arbiter (
    // from pair 505 on, the next segment may have written words 0 and 1
    input  wire        guard,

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
    output wire [3:0]  granted,
    output wire [1:0]  second_word,
    output wire [7:0]  first_macro,
    output wire [3:0]  second_macro,

    // macros: A even, A odd, B even, B odd
    output wire [3:0]  read_enable,
    output wire [23:0] read_address
);

    wire [39:0] source = {high_link, low_link, high_head, low_head};
    wire [3:0]  found = {high_link_found, low_link_found, high_head_found, low_head_found};

    wire [3:0] parity;
    wire [3:0] straddle;
    wire [3:0] usable;

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_request
            wire [9:0] position = source[10*index +: 10];
            assign parity[index] = position[3];
            assign straddle[index] = position[2] & (position[1] | position[0]);
            assign usable[index] = found[index] & ~(guard & (position[9:4] == 6'd0));
        end
    endgenerate

    // words taken per parity by the extension and the heads' own words
    wire [1:0] extension_takes = {2{extension_issue}} & {extension_word[0], ~extension_word[0]};
    wire [1:0] low_takes = {2{usable[0]}} & ({parity[0], ~parity[0]} | {2{straddle[0]}});

    wire [1:0] low_full = extension_takes & low_takes;
    wire       high_fits = ~(parity[1] ? low_full[1] : low_full[0])
                         & ~(straddle[1] & (parity[1] ? low_full[0] : low_full[1]));
    wire       high_granted = usable[1] & high_fits;
    wire [1:0] high_takes = {2{high_granted}} & ({parity[1], ~parity[1]} | {2{straddle[1]}});

    // macros already taken per parity: 0, 1 or 2
    wire [1:0] taken_even = {1'b0, extension_takes[0]} + {1'b0, low_takes[0]} + {1'b0, high_takes[0]};
    wire [1:0] taken_odd = {1'b0, extension_takes[1]} + {1'b0, low_takes[1]} + {1'b0, high_takes[1]};

    // next words of the heads from what is left, low head first
    wire       low_extra_wanted = ~parity[0];
    wire [1:0] low_extra_taken = low_extra_wanted ? taken_odd : taken_even;
    wire       low_extra = usable[0] & ~straddle[0] & ~low_extra_taken[1];
    wire [1:0] low_extra_takes = {2{low_extra}} & {low_extra_wanted, ~low_extra_wanted};

    wire       high_extra_wanted = ~parity[1];
    wire [1:0] high_extra_taken = (high_extra_wanted ? taken_odd : taken_even)
                                + {1'b0, high_extra_wanted ? low_extra_takes[1] : low_extra_takes[0]};
    wire       high_extra = high_granted & ~straddle[1] & ~high_extra_taken[1];

    // copy of each word: the extension and earlier takers of its parity come first
    wire low_first_copy = parity[0] ? extension_takes[1] : extension_takes[0];
    wire low_straddle_copy = parity[0] ? extension_takes[0] : extension_takes[1];
    wire high_first_copy = parity[1] ? (extension_takes[1] | low_takes[1]) : (extension_takes[0] | low_takes[0]);
    wire high_straddle_copy = parity[1] ? (extension_takes[0] | low_takes[0]) : (extension_takes[1] | low_takes[1]);

    wire [3:0] head_first_macro = {high_first_copy, parity[1], low_first_copy, parity[0]};
    wire [3:0] head_second_macro = {straddle[1] ? high_straddle_copy : high_extra_taken[0], ~parity[1],
                                    straddle[0] ? low_straddle_copy : low_extra_taken[0], ~parity[0]};
    wire [1:0] head_second = {straddle[1] & high_granted, straddle[0] & usable[0]} | {high_extra, low_extra};

    // the second word of a head at an odd word lies in the next macro address
    wire [5:0] low_next_address = low_head[9:4] + {5'd0, low_head[3]};
    wire [5:0] high_next_address = high_head[9:4] + {5'd0, high_head[3]};

    // Macros before the links, from registers only: the links come late from their macro
    // and must reach the history addresses in the same cycle.
    wire [3:0]  early_taken;
    wire [23:0] early_address;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_early
            wire [1:0] macro = index;
            wire [4:0] owner;
            assign owner[0] = extension_issue & ~macro[1] & (extension_word[0] == macro[0]);
            assign owner[1] = usable[0] & (head_first_macro[1:0] == macro);
            assign owner[2] = head_second[0] & (head_second_macro[1:0] == macro);
            assign owner[3] = high_granted & (head_first_macro[3:2] == macro);
            assign owner[4] = head_second[1] & (head_second_macro[3:2] == macro);
            assign early_taken[index] = |owner;
            assign early_address[6*index +: 6] = ({6{owner[0]}} & extension_word[6:1])
                                               | ({6{owner[1]}} & low_head[9:4])
                                               | ({6{owner[2]}} & low_next_address)
                                               | ({6{owner[3]}} & high_head[9:4])
                                               | ({6{owner[4]}} & high_next_address);
        end
    endgenerate

    // each link takes the first free macro of its parity, copy A before copy B
    wire [3:0] low_link_first = ~early_taken & {early_taken[1], early_taken[0], 2'b11};
    wire       low_link_ok = usable[2] & ~straddle[2];
    wire [3:0] low_link_takes = {4{low_link_ok}} & {parity[2], ~parity[2], parity[2], ~parity[2]} & low_link_first;

    wire [3:0] link_free = ~early_taken & ~low_link_takes;
    wire [3:0] high_link_first = link_free & {~link_free[1], ~link_free[0], 2'b11};
    wire       high_link_ok = usable[3] & ~straddle[3];
    wire [3:0] high_link_takes = {4{high_link_ok}} & {parity[3], ~parity[3], parity[3], ~parity[3]} & high_link_first;

    assign granted = {|high_link_takes, |low_link_takes, high_granted, usable[0]};
    assign second_word = head_second;
    assign first_macro = {high_link_takes[3] | high_link_takes[2], parity[3],
                          low_link_takes[3] | low_link_takes[2], parity[2], head_first_macro};
    assign second_macro = head_second_macro;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_macro
            assign read_enable[index] = early_taken[index] | low_link_takes[index] | high_link_takes[index];
            assign read_address[6*index +: 6] = low_link_takes[index] ? low_link[9:4]
                                              : high_link_takes[index] ? high_link[9:4]
                                              : early_address[6*index +: 6];
        end
    endgenerate

endmodule
