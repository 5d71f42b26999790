// Register that loads on its own gated clock.
// The kit's flops have an inverted output only, so the register keeps the
// inverted value: its readers then take the flop's output as it is, and one
// inverter on the shared input serves every register that loads the same data.
module cpe_gated_register #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             load,
    input  wire             test_enable,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    wire             gated_clk;
    reg  [WIDTH-1:0] stored_n;

    cpe_clock_gate u_clock_gate (
        .clk_in      (clk),
        .enable      (load),
        .test_enable (test_enable),
        .clk_out     (gated_clk)
    );

    always @(posedge gated_clk) begin
        stored_n <= ~data_in;
    end

    assign data_out = ~stored_n;

endmodule
