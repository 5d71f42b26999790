// Behavioural model of the ASAP7 two-port register file macro fakeregfile_64x64
// (one read and one write port, registered read, bit write mask).
// A read and a write of one word at the same edge return the old word.
module fakeregfile_64x64 (
    input  wire                rclk,
    input  wire                ren_in,
    input  wire [5:0]          raddr_in,
    output reg  [63:0]         rdata_out,
    input  wire                wclk,
    input  wire                wen_in,
    input  wire [5:0]          waddr_in,
    input  wire [63:0]         wdata_in,
    input  wire [63:0]         wmask_in
);

    reg [63:0] memory [0:63];

    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= memory[raddr_in];
    end

    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

endmodule
