// Decode window pipeline of the decompressor.
// Each op from the token decoder writes up to four bytes at its position in the 1 KiB window, an
// even-word and an odd-word register file indexed by byte position mod 16 (lane). A copy reads its
// source from both macros, or from the bypass register when the source is recent, and replicates
// the last bytes for distances 1 to 3. The read port is shared with the sender, which gets any cycle
// in which the op in the read stage does not need it.
module cpe_dz_window (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         op_valid,
    input  wire         op_match,
    input  wire [2:0]   op_count,
    input  wire [9:0]   op_position,
    input  wire [9:0]   op_distance,
    input  wire [31:0]  op_literal,
    input  wire         op_stop,
    input  wire         op_corrupt,
    output wire         hold_match,

    input  wire         read_request,
    input  wire [5:0]   read_pair,
    output wire         read_grant,
    output wire [127:0] read_data,

    output wire         line_done,
    output wire [3:0]   line_done_index,
    output wire         stop_valid,
    output wire         stop_corrupt,
    output wire         empty
);

    // address stage
    wire        a_write = op_valid && !op_stop;
    wire        a_copy = a_write && op_match;
    wire        a_near = (op_distance <= 10'd16);
    wire        a_port = a_copy && !a_near;
    wire [9:0]  a_source = op_position - op_distance;
    wire        a_distance1 = (op_distance == 10'd1);
    wire        a_distance2 = (op_distance == 10'd2);
    wire        a_distance3 = (op_distance == 10'd3);

    wire [1:0]  a_short = a_distance1 ? 2'd1 : (a_distance2 ? 2'd2 : (a_distance3 ? 2'd3 : 2'd0));

    wire [3:0]  a_count_mask = (op_count == 3'd4) ? 4'b1111 :
                               (op_count == 3'd3) ? 4'b0111 :
                               (op_count == 3'd2) ? 4'b0011 : 4'b0001;
    wire [31:0] a_mask_wide = {28'd0, a_count_mask} << op_position[3:0];
    wire        a_line_end = ({1'b0, op_position[5:0]} + {4'b0000, op_count}) >= 7'd64;

    reg         r_write;
    reg         r_copy;
    reg         r_near;
    reg         r_port;
    reg         r_stop;
    reg         r_corrupt;
    reg  [3:0]  r_source;
    reg  [1:0]  r_short;
    reg  [31:0] r_literal;
    reg  [15:0] r_lanes;
    reg  [1:0]  r_rotate;
    reg  [5:0]  r_read_even;
    reg  [5:0]  r_read_odd;
    reg  [5:0]  r_write_even;
    reg  [5:0]  r_write_odd;
    reg         r_line_done;
    reg  [3:0]  r_line;

    always @(posedge clk) begin
        if (!rst_n) begin
            r_write <= 1'b0;
            r_port <= 1'b0;
            r_stop <= 1'b0;
        end else begin
            r_write <= a_write;
            r_port <= a_port;
            r_stop <= op_valid && op_stop;
        end
    end

    always @(posedge clk) begin
        r_copy <= op_match;
        r_near <= a_near;
        r_corrupt <= op_corrupt;
        r_source <= a_source[3:0];
        r_short <= a_short;
        r_literal <= op_literal;
        r_lanes <= a_mask_wide[15:0] | a_mask_wide[31:16];
        r_rotate <= op_position[1:0];
        r_read_even <= a_source[9:4] + {5'd0, a_source[3]};
        r_read_odd <= a_source[9:4];
        r_write_even <= op_position[9:4] + {5'd0, op_position[3]};
        r_write_odd <= op_position[9:4];
        r_line_done <= a_line_end;
        r_line <= op_position[9:6];
    end

    // Read stage: the sender takes the port whenever the op here does not use it. A match waits in
    // the token decoder while the ops here and in the address stage both use the port, so a sender
    // read waits at most two cycles.
    assign read_grant = read_request && !r_port;
    assign hold_match = read_request && r_port && a_port;

    wire        read_enable = read_grant || r_port;
    wire [5:0]  read_even = read_grant ? read_pair : r_read_even;
    wire [5:0]  read_odd = read_grant ? read_pair : r_read_odd;

    reg         b_write;
    reg         b_copy;
    reg         b_near;
    reg         b_stop;
    reg         b_corrupt;
    reg  [3:0]  b_source;
    reg  [1:0]  b_short;
    reg  [31:0] b_literal;
    reg  [15:0] b_lanes;
    reg  [1:0]  b_rotate;
    reg  [5:0]  b_write_even;
    reg  [5:0]  b_write_odd;
    reg         b_line_done;
    reg  [3:0]  b_line;

    always @(posedge clk) begin
        if (!rst_n) begin
            b_write <= 1'b0;
            b_stop <= 1'b0;
        end else begin
            b_write <= r_write;
            b_stop <= r_stop;
        end
    end

    always @(posedge clk) begin
        b_copy <= r_copy;
        b_near <= r_near;
        b_corrupt <= r_corrupt;
        b_source <= r_source;
        b_short <= r_short;
        b_literal <= r_literal;
        b_lanes <= r_lanes;
        b_rotate <= r_rotate;
        b_write_even <= r_write_even;
        b_write_odd <= r_write_odd;
        b_line_done <= r_line_done;
        b_line <= r_line;
    end

    // byte stage
    wire [63:0]  even_data;
    wire [63:0]  odd_data;
    assign read_data = {odd_data, even_data};

    // A copy reads the macros one edge before this stage, and bytes reach them two edges after it,
    // so the last two ops (up to 8 bytes) are missing from a read. A copy whose source lies within
    // 16 bytes of its position therefore takes the bypass register instead, which holds the last
    // byte written to each lane (the last 16 positions) and is also the write data.
    reg  [127:0] bypass;
    wire [127:0] source = b_near ? bypass : read_data;

    // four source bytes from the source lane on, wrapping at lane 15
    wire [151:0] source_twice = {source[23:0], source};
    wire [87:0]  source_8 = b_source[3] ? source_twice[151:64] : source_twice[87:0];
    wire [55:0]  source_4 = b_source[2] ? source_8[87:32] : source_8[55:0];
    wire [39:0]  source_2 = b_source[1] ? source_4[55:16] : source_4[39:0];
    wire [31:0]  source_bytes = b_source[0] ? source_2[39:8] : source_2[31:0];

    // distances 1 to 3 repeat the bytes just before the op
    wire [7:0] copy0 = source_bytes[7:0];
    wire [7:0] copy1 = (b_short == 2'd1) ? source_bytes[7:0] : source_bytes[15:8];
    wire [7:0] copy2 = (b_short == 2'd1 || b_short == 2'd2) ? source_bytes[7:0] : source_bytes[23:16];
    wire [7:0] copy3 = (b_short == 2'd1 || b_short == 2'd3) ? source_bytes[7:0] :
                       (b_short == 2'd2) ? source_bytes[15:8] : source_bytes[31:24];

    wire [7:0] out0 = b_copy ? copy0 : b_literal[7:0];
    wire [7:0] out1 = b_copy ? copy1 : b_literal[15:8];
    wire [7:0] out2 = b_copy ? copy2 : b_literal[23:16];
    wire [7:0] out3 = b_copy ? copy3 : b_literal[31:24];

    // rotate into lanes by position mod 4
    wire [63:0] out_pair = {out3, out2, out1, out0, out3, out2, out1, out0};
    wire [31:0] out_lanes = out_pair[{3'd4 - {1'b0, b_rotate}, 3'b000} +: 32];

    integer lane;
    always @(posedge clk) begin
        for (lane = 0; lane < 16; lane = lane + 1) begin
            if (b_write && b_lanes[lane])
                bypass[lane * 8 +: 8] <= out_lanes[(lane % 4) * 8 +: 8];
        end
    end

    reg         w_write;
    reg         w_stop;
    reg         w_corrupt;
    reg  [15:0] w_lanes;
    reg  [5:0]  w_write_even;
    reg  [5:0]  w_write_odd;
    reg         w_line_done;
    reg  [3:0]  w_line;

    always @(posedge clk) begin
        if (!rst_n) begin
            w_write <= 1'b0;
            w_stop <= 1'b0;
        end else begin
            w_write <= b_write;
            w_stop <= b_stop;
        end
    end

    always @(posedge clk) begin
        w_corrupt <= b_corrupt;
        w_lanes <= b_lanes;
        w_write_even <= b_write_even;
        w_write_odd <= b_write_odd;
        w_line_done <= b_line_done;
        w_line <= b_line;
    end

    // write stage
    wire [127:0] write_mask;
    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : g_mask
            assign write_mask[index * 8 +: 8] = {8{w_lanes[index]}};
        end
    endgenerate

    cpe_regfile_64x64 u_window_even (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_even),
        .read_data     (even_data),
        .write_enable  (w_write && (w_lanes[7:0] != 8'd0)),
        .write_address (w_write_even),
        .write_data    (bypass[63:0]),
        .write_mask    (write_mask[63:0])
    );

    cpe_regfile_64x64 u_window_odd (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_odd),
        .read_data     (odd_data),
        .write_enable  (w_write && (w_lanes[15:8] != 8'd0)),
        .write_address (w_write_odd),
        .write_data    (bypass[127:64]),
        .write_mask    (write_mask[127:64])
    );

    assign line_done = w_write && w_line_done;
    assign line_done_index = w_line;
    assign stop_valid = w_stop;
    assign stop_corrupt = w_corrupt;
    assign empty = !op_valid && !r_write && !r_stop && !b_write && !b_stop && !w_write && !w_stop;

endmodule
