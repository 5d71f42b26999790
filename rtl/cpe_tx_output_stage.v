// Transmit pin stage: tx_fwd_clk and the 19 data pins leave through the same cells.
// Every data pin is a rising-edge flop followed by an XOR. tx_fwd_clk comes
// from a rising-edge and a falling-edge flop that toggle in turn into the
// same XOR, so its falling edge and every data change are launched by the
// same core_clk edge through the same flop and XOR arc and differ only by
// placement. An inverter on core_clk instead would lead the data pins by the
// flop's clock-to-output, 62 to 77 ps at the slow corner, which is more than
// the 60 ps allowed between the 20 pins.
module cpe_tx_output_stage (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [15:0] data_in,
    input  wire        valid_in,
    input  wire        last_in,
    input  wire        credit_in,

    output wire        forward_clk,
    output wire [15:0] data_out,
    output wire        valid_out,
    output wire        last_out,
    output wire        credit_out
);

    // Forwarded clock: low while clk is high, high while it is low, and
    // stopped low while the domain is in reset. clock_fall_q_n is held at 1
    // in reset and clock_rise_q_n follows it on the next rising edge, so the
    // clock stops after a whole high phase and restarts with one, whatever
    // the parity of the reset. rst_n falls asynchronously, so it passes one
    // rising-edge flop first, which keeps a metastable sample and the short
    // pulse that it could make off the pin.
    reg  clock_run;
    wire clock_rise_q_n;
    wire clock_fall_q_n;

    always @(posedge clk)
        clock_run <= rst_n;

    DFFHQNx1_ASAP7_75t_R u_clock_rise (
        .CLK (clk),
        .D   (~clock_fall_q_n),
        .QN  (clock_rise_q_n)
    );

    DFFLQNx1_ASAP7_75t_R u_clock_fall (
        .CLK (clk),
        .D   (clock_rise_q_n & clock_run),
        .QN  (clock_fall_q_n)
    );

    XOR2x2_ASAP7_75t_R u_clock_pin (
        .A (clock_rise_q_n),
        .B (clock_fall_q_n),
        .Y (forward_clk)
    );

    // Data pins
    cpe_tx_output_bit u_valid (
        .clk   (clk),
        .value (valid_in),
        .pin   (valid_out)
    );

    cpe_tx_output_bit u_last (
        .clk   (clk),
        .value (last_in),
        .pin   (last_out)
    );

    cpe_tx_output_bit u_credit (
        .clk   (clk),
        .value (credit_in),
        .pin   (credit_out)
    );

    cpe_tx_output_bit u_data_0 (
        .clk   (clk),
        .value (data_in[0]),
        .pin   (data_out[0])
    );

    cpe_tx_output_bit u_data_1 (
        .clk   (clk),
        .value (data_in[1]),
        .pin   (data_out[1])
    );

    cpe_tx_output_bit u_data_2 (
        .clk   (clk),
        .value (data_in[2]),
        .pin   (data_out[2])
    );

    cpe_tx_output_bit u_data_3 (
        .clk   (clk),
        .value (data_in[3]),
        .pin   (data_out[3])
    );

    cpe_tx_output_bit u_data_4 (
        .clk   (clk),
        .value (data_in[4]),
        .pin   (data_out[4])
    );

    cpe_tx_output_bit u_data_5 (
        .clk   (clk),
        .value (data_in[5]),
        .pin   (data_out[5])
    );

    cpe_tx_output_bit u_data_6 (
        .clk   (clk),
        .value (data_in[6]),
        .pin   (data_out[6])
    );

    cpe_tx_output_bit u_data_7 (
        .clk   (clk),
        .value (data_in[7]),
        .pin   (data_out[7])
    );

    cpe_tx_output_bit u_data_8 (
        .clk   (clk),
        .value (data_in[8]),
        .pin   (data_out[8])
    );

    cpe_tx_output_bit u_data_9 (
        .clk   (clk),
        .value (data_in[9]),
        .pin   (data_out[9])
    );

    cpe_tx_output_bit u_data_10 (
        .clk   (clk),
        .value (data_in[10]),
        .pin   (data_out[10])
    );

    cpe_tx_output_bit u_data_11 (
        .clk   (clk),
        .value (data_in[11]),
        .pin   (data_out[11])
    );

    cpe_tx_output_bit u_data_12 (
        .clk   (clk),
        .value (data_in[12]),
        .pin   (data_out[12])
    );

    cpe_tx_output_bit u_data_13 (
        .clk   (clk),
        .value (data_in[13]),
        .pin   (data_out[13])
    );

    cpe_tx_output_bit u_data_14 (
        .clk   (clk),
        .value (data_in[14]),
        .pin   (data_out[14])
    );

    cpe_tx_output_bit u_data_15 (
        .clk   (clk),
        .value (data_in[15]),
        .pin   (data_out[15])
    );

endmodule
