// Head table index of the four bytes that start at a position
module cpe_lz_hash (
    input  wire [31:0] bytes,
    output wire [7:0]  index
);

    wire [7:0] byte0 = bytes[7:0];
    wire [7:0] byte1 = bytes[15:8];
    wire [7:0] byte2 = bytes[23:16];
    wire [7:0] byte3 = bytes[31:24];

    assign index = byte0 ^ {byte1[4:0], byte1[7:5]} ^ {byte2[1:0], byte2[7:2]} ^ {byte3[6:0], byte3[7]};

endmodule
