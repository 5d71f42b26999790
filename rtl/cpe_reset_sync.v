// Reset synchronizer: asynchronous assert, release on the second clock edge.
// Its flops have an asynchronous reset, so they are kept off the scan chains.
module cpe_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    reg stage_1;
    reg stage_2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= 1'b1;
            stage_2 <= stage_1;
        end
    end

    assign rst_out_n = stage_2;

endmodule
