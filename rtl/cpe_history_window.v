// History window: copies A and B of the segment, each in an even-word and an odd-word macro
module cpe_history_window (
    input  wire        clk,

    input  wire        write_enable,
    input  wire [8:0]  write_pair,
    input  wire [15:0] write_data,

    input  wire [3:0]  read_enable,
    input  wire [23:0] read_address,

    input  wire        readback_enable,
    input  wire [6:0]  readback_word,

    output wire [255:0] read_data
);

    // macro order: A even, A odd, B even, B odd
    wire [63:0] lane_mask = {48'd0, 16'hFFFF} << {write_pair[1:0], 4'b0000};
    wire [63:0] lane_data = {4{write_data}};

    wire [3:0] write_macro = write_pair[2] ? 4'b1010 : 4'b0101;

    // the read-back of a raw segment takes its copy B macro over the matcher
    wire [1:0] readback_macro = readback_enable ? (readback_word[0] ? 2'b10 : 2'b01) : 2'b00;

    wire [3:0] macro_read_enable = read_enable | {readback_macro, 2'b00};

    wire [23:0] macro_read_address;
    assign macro_read_address[11:0] = read_address[11:0];
    assign macro_read_address[17:12] = readback_macro[0] ? readback_word[6:1] : read_address[17:12];
    assign macro_read_address[23:18] = readback_macro[1] ? readback_word[6:1] : read_address[23:18];

    genvar macro;
    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : g_macro
            cpe_regfile_64x64 u_words (
                .clk           (clk),
                .read_enable   (macro_read_enable[macro]),
                .read_address  (macro_read_address[6*macro +: 6]),
                .read_data     (read_data[64*macro +: 64]),
                .write_enable  (write_enable & write_macro[macro]),
                .write_address (write_pair[8:3]),
                .write_data    (lane_data),
                .write_mask    (lane_mask)
            );
        end
    endgenerate

endmodule
