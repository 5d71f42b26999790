// Clock root mux: select_b picks clk_b (scan_clk in test mode)
module cpe_clock_mux (
    input  wire clk_a,
    input  wire clk_b,
    input  wire select_b,
    output wire clk_out
);

    wire select_a;

    INVx1_ASAP7_75t_R u_select_inv (
        .A (select_b),
        .Y (select_a)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk_a),
        .A2 (select_a),
        .B1 (clk_b),
        .B2 (select_b),
        .Y  (clk_out)
    );

endmodule
