// One transmit data pin: launch flop and the XOR that matches the clock pin
// The XOR's second input is tied high, so the pin shows the flop's value
// through the same arc that carries tx_fwd_clk's falling edge.
module cpe_tx_output_bit (
    input  wire clk,
    input  wire value,
    output wire pin
);

    wire value_q_n;

    DFFHQNx1_ASAP7_75t_R u_launch (
        .CLK (clk),
        .D   (value),
        .QN  (value_q_n)
    );

    XOR2x2_ASAP7_75t_R u_pin (
        .A (value_q_n),
        .B (1'b1),
        .Y (pin)
    );

endmodule
