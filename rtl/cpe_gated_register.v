// Register that loads on its own gated clock
module cpe_gated_register #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             load,
    input  wire             test_enable,
    input  wire [WIDTH-1:0] data_in,
    output reg  [WIDTH-1:0] data_out
);

    wire gated_clk;

    cpe_clock_gate u_clock_gate (
        .clk_in      (clk),
        .enable      (load),
        .test_enable (test_enable),
        .clk_out     (gated_clk)
    );

    always @(posedge gated_clk) begin
        data_out <= data_in;
    end

endmodule
