// Round-robin arbiter: one-hot grant, the last winner goes to the back
module cpe_round_robin #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] request,
    input  wire             advance,
    output wire [WIDTH-1:0] grant
);

    // Requests above the last winner come first
    reg  [WIDTH-1:0] above_last;
    wire [WIDTH-1:0] masked;
    wire [WIDTH-1:0] masked_first;
    wire [WIDTH-1:0] request_first;

    assign masked        = request & above_last;
    assign masked_first  = masked & (~masked + 1'b1);
    assign request_first = request & (~request + 1'b1);
    assign grant         = (|masked) ? masked_first : request_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            above_last <= {WIDTH{1'b1}};
        end else if (advance && (|grant)) begin
            above_last <= ~(grant | (grant - 1'b1));
        end
    end

endmodule
