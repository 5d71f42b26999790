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
    output reg  [33:0]      address
);

    reg  [4:0]  multiple;
    reg  [23:0] addend;
    reg  [33:0] base;
    integer     c;

    always @(*) begin
        base = 34'd0;
        for (c = 0; c < 16; c = c + 1)
            if (start_class == c[3:0])
                base = slot_base[34 * c +: 34];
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
            address <= base;
            multiple <= {1'b0, start_class} + 5'd1;
            addend <= {4'd0, start_index};
        end else if (busy) begin
            if (multiple[0])
                address <= address + {10'd0, addend};
            multiple <= multiple >> 1;
            addend <= addend << 1;
        end
    end

endmodule
