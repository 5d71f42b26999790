// Slot address in 64-byte units, SLOT_BASE of class c plus c * index, by shift and add
//
// The class and index come with a descriptor word; the sum starts at the class's base and adds the
// index once for each set bit of c, one bit per cycle, so the address is ready at most five
// cycles after the word.
module cpe_slot_address (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             start,
    input  wire             start_owner,
    input  wire [3:0]       start_class,
    input  wire [19:0]      start_index,
    input  wire [16*34-1:0] slot_base,
    output reg              busy,
    output reg              done,
    output reg              owner,
    output wire [33:0]      address
);

    reg  [4:0]  multiple;
    wire [23:0] addend;
    reg  [33:0] base;
    integer     c;

    // base of the class, through an AND-OR of one-hot selects
    wire [15:0] class_select = 16'd1 << start_class;

    always @(*) begin
        base = 34'd0;
        for (c = 0; c < 16; c = c + 1)
            base = base | (slot_base[34 * c +: 34] & {34{class_select[c]}});
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= busy && multiple[4:1] == 4'd0;
            if (start)
                busy <= 1'b1;
            else if (multiple[4:1] == 4'd0)
                busy <= 1'b0;
        end

        if (start) begin
            owner <= start_owner;
            multiple <= {1'b0, start_class} + 5'd1;
        end else if (busy) begin
            multiple <= multiple >> 1;
        end
    end

    // sum and addend
    // The gates' test pins are tied low here, and the scan stage connects them to scan_en.
    cpe_gated_register #(
        .WIDTH (34)
    ) u_address (
        .clk         (clk),
        .load        (start || (busy && multiple[0])),
        .test_enable (1'b0),
        .data_in     (start ? base : address + {10'd0, addend}),
        .data_out    (address)
    );

    cpe_gated_register #(
        .WIDTH (24)
    ) u_addend (
        .clk         (clk),
        .load        (start || busy),
        .test_enable (1'b0),
        .data_in     (start ? {4'd0, start_index} : addend << 1),
        .data_out    (addend)
    );

endmodule
