// Window compare of one candidate: matched-length thermometer and open flag
module cpe_lz_compare #(
    parameter LANES = 16
) (
    input  wire [8*LANES-1:0] source,
    input  wire [2:0]         offset,
    input  wire [8*LANES-1:0] current,
    input  wire [LANES-1:0]   lanes,
    input  wire [LANES-1:0]   last_lane,
    input  wire               fits,
    output wire [LANES-1:0]   matched,
    output wire               open
);

    wire [8*LANES-1:0] aligned = source >> {offset, 3'b000};

    wire [LANES-1:0] equal;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            assign equal[lane] = (aligned[8*lane +: 8] == current[8*lane +: 8]) & lanes[lane];
            assign matched[lane] = &equal[lane:0];
        end
    endgenerate

    assign open = fits & |(matched & last_lane);

endmodule
